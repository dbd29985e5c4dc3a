module mrc_lane #(
  parameter LANE  = 0,
  parameter LANES = 2
) (
  input             clk,
  input             rst_n,
  input             scan_en,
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
  output            busy,
  output            missed,
  output reg        missed_slot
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
  wire [191:0] current;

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

  // An RE that opens an RB of a slot and that the partition does not take leaves the slot's prefetched
  // weights from the RB before, whose power the top has already dropped, so the store clears them and a
  // later take-back subtracts nothing.
  reg go_open;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_open <= 1'b0;
    end else begin
      go_open <= go_seen && (go_sos || re_index[go_slot] == 4'd0);
    end
  end

  always @(posedge clk) begin
    missed_slot <= go_slot;
  end

  assign missed = go_open && !take;

  wire [1:0]  remote_following = el_remote + 2'd1;
  reg  [23:0] weight;

  always @(posedge clk) begin
    if (go_seen)
      weight <= (go_sos || re_index[go_slot] == 4'd0) ? next_weight[96 * go_slot +: 24] : current[96 * go_slot +: 24];
    else if (el_first && first_now && tag_in_lane)
      weight <= next_weight[96 * tag_slot + 24 +: 24];
    else
      weight <= current[96 * element_slot + 24 * remote_following +: 24];
  end

  // products x * conj(w), one multiply each
  wire signed [15:0] x_i = el_data[15:0];
  wire signed [15:0] x_q = el_data[31:16];
  wire signed [11:0] w_i = weight[11:0];
  wire signed [11:0] w_q = weight[23:12];

  reg               product_valid;
  reg               product_start;
  reg               product_end;
  reg signed [27:0] product_ii;
  reg signed [27:0] product_qq;
  reg signed [27:0] product_qi;
  reg signed [27:0] product_iq;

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
    product_ii <= x_i * w_i;
    product_qq <= x_q * w_q;
    product_qi <= x_q * w_i;
    product_iq <= x_i * w_q;
  end

  // partial sum of the four remotes, accumulated in the output register
  wire signed [30:0] psum_i_base = product_start ? 31'sd0 : $signed(psum_i);
  wire signed [30:0] psum_q_base = product_start ? 31'sd0 : $signed(psum_q);

  always @(posedge clk) begin
    if (product_valid) begin
      psum_i <= psum_i_base + product_ii + product_qq;
      psum_q <= psum_q_base + product_qi - product_iq;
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
  reg signed [16:0] delay_sum;
  reg        delay_busy;
  reg        estimate_valid;

  always @(*) begin
    delay_busy = 1'b0;
    for (k = 1; k <= DELAY; k = k + 1)
      delay_busy = delay_busy | delay_valid[k];
  end

  // Estimation registers load only while an estimated element is in flight, which is on reference symbols
  // alone. The multipliers' operands then stand still on other symbols.
  wire estimate_clock;

  mrc_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (element_estimate || delay_busy || estimate_valid),
    .test_enable (scan_en),
    .gated_clock (estimate_clock)
  );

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

  always @(posedge estimate_clock) begin
    delay_remote[1] <= el_remote;
    delay_slot[1] <= element_slot;
    delay_first[1] <= element_first;
    delay_last[1] <= element_last;
    delay_data[1] <= el_data;
    delay_sum <= $signed(delay_data[DELAY - 1][15:0]) + $signed(delay_data[DELAY - 1][31:16]);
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

  reg               reference_ok;
  reg signed [15:0] reference_i;
  reg signed [16:0] reference_sum;
  reg signed [16:0] reference_difference;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reference_ok <= 1'b0;
    else if (land)
      reference_ok <= refi_valid && refi_carrier == land_carrier;
  end

  always @(posedge estimate_clock) begin
    if (land) begin
      reference_i <= refi_data[15:0];
      reference_sum <= $signed(refi_data[15:0]) + $signed(refi_data[31:16]);
      reference_difference <= $signed(refi_data[15:0]) - $signed(refi_data[31:16]);
    end
  end

  // missing reference within the rb
  // The flag of an rb is held from its last re, because the next rb of the slot can restart the flag before
  // the estimate is rounded and its write or skip decided.
  reg [1:0] missing;
  reg [1:0] missing_rb;

  wire reference_checked = delay_valid[DELAY] && delay_remote[DELAY] == 2'd0;
  wire missing_now = (!delay_first[DELAY] && missing[delay_slot[DELAY]]) || !reference_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing <= 2'b00;
      missing_rb <= 2'b00;
    end else if (reference_checked) begin
      missing[delay_slot[DELAY]] <= missing_now;
      if (delay_last[DELAY])
        missing_rb[delay_slot[DELAY]] <= missing_now;
    end
  end

  // estimation product x * conj(ref) from three multiplies:
  // re = ref_i * (x_i + x_q) - x_q * (ref_i - ref_q), im = ref_i * (x_i + x_q) - x_i * (ref_i + ref_q)
  wire signed [15:0] e_x_i = delay_data[DELAY][15:0];
  wire signed [15:0] e_x_q = delay_data[DELAY][31:16];

  reg [1:0]         estimate_remote;
  reg               estimate_slot;
  reg               estimate_first;
  reg               estimate_last;
  reg signed [32:0] estimate_common;
  reg signed [32:0] estimate_x_q;
  reg signed [32:0] estimate_x_i;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      estimate_valid <= 1'b0;
    else
      estimate_valid <= delay_valid[DELAY];
  end

  always @(posedge estimate_clock) begin
    estimate_remote <= delay_remote[DELAY];
    estimate_slot <= delay_slot[DELAY];
    estimate_first <= delay_first[DELAY];
    estimate_last <= delay_last[DELAY];
    estimate_common <= reference_i * delay_sum;
    estimate_x_q <= e_x_q * reference_difference;
    estimate_x_i <= e_x_i * reference_sum;
  end

  // accumulation, one ring of four remotes per carrier; remote k is at the head when its element comes
  wire [73:0] head [0:1];
  wire [73:0] total [0:1];

  wire signed [36:0] head_i = estimate_slot ? head[1][36:0] : head[0][36:0];
  wire signed [36:0] head_q = estimate_slot ? head[1][73:37] : head[0][73:37];
  wire signed [36:0] sum_i = (estimate_first ? 37'sd0 : head_i) + estimate_common - estimate_x_q;
  wire signed [36:0] sum_q = (estimate_first ? 37'sd0 : head_q) + estimate_common - estimate_x_i;

  reg       round_valid;
  reg [1:0] round_remote;
  reg       round_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= estimate_valid && estimate_last;
  end

  always @(posedge estimate_clock) begin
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

  wire signed [36:0] total_i = round_slot ? total[1][36:0] : total[0][36:0];
  wire signed [36:0] total_q = round_slot ? total[1][73:37] : total[0][73:37];
  wire        [4:0]  shift = shift_written[round_slot];

  // the total is shifted by one less than the weight shift and halved after adding one; only 13 bits of the
  // shifted value are formed, and bits above them that differ from the sign saturate
  function [11:0] round_weight;
    input signed [36:0] total;
    input        [4:0]  amount;
    reg          [37:0] extended;
    reg          [37:0] above;
    reg          [12:0] low;
    reg          [13:0] rounded;
    reg                 overflow;
    begin
      extended = {total, 1'b0};
      above = {38{1'b1}} << ({1'b0, amount} + 6'd12);
      overflow = |((extended ^ {38{total[36]}}) & above);
      low = $signed(extended) >>> amount;
      rounded = {low[12], low} + 14'd1;
      if (overflow)
        round_weight = total[36] ? 12'h800 : 12'h7ff;
      else if (low == 13'h0fff)
        round_weight = 12'h7ff;
      else
        round_weight = rounded[12:1];
    end
  endfunction

  wire [191:0] weight_buffer;
  reg  [1:0]   write_pending;
  reg  [3:0]   mask_written [0:1];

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
        if (missing_rb[round_slot])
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
  assign write_data = weight_buffer[96 * write_slot +: 96];

  // banks of one carrier slot, each on its own gated clock: the current weights, the estimate ring and the
  // rounded weights, shifted in one remote at a time
  wire [23:0] rounded = {round_weight(total_q, shift), round_weight(total_i, shift)};

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : bank
      wire current_clock;
      wire ring_clock;
      wire buffer_clock;

      mrc_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (take && first_now && tag_slot == g),
        .test_enable (scan_en),
        .gated_clock (current_clock)
      );

      mrc_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (estimate_valid && estimate_slot == g),
        .test_enable (scan_en),
        .gated_clock (ring_clock)
      );

      mrc_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (round_valid && round_slot == g),
        .test_enable (scan_en),
        .gated_clock (buffer_clock)
      );

      reg [95:0] weights;

      always @(posedge current_clock or negedge rst_n) begin
        if (!rst_n)
          weights <= 96'd0;
        else
          weights <= next_weight[96 * g +: 96];
      end

      assign current[96 * g +: 96] = weights;

      reg [73:0] ring [0:3];

      always @(posedge ring_clock) begin
        ring[0] <= ring[1];
        ring[1] <= ring[2];
        ring[2] <= ring[3];
        ring[3] <= {sum_q, sum_i};
      end

      assign head[g] = ring[0];
      assign total[g] = ring[3];

      reg [23:0] buffer [0:3];

      always @(posedge buffer_clock) begin
        buffer[0] <= buffer[1];
        buffer[1] <= buffer[2];
        buffer[2] <= buffer[3];
        buffer[3] <= rounded;
      end

      assign weight_buffer[96 * g +: 96] = {buffer[3], buffer[2], buffer[1], buffer[0]};
    end
  endgenerate

  // work in flight keeps the lane clock running
  assign busy = ctx_prefetch | prefetch_request | product_valid | psum_valid | delay_busy | estimate_valid |
                round_valid | (|write_pending) | (|skipped);

endmodule
