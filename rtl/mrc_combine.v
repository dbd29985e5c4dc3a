module mrc_combine #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 align_go,
  input  wire [3:0]           align_active,
  input  wire                 align_commit,
  input  wire [7:0]           read_tag,
  input  wire [3:0]           read_source,
  input  wire [4*LANES-1:0]   psum_valid,
  input  wire [32*LANES-1:0]  psum_tag,
  input  wire [4*LANES-1:0]   psum_first,
  input  wire [4*LANES-1:0]   psum_commit,
  input  wire [124*LANES-1:0] psum_i,
  input  wire [124*LANES-1:0] psum_q,
  input  wire [4*LANES-1:0]   pwr_valid,
  input  wire [8*LANES-1:0]   pwr_carrier,
  input  wire [4*LANES-1:0]   pwr_wvalid,
  input  wire [104*LANES-1:0] pwr_data,
  input  wire                 carrier_load,
  input  wire [3:0]           carrier_enable,
  input  wire [15:0]          out_scale,
  input  wire [1:0]           recip_request,
  input  wire                 recip_write,
  input  wire [7:0]           recip_address,
  input  wire [15:0]          recip_write_data,
  output wire [1:0]           recip_grant,
  output wire [15:0]          recip_read_data,
  output wire                 line_busy,
  output wire                 result_slot,
  output wire                 result_keep,
  output wire [39:0]          result_data
);

  // one lane carries carriers 0 and 1 only
  localparam CARRIERS = (LANES == 1) ? 2 : 4;
  localparam [1:0] CARRIER_MASK = CARRIERS - 1;

  integer p;
  integer l;
  integer c;
  integer b;
  integer t;
  genvar k;

  // per carrier gain state, next RB and current RB
  reg [15:0] recip_next [0:CARRIERS-1];
  reg [4:0] exponent_next [0:CARRIERS-1];
  reg [CARRIERS-1:0] weighted_next;
  reg [27:0] power_next [0:CARRIERS-1];
  reg [15:0] gain_current [0:CARRIERS-1];
  reg [4:0] exponent_current [0:CARRIERS-1];
  reg [CARRIERS-1:0] weighted_current;
  reg [CARRIERS-1:0] carrier_current;

  // read line, align_go to psum
  reg [6:0] line_slot;
  reg [13:0] line_carrier;
  reg [41:0] line_flags;
  reg [6:0] line_commit;
  reg [27:0] line_source;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= 7'd0;
    end else begin
      line_slot <= {line_slot[5:0], align_go};
    end
  end

  always @(posedge clk) begin
    line_carrier <= {line_carrier[11:0], read_tag[1:0] & CARRIER_MASK};
    line_flags <= {line_flags[35:0], read_tag[7:2]};
    line_commit <= {line_commit[5:0], align_commit};
    line_source <= {line_source[23:0], read_source};
  end

  // an RE is on its way to the switch of gain and enables
  assign line_busy = |line_slot[5:0];

  // gain for an RE that opens an RB, multiplied in two cycles ahead of its psum
  wire [1:0] early_carrier = line_carrier[9:8];
  wire [1:0] next_carrier = line_carrier[11:10];
  wire [15:0] early_recip = recip_next[early_carrier];

  reg [23:0] scaled_low;
  reg [23:0] scaled_high;

  always @(posedge clk) begin
    scaled_low <= early_recip * out_scale[7:0];
    scaled_high <= early_recip * out_scale[15:8];
  end

  wire [31:0] scaled_recip = {8'd0, scaled_low} + {scaled_high, 8'd0};

  reg [15:0] switch_gain;
  reg [4:0] switch_exponent;
  reg switch_weighted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_weighted <= 1'b0;
    end else begin
      switch_weighted <= weighted_next[next_carrier];
    end
  end

  always @(posedge clk) begin
    switch_gain <= scaled_recip[31:16];
    switch_exponent <= exponent_next[next_carrier];
  end

  // four-way sum
  wire sum_slot = line_slot[6];
  wire [1:0] sum_carrier = line_carrier[13:12] & CARRIER_MASK;
  wire [3:0] sum_source = line_source[27:24];
  wire [1:0] sum_lane = sum_carrier % LANES;

  reg [3:0] sum_valid;
  reg [3:0] sum_part;
  reg signed [30:0] part_i [0:3];
  reg signed [30:0] part_q [0:3];
  reg [7:0] sum_tag;
  reg sum_first;
  reg sum_commit;

  // REs of each carrier since its RB opened, for an RE that no partition reads
  reg [4*CARRIERS-1:0] rb_position;
  reg [3:0] position_now;

  always @* begin
    position_now = 4'd0;
    for (c = 0; c < CARRIERS; c = c + 1) begin
      if (sum_carrier == c)
        position_now = rb_position[4*c +: 4];
    end
  end

  wire opens_rb = line_flags[40] || position_now == 4'd12;

  // A partition whose last remote leaves in the cycle of align_go reads nothing and keeps its old psum, so
  // only a psum that is valid enters the sum. An RE that no partition reads, after a write that empties the
  // sector, takes its tag and commit from the read line.
  always @* begin
    for (p = 0; p < 4; p = p + 1) begin
      sum_valid[p] = psum_valid[p*LANES + sum_lane];
      sum_part[p] = sum_source[p] && sum_valid[p];
      part_i[p] = sum_part[p] ? psum_i[31*(p*LANES + sum_lane) +: 31] : 31'd0;
      part_q[p] = sum_part[p] ? psum_q[31*(p*LANES + sum_lane) +: 31] : 31'd0;
    end
    sum_tag = {line_flags[41:36], sum_carrier};
    sum_first = opens_rb;
    sum_commit = line_commit[6];
    for (p = 3; p >= 0; p = p - 1) begin
      if (sum_part[p]) begin
        sum_tag = psum_tag[8*(p*LANES + sum_lane) +: 8];
        sum_first = psum_first[p*LANES + sum_lane];
        sum_commit = psum_commit[p*LANES + sum_lane];
      end
    end
  end

  wire signed [32:0] total_i = (part_i[0] + part_i[1]) + (part_i[2] + part_i[3]);
  wire signed [32:0] total_q = (part_q[0] + part_q[1]) + (part_q[2] + part_q[3]);

  wire [15:0] gain = sum_first ? switch_gain : gain_current[sum_carrier];
  wire [4:0] exponent = sum_first ? switch_exponent : exponent_current[sum_carrier];
  wire weighted = sum_first ? switch_weighted : weighted_current[sum_carrier];
  wire [CARRIERS-1:0] enable = sum_commit ? carrier_enable[CARRIERS-1:0] : carrier_current;
  wire keep = sum_slot && enable[sum_carrier] && weighted;
  wire [CARRIERS-1:0] switch_rb = (sum_slot && sum_first) ? ({{(CARRIERS-1){1'b0}}, 1'b1} << sum_carrier) : {CARRIERS{1'b0}};

  // the partitions deliver psum exactly 7 edges after align_go
  always @(posedge clk) begin
    if (rst_n) begin
      for (p = 0; p < 4; p = p + 1) begin
        for (l = 0; l < LANES; l = l + 1) begin
          if (psum_valid[p*LANES + l]) begin
            assert (sum_slot && sum_source[p] && (sum_lane == l));
          end
        end
        if (sum_slot && sum_source[p] && align_active[p]) begin
          assert (sum_valid[p]);
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_position <= {4*CARRIERS{1'b0}};
    end else begin
      for (c = 0; c < CARRIERS; c = c + 1) begin
        if (sum_slot && sum_carrier == c)
          rb_position[4*c +: 4] <= sum_first ? 4'd1 : position_now + 4'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_current <= {CARRIERS{1'b0}};
      carrier_current <= {CARRIERS{1'b0}};
    end else begin
      for (c = 0; c < CARRIERS; c = c + 1) begin
        if (switch_rb[c]) begin
          weighted_current[c] <= switch_weighted;
        end
      end
      if (carrier_load || (sum_slot && sum_commit)) begin
        carrier_current <= carrier_enable[CARRIERS-1:0];
      end
    end
  end

  always @(posedge clk) begin
    for (c = 0; c < CARRIERS; c = c + 1) begin
      if (switch_rb[c]) begin
        gain_current[c] <= switch_gain;
        exponent_current[c] <= switch_exponent;
      end
    end
  end

  // normalization pipeline
  reg sum_slot_q;
  reg sum_keep_q;
  reg product_slot;
  reg product_keep;
  reg round_slot;
  reg round_keep;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_slot_q <= 1'b0;
      sum_keep_q <= 1'b0;
      product_slot <= 1'b0;
      product_keep <= 1'b0;
      round_slot <= 1'b0;
      round_keep <= 1'b0;
    end else begin
      sum_slot_q <= sum_slot;
      sum_keep_q <= keep;
      product_slot <= sum_slot_q;
      product_keep <= sum_keep_q;
      round_slot <= product_slot;
      round_keep <= product_keep;
    end
  end

  reg signed [32:0] sum_i_q;
  reg signed [32:0] sum_q_q;
  reg [15:0] sum_gain;
  reg [4:0] sum_exponent;
  reg [7:0] sum_tag_q;

  always @(posedge clk) begin
    sum_i_q <= total_i;
    sum_q_q <= total_q;
    sum_gain <= gain;
    sum_exponent <= exponent;
    sum_tag_q <= sum_tag;
  end

  // multiply, low and high gain bytes
  wire signed [8:0] gain_low = {1'b0, sum_gain[7:0]};
  wire signed [8:0] gain_high = {1'b0, sum_gain[15:8]};

  reg signed [41:0] low_i;
  reg signed [41:0] high_i;
  reg signed [41:0] low_q;
  reg signed [41:0] high_q;
  reg [4:0] product_exponent;
  reg [7:0] product_tag;

  always @(posedge clk) begin
    low_i <= sum_i_q * gain_low;
    high_i <= sum_i_q * gain_high;
    low_q <= sum_q_q * gain_low;
    high_q <= sum_q_q * gain_high;
    product_exponent <= sum_exponent;
    product_tag <= sum_tag_q;
  end

  // final add with the rounding constant
  wire [48:0] half = (product_exponent == 5'd0) ? 49'd0 : (49'd1 << (product_exponent - 5'd1));

  reg signed [48:0] round_i;
  reg signed [48:0] round_q;
  reg [4:0] round_exponent;
  reg [7:0] round_tag;

  always @(posedge clk) begin
    round_i <= low_i + (high_i <<< 8) + $signed(half);
    round_q <= low_q + (high_q <<< 8) + $signed(half);
    round_exponent <= product_exponent;
    round_tag <= product_tag;
  end

  // shift and saturate, registered in the output merge
  wire [32:0] upper_mask = ~((33'd1 << round_exponent) - 33'd1);
  wire signed [48:0] shifted_i = round_i >>> round_exponent;
  wire signed [48:0] shifted_q = round_q >>> round_exponent;
  wire over_i = |((round_i[47:15] ^ {33{round_i[48]}}) & upper_mask);
  wire over_q = |((round_q[47:15] ^ {33{round_q[48]}}) & upper_mask);
  wire [15:0] out_i = over_i ? {round_i[48], {15{!round_i[48]}}} : shifted_i[15:0];
  wire [15:0] out_q = over_q ? {round_q[48], {15{!round_q[48]}}} : shifted_q[15:0];

  assign result_slot = round_slot;
  assign result_keep = round_keep;
  assign result_data = {round_tag, out_q, out_i};

  // power packets sorted by carrier, since take-backs that partitions start on their own can meet in one cycle
  reg [4*CARRIERS-1:0] arrive_hit;
  reg [25:0] arrive_term [0:3];
  reg [CARRIERS-1:0] arrive_valid;
  reg [4*CARRIERS-1:0] arrive_weighted;
  reg [28*CARRIERS-1:0] arrive_sums;

  always @* begin
    for (c = 0; c < CARRIERS; c = c + 1) begin
      for (p = 0; p < 4; p = p + 1) begin
        arrive_hit[4*c + p] = pwr_valid[p*LANES + c % LANES] && ((pwr_carrier[2*(p*LANES + c % LANES) +: 2] & CARRIER_MASK) == c);
        arrive_term[p] = arrive_hit[4*c + p] ? pwr_data[26*(p*LANES + c % LANES) +: 26] : 26'd0;
        arrive_weighted[4*c + p] = arrive_hit[4*c + p] && pwr_wvalid[p*LANES + c % LANES];
      end
      arrive_valid[c] = |arrive_hit[4*c +: 4];
      arrive_sums[28*c +: 28] = ({2'd0, arrive_term[0]} + {2'd0, arrive_term[1]}) + ({2'd0, arrive_term[2]} + {2'd0, arrive_term[3]});
    end
  end

  // each carrier's packets are summed before the register, and the sum is accumulated after it
  reg [CARRIERS-1:0] power_valid;
  reg [4*CARRIERS-1:0] power_hit;
  reg [4*CARRIERS-1:0] power_weighted;
  reg [28*CARRIERS-1:0] power_sums;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= {CARRIERS{1'b0}};
      power_hit <= {4*CARRIERS{1'b0}};
      power_weighted <= {4*CARRIERS{1'b0}};
    end else begin
      power_valid <= arrive_valid;
      power_hit <= arrive_hit;
      power_weighted <= arrive_weighted;
    end
  end

  always @(posedge clk) begin
    power_sums <= arrive_sums;
  end

  // accumulate per carrier, restarted when the carrier opens its RB
  // The restart is taken one cycle after the RB's first psum, since psum arrives late from the far
  // partitions; the power of the next RB arrives at least seven cycles after that psum.
  reg [CARRIERS-1:0] switch_power;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_power <= {CARRIERS{1'b0}};
    end else begin
      switch_power <= switch_rb;
    end
  end

  reg [27:0] power_sum [0:CARRIERS-1];
  reg [27:0] accumulated [0:CARRIERS-1];

  always @* begin
    for (c = 0; c < CARRIERS; c = c + 1) begin
      power_sum[c] = power_sums[28*c +: 28];
      accumulated[c] = switch_power[c] ? power_sum[c] : (power_next[c] + power_sum[c]);
    end
  end

  always @(posedge clk) begin
    for (c = 0; c < CARRIERS; c = c + 1) begin
      if (power_valid[c] || switch_power[c]) begin
        power_next[c] <= accumulated[c];
      end
    end
  end

  // Every packet of a partition replaces its flag for the carrier, since a take-back's packets tell
  // whether a remote that stays has a valid weight. The flag counts only while the partition has a
  // joined remote, because an empty partition makes no prefetch for the first RB of its join.
  reg [3:0] weighted_part [0:CARRIERS-1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (c = 0; c < CARRIERS; c = c + 1) begin
        weighted_part[c] <= 4'd0;
      end
    end else begin
      for (c = 0; c < CARRIERS; c = c + 1) begin
        weighted_part[c] <= (((switch_power[c] ? 4'd0 : weighted_part[c]) & ~power_hit[4*c +: 4]) | power_weighted[4*c +: 4]) & align_active;
      end
    end
  end

  always @* begin
    for (c = 0; c < CARRIERS; c = c + 1) begin
      weighted_next[c] = |weighted_part[c];
    end
  end

  // One lookup per lane and cycle, lowest carrier first. A carrier is looked up once its power has
  // stood still for a cycle, so a train of packets takes one lookup and the tables stay free for the
  // configuration.
  reg [CARRIERS-1:0] lookup_pending;
  reg [CARRIERS-1:0] lookup_take;
  reg [LANES-1:0] lane_take;
  reg [2*LANES-1:0] take_carrier;

  always @* begin
    lane_take = {LANES{1'b0}};
    take_carrier = {2*LANES{1'b0}};
    for (c = CARRIERS - 1; c >= 0; c = c - 1) begin
      if (lookup_pending[c] && !power_valid[c]) begin
        lane_take[c % LANES] = 1'b1;
        take_carrier[2*(c % LANES) +: 2] = c[1:0];
      end
    end
    for (c = 0; c < CARRIERS; c = c + 1) begin
      lookup_take[c] = lane_take[c % LANES] && (take_carrier[2*(c % LANES) +: 2] == c);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending <= {CARRIERS{1'b0}};
    end else begin
      lookup_pending <= power_valid | (lookup_pending & ~lookup_take);
    end
  end

  reg [LANES-1:0] lookup_valid;
  reg [2*LANES-1:0] lookup_carrier;
  reg [28*LANES-1:0] lookup_power;

  // The tables' select, write and address follow lookup_valid, so its reset is taken at an edge. Cleared
  // between edges, it would raise a waiting RECIP write while the address still moved from the lookup's entry.
  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= {LANES{1'b0}};
    end else begin
      lookup_valid <= lane_take;
    end
  end

  always @(posedge clk) begin
    for (c = 0; c < CARRIERS; c = c + 1) begin
      if (lookup_take[c]) begin
        lookup_carrier[2*(c % LANES) +: 2] <= c[1:0];
        lookup_power[28*(c % LANES) +: 28] <= power_next[c];
      end
    end
  end

  // leading one and table address
  reg [4:0] lookup_exponent [0:LANES-1];
  reg [27:0] normalized [0:LANES-1];
  reg [LANES-1:0] lookup_zero;

  always @* begin
    for (l = 0; l < LANES; l = l + 1) begin
      lookup_exponent[l] = 5'd0;
      for (b = 1; b < 28; b = b + 1) begin
        if (lookup_power[28*l + b]) begin
          lookup_exponent[l] = b[4:0];
        end
      end
      normalized[l] = lookup_power[28*l +: 28] << (5'd27 - lookup_exponent[l]);
      lookup_zero[l] = (lookup_power[28*l +: 28] == 28'd0);
    end
  end

  // reciprocal tables, table k serves carrier k with one lane and lane k with two
  reg [1:0] table_lookup;
  reg [7:0] table_address [0:1];

  always @* begin
    for (t = 0; t < 2; t = t + 1) begin
      table_lookup[t] = lookup_valid[t % LANES] && ((LANES != 1) || (lookup_carrier[0] == t[0]));
      table_address[t] = table_lookup[t] ? normalized[t % LANES][26:19] : recip_address;
    end
  end

  // a lookup goes ahead of a configuration access
  assign recip_grant = recip_request & ~table_lookup;

  wire [31:0] table_read_data;

  generate
    for (k = 0; k < 2; k = k + 1) begin : recip
      mrc_sram_1p256x16 u_table (
        .clk(clk),
        .select(table_lookup[k] | recip_request[k]),
        .write(recip_grant[k] & recip_write),
        .read(table_lookup[k] | ~recip_write),
        .address(table_address[k]),
        .write_data(recip_write_data),
        .read_data(table_read_data[16*k +: 16])
      );
    end
  endgenerate

  reg [LANES-1:0] table_valid;
  reg [2*LANES-1:0] table_carrier;
  reg [5*LANES-1:0] table_exponent;
  reg [LANES-1:0] table_zero;
  reg [LANES-1:0] held_valid;
  reg [2*LANES-1:0] held_carrier;
  reg [5*LANES-1:0] held_exponent;
  reg [LANES-1:0] held_zero;
  reg [31:0] table_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= {LANES{1'b0}};
      held_valid <= {LANES{1'b0}};
    end else begin
      table_valid <= lookup_valid;
      held_valid <= table_valid;
    end
  end

  always @(posedge clk) begin
    for (l = 0; l < LANES; l = l + 1) begin
      table_exponent[5*l +: 5] <= lookup_exponent[l];
    end
    table_carrier <= lookup_carrier;
    table_zero <= lookup_zero;
    table_data <= table_read_data;
    held_carrier <= table_carrier;
    held_exponent <= table_exponent;
    held_zero <= table_zero;
    for (c = 0; c < CARRIERS; c = c + 1) begin
      if (held_valid[c % LANES] && (held_carrier[2*(c % LANES) +: 2] == c)) begin
        recip_next[c] <= held_zero[c % LANES] ? 16'd0 : table_data[16*(c % 2) +: 16];
        exponent_next[c] <= held_exponent[5*(c % LANES) +: 5];
      end
    end
  end

  assign recip_read_data = table_data[15:0];

endmodule
