module mrc_lane #(
  parameter LANE  = 0,
  parameter LANES = 2
) (
  input             clk,
  input             rst_n,
  input             el_valid,
  input      [1:0]  el_remote,
  input      [31:0] el_data,
  input             el_first,
  input      [7:0]  el_tag,
  input             el_commit,
  input             re_sos,
  input             go,
  input      [7:0]  go_tag,
  input      [6:0]  rb_count,
  input      [4:0]  weight_shift,
  input      [3:0]  joined,
  input             refi_valid,
  input      [1:0]  refi_carrier,
  input      [31:0] refi_data,
  input      [191:0] next_weight,
  output            prefetch_request,
  output            prefetch_slot,
  output     [6:0]  prefetch_rb,
  input             prefetch_grant,
  output            write_request,
  output            write_slot,
  output     [6:0]  write_rb,
  output     [3:0]  write_mask,
  output     [95:0] write_data,
  input             write_grant,
  output reg        psum_valid,
  output reg [7:0]  psum_tag,
  output reg        psum_first,
  output reg        psum_commit,
  output reg [30:0] psum_i,
  output reg [30:0] psum_q,
  output reg [1:0]  skipped,
  output            busy
);

  integer s;
  integer k;

  // tag fields of the element on el_*
  wire tag_slot = (LANES == 1) ? el_tag[0] : el_tag[1];
  wire tag_in_lane = (LANES == 1) ? !el_tag[1] : 1'b1;
  wire tag_sos = el_tag[6];
  wire tag_ref = el_tag[7];
  wire take = el_valid && el_first && tag_in_lane;

  // re and rb counters per carrier
  reg [3:0] re_index [0:1];
  reg [6:0] rb_index [0:1];

  wire [3:0] index_now = tag_sos ? 4'd0 : re_index[tag_slot];
  wire [6:0] rb_now = tag_sos ? 7'd0 : rb_index[tag_slot];
  wire       first_now = index_now == 4'd0;
  wire       last_now = index_now == 4'd11;
  wire [6:0] rb_following = (rb_now == rb_count - 7'd1) ? 7'd0 : rb_now + 7'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 0; s < 2; s = s + 1) begin
        re_index[s] <= 4'd0;
        rb_index[s] <= 7'd0;
      end
    end else begin
      for (s = 0; s < 2; s = s + 1) begin
        if (take && tag_slot == s[0]) begin
          re_index[s] <= last_now ? 4'd0 : index_now + 4'd1;
          rb_index[s] <= last_now ? rb_following : rb_now;
        end else if (re_sos) begin
          re_index[s] <= 4'd0;
          rb_index[s] <= 7'd0;
        end
      end
    end
  end

  // re context for remotes 1 to 3
  reg       ctx_slot;
  reg       ctx_in_lane;
  reg       ctx_first;
  reg       ctx_last;
  reg       ctx_ref;
  reg [7:0] ctx_tag;
  reg       ctx_commit;
  reg [6:0] ctx_rb_following;
  reg       ctx_prefetch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_slot <= 1'b0;
      ctx_in_lane <= 1'b0;
      ctx_first <= 1'b0;
      ctx_last <= 1'b0;
      ctx_ref <= 1'b0;
      ctx_tag <= 8'd0;
      ctx_commit <= 1'b0;
      ctx_rb_following <= 7'd0;
      ctx_prefetch <= 1'b0;
    end else begin
      ctx_prefetch <= take && first_now;
      if (el_valid && el_first) begin
        ctx_slot <= tag_slot;
        ctx_in_lane <= tag_in_lane;
        ctx_first <= first_now;
        ctx_last <= last_now;
        ctx_ref <= tag_ref;
        ctx_tag <= el_tag;
        ctx_commit <= el_commit;
        ctx_rb_following <= rb_following;
      end
    end
  end

  // prefetch requests, one per carrier, held until granted
  reg [1:0] prefetch_pending;
  reg [6:0] prefetch_rb_slot [0:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending <= 2'b00;
      prefetch_rb_slot[0] <= 7'd0;
      prefetch_rb_slot[1] <= 7'd0;
    end else begin
      if (prefetch_grant)
        prefetch_pending[prefetch_slot] <= 1'b0;
      if (ctx_prefetch) begin
        prefetch_pending[ctx_slot] <= 1'b1;
        prefetch_rb_slot[ctx_slot] <= ctx_rb_following;
      end
    end
  end

  assign prefetch_request = |prefetch_pending;
  assign prefetch_slot = !prefetch_pending[0];
  assign prefetch_rb = prefetch_rb_slot[prefetch_slot];

  // current weights, taken from the prefetched ones at the first re of an rb
  reg [23:0] current [0:7];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (k = 0; k < 8; k = k + 1)
        current[k] <= 24'd0;
    end else begin
      for (s = 0; s < 2; s = s + 1) begin
        for (k = 0; k < 4; k = k + 1) begin
          if (take && first_now && tag_slot == s[0])
            current[4 * s + k] <= next_weight[96 * s + 24 * k +: 24];
        end
      end
    end
  end

  // element attributes
  wire element_slot = el_first ? tag_slot : ctx_slot;
  wire element_first = el_first ? first_now : ctx_first;
  wire element_last = el_first ? last_now : ctx_last;
  wire element_estimate = el_valid && (el_first ? take && tag_ref : ctx_in_lane && ctx_ref);

  // the weight of each element is registered a cycle ahead; for remote 0 the carrier comes from align_head
  // in the cycle of align_go
  wire go_slot_now = (LANES == 1) ? go_tag[0] : go_tag[1];
  wire go_in_lane = go && ((LANES == 1) ? !go_tag[1] : go_tag[0] == LANE[0]);

  reg go_seen;
  reg go_slot;
  reg go_sos;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_seen <= 1'b0;
      go_slot <= 1'b0;
      go_sos <= 1'b0;
    end else begin
      go_seen <= go_in_lane;
      go_slot <= go_slot_now;
      go_sos <= go_tag[6];
    end
  end

  wire [1:0]  remote_following = el_remote + 2'd1;
  reg  [23:0] weight;

  always @(posedge clk) begin
    if (go_seen)
      weight <= (go_sos || re_index[go_slot] == 4'd0) ? next_weight[96 * go_slot +: 24] : current[{go_slot, 2'd0}];
    else if (el_first && first_now && tag_in_lane)
      weight <= next_weight[96 * tag_slot + 24 +: 24];
    else
      weight <= current[{element_slot, remote_following}];
  end

  // product x * conj(w)
  wire signed [15:0] x_i = el_data[15:0];
  wire signed [15:0] x_q = el_data[31:16];
  wire signed [11:0] w_i = weight[11:0];
  wire signed [11:0] w_q = weight[23:12];
  wire signed [28:0] product_re = x_i * w_i + x_q * w_q;
  wire signed [28:0] product_im = x_q * w_i - x_i * w_q;

  reg               product_valid;
  reg               product_start;
  reg               product_end;
  reg signed [28:0] product_i;
  reg signed [28:0] product_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= el_valid;
      product_start <= el_first;
      product_end <= el_remote == 2'd3;
    end
  end

  always @(posedge clk) begin
    product_i <= product_re;
    product_q <= product_im;
  end

  // partial sum of the four remotes, accumulated in the output register
  always @(posedge clk) begin
    if (product_valid) begin
      if (product_start) begin
        psum_i <= {{2{product_i[28]}}, product_i};
        psum_q <= {{2{product_q[28]}}, product_q};
      end else begin
        psum_i <= psum_i + {{2{product_i[28]}}, product_i};
        psum_q <= psum_q + {{2{product_q[28]}}, product_q};
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_tag <= 8'd0;
      psum_first <= 1'b0;
      psum_commit <= 1'b0;
    end else begin
      psum_valid <= product_valid && product_end;
      if (product_valid && product_end) begin
        psum_tag <= ctx_tag;
        psum_first <= ctx_first;
        psum_commit <= ctx_commit;
      end
    end
  end

  // element delay until the reference of its re lands
  localparam DELAY = 6;

  reg        delay_valid  [1:DELAY];
  reg [1:0]  delay_remote [1:DELAY];
  reg        delay_slot   [1:DELAY];
  reg        delay_first  [1:DELAY];
  reg        delay_last   [1:DELAY];
  reg [31:0] delay_data   [1:DELAY];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (k = 1; k <= DELAY; k = k + 1)
        delay_valid[k] <= 1'b0;
    end else begin
      delay_valid[1] <= element_estimate;
      for (k = 2; k <= DELAY; k = k + 1)
        delay_valid[k] <= delay_valid[k - 1];
    end
  end

  always @(posedge clk) begin
    delay_remote[1] <= el_remote;
    delay_slot[1] <= element_slot;
    delay_first[1] <= element_first;
    delay_last[1] <= element_last;
    delay_data[1] <= el_data;
    for (k = 2; k <= DELAY; k = k + 1) begin
      delay_remote[k] <= delay_remote[k - 1];
      delay_slot[k] <= delay_slot[k - 1];
      delay_first[k] <= delay_first[k - 1];
      delay_last[k] <= delay_last[k - 1];
      delay_data[k] <= delay_data[k - 1];
    end
  end

  // reference landing, 8 edges after align_go of the re
  wire       land = delay_valid[DELAY - 1] && delay_remote[DELAY - 1] == 2'd0;
  wire [1:0] land_carrier = (LANES == 1) ? {1'b0, delay_slot[DELAY - 1]} : {delay_slot[DELAY - 1], LANE[0]};

  reg        reference_ok;
  reg [31:0] reference;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reference_ok <= 1'b0;
    else if (land)
      reference_ok <= refi_valid && refi_carrier == land_carrier;
  end

  always @(posedge clk) begin
    if (land)
      reference <= refi_data;
  end

  // missing reference within the rb
  reg [1:0] missing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      missing <= 2'b00;
    else if (delay_valid[DELAY] && delay_remote[DELAY] == 2'd0)
      missing[delay_slot[DELAY]] <= (!delay_first[DELAY] && missing[delay_slot[DELAY]]) || !reference_ok;
  end

  // estimation product x * conj(ref)
  wire signed [15:0] e_x_i = delay_data[DELAY][15:0];
  wire signed [15:0] e_x_q = delay_data[DELAY][31:16];
  wire signed [15:0] r_i = reference[15:0];
  wire signed [15:0] r_q = reference[31:16];
  wire signed [32:0] estimate_re = e_x_i * r_i + e_x_q * r_q;
  wire signed [32:0] estimate_im = e_x_q * r_i - e_x_i * r_q;

  reg               estimate_valid;
  reg [1:0]         estimate_remote;
  reg               estimate_slot;
  reg               estimate_first;
  reg               estimate_last;
  reg signed [32:0] estimate_i;
  reg signed [32:0] estimate_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      estimate_valid <= 1'b0;
    else
      estimate_valid <= delay_valid[DELAY];
  end

  always @(posedge clk) begin
    estimate_remote <= delay_remote[DELAY];
    estimate_slot <= delay_slot[DELAY];
    estimate_first <= delay_first[DELAY];
    estimate_last <= delay_last[DELAY];
    estimate_i <= estimate_re;
    estimate_q <= estimate_im;
  end

  // accumulation, one ring of four remotes per carrier; remote k is at the head when its element comes
  reg signed [36:0] ring_i [0:7];
  reg signed [36:0] ring_q [0:7];

  wire signed [36:0] head_i = estimate_slot ? ring_i[4] : ring_i[0];
  wire signed [36:0] head_q = estimate_slot ? ring_q[4] : ring_q[0];
  wire signed [36:0] sum_i = (estimate_first ? 37'sd0 : head_i) + {{4{estimate_i[32]}}, estimate_i};
  wire signed [36:0] sum_q = (estimate_first ? 37'sd0 : head_q) + {{4{estimate_q[32]}}, estimate_q};

  always @(posedge clk) begin
    for (s = 0; s < 2; s = s + 1) begin
      if (estimate_valid && estimate_slot == s[0]) begin
        for (k = 0; k < 3; k = k + 1) begin
          ring_i[4 * s + k] <= ring_i[4 * s + k + 1];
          ring_q[4 * s + k] <= ring_q[4 * s + k + 1];
        end
        ring_i[4 * s + 3] <= sum_i;
        ring_q[4 * s + 3] <= sum_q;
      end
    end
  end

  reg       round_valid;
  reg [1:0] round_remote;
  reg       round_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= estimate_valid && estimate_last;
  end

  always @(posedge clk) begin
    round_remote <= estimate_remote;
    round_slot <= estimate_slot;
  end

  // round, shift and saturate the estimate of the rb
  reg [6:0] rb_written [0:1];
  reg [4:0] shift_written [0:1];

  always @(posedge clk) begin
    if (take && tag_ref && last_now) begin
      rb_written[tag_slot] <= rb_now;
      shift_written[tag_slot] <= weight_shift;
    end
  end

  wire signed [36:0] total_i = round_slot ? ring_i[7] : ring_i[3];
  wire signed [36:0] total_q = round_slot ? ring_q[7] : ring_q[3];
  wire        [4:0]  shift = shift_written[round_slot];
  wire signed [37:0] scaled_i = $signed({total_i, 1'b0}) >>> shift;
  wire signed [37:0] scaled_q = $signed({total_q, 1'b0}) >>> shift;
  wire signed [37:0] rounded_i = (scaled_i + 38'sd1) >>> 1;
  wire signed [37:0] rounded_q = (scaled_q + 38'sd1) >>> 1;

  function [11:0] saturate;
    input signed [37:0] value;
    begin
      if (value > 38'sd2047)
        saturate = 12'h7ff;
      else if (value < -38'sd2048)
        saturate = 12'h800;
      else
        saturate = value[11:0];
    end
  endfunction

  reg [23:0] weight_buffer [0:7];
  reg [1:0]  write_pending;
  reg [3:0]  mask_written [0:1];

  always @(posedge clk) begin
    if (round_valid)
      weight_buffer[{round_slot, round_remote}] <= {saturate(rounded_q), saturate(rounded_i)};
  end

  wire round_done = round_valid && round_remote == 2'd3;

  always @(posedge clk) begin
    if (round_done)
      mask_written[round_slot] <= joined;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 2'b00;
      skipped <= 2'b00;
    end else begin
      skipped <= 2'b00;
      if (write_grant)
        write_pending[write_slot] <= 1'b0;
      if (round_done) begin
        if (missing[round_slot])
          skipped[round_slot] <= 1'b1;
        else
          write_pending[round_slot] <= 1'b1;
      end
    end
  end

  // write request, carrier slot 0 first
  assign write_request = |write_pending;
  assign write_slot = !write_pending[0];
  assign write_rb = rb_written[write_slot];
  assign write_mask = mask_written[write_slot];
  assign write_data = {weight_buffer[{write_slot, 2'd3}], weight_buffer[{write_slot, 2'd2}],
                       weight_buffer[{write_slot, 2'd1}], weight_buffer[{write_slot, 2'd0}]};

  // work in flight keeps the lane clock running
  reg delay_busy;

  always @(*) begin
    delay_busy = 1'b0;
    for (k = 1; k <= DELAY; k = k + 1)
      delay_busy = delay_busy | delay_valid[k];
  end

  assign busy = ctx_prefetch | prefetch_request | product_valid | psum_valid | delay_busy | estimate_valid |
                round_valid | (|write_pending) | (|skipped);

endmodule
