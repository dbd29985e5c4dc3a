module mrc_combine #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 align_go,
  input  wire [1:0]           read_carrier,
  input  wire [3:0]           read_source,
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
  input  wire [LANES-1:0]     recip_request,
  input  wire                 recip_write,
  input  wire [7:0]           recip_address,
  input  wire [15:0]          recip_write_data,
  output wire [LANES-1:0]     recip_grant,
  output wire [15:0]          recip_read_data,
  output wire                 result_slot,
  output wire                 result_keep,
  output wire [39:0]          result_data
);

  integer p;
  integer l;
  integer c;
  integer b;
  genvar k;

  // per carrier gain state, next RB and current RB
  reg [15:0] recip_next [0:3];
  reg [4:0] exponent_next [0:3];
  reg [3:0] weighted_next;
  reg [27:0] power_next [0:3];
  reg [15:0] gain_current [0:3];
  reg [4:0] exponent_current [0:3];
  reg [3:0] weighted_current;
  reg [3:0] carrier_current;

  // read line, align_go to psum
  reg [6:0] line_slot;
  reg [13:0] line_carrier;
  reg [27:0] line_source;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= 7'd0;
    end else begin
      line_slot <= {line_slot[5:0], align_go};
    end
  end

  always @(posedge clk) begin
    line_carrier <= {line_carrier[11:0], read_carrier};
    line_source <= {line_source[23:0], read_source};
  end

  // gain for an RE that opens an RB, prepared one cycle ahead of its psum
  wire [1:0] next_carrier = line_carrier[11:10];
  wire [31:0] scaled_recip = recip_next[next_carrier] * out_scale;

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
  wire [1:0] sum_carrier = line_carrier[13:12];
  wire [3:0] sum_source = line_source[27:24];
  wire [1:0] sum_lane = sum_carrier % LANES;

  reg signed [30:0] part_i [0:3];
  reg signed [30:0] part_q [0:3];
  reg [7:0] sum_tag;
  reg sum_first;
  reg sum_commit;

  always @* begin
    for (p = 0; p < 4; p = p + 1) begin
      part_i[p] = sum_source[p] ? psum_i[31*(p*LANES + sum_lane) +: 31] : 31'd0;
      part_q[p] = sum_source[p] ? psum_q[31*(p*LANES + sum_lane) +: 31] : 31'd0;
    end
    sum_tag = psum_tag[8*(3*LANES + sum_lane) +: 8];
    sum_first = psum_first[3*LANES + sum_lane];
    sum_commit = psum_commit[3*LANES + sum_lane];
    for (p = 2; p >= 0; p = p - 1) begin
      if (sum_source[p]) begin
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
  wire [3:0] enable = sum_commit ? carrier_enable : carrier_current;
  wire keep = sum_slot && enable[sum_carrier] && weighted;
  wire [3:0] switch_rb = (sum_slot && sum_first) ? (4'd1 << sum_carrier) : 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_current <= 4'd0;
      carrier_current <= 4'd0;
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        if (switch_rb[c]) begin
          weighted_current[c] <= switch_weighted;
        end
      end
      if (carrier_load || (sum_slot && sum_commit)) begin
        carrier_current <= carrier_enable;
      end
    end
  end

  always @(posedge clk) begin
    for (c = 0; c < 4; c = c + 1) begin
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

  // power partials per lane
  reg [27:0] term [0:3];
  reg [LANES-1:0] arrive_valid;
  reg [2*LANES-1:0] arrive_carrier;
  reg [28*LANES-1:0] arrive_power;
  reg [LANES-1:0] arrive_weighted;

  always @* begin
    for (l = 0; l < LANES; l = l + 1) begin
      arrive_valid[l] = 1'b0;
      arrive_weighted[l] = 1'b0;
      arrive_carrier[2*l +: 2] = 2'd0;
      for (p = 3; p >= 0; p = p - 1) begin
        term[p] = pwr_valid[p*LANES + l] ? {2'd0, pwr_data[26*(p*LANES + l) +: 26]} : 28'd0;
        if (pwr_valid[p*LANES + l]) begin
          arrive_valid[l] = 1'b1;
          arrive_carrier[2*l +: 2] = pwr_carrier[2*(p*LANES + l) +: 2];
          arrive_weighted[l] = arrive_weighted[l] | pwr_wvalid[p*LANES + l];
        end
      end
      arrive_power[28*l +: 28] = (term[0] + term[1]) + (term[2] + term[3]);
    end
  end

  reg [LANES-1:0] power_valid;
  reg [2*LANES-1:0] power_carrier;
  reg [28*LANES-1:0] power_sum;
  reg [LANES-1:0] power_weighted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= {LANES{1'b0}};
      power_weighted <= {LANES{1'b0}};
    end else begin
      power_valid <= arrive_valid;
      power_weighted <= arrive_weighted;
    end
  end

  always @(posedge clk) begin
    power_carrier <= arrive_carrier;
    power_sum <= arrive_power;
  end

  // accumulate per carrier, restarted when the carrier opens its RB
  reg [3:0] power_hit;
  reg [27:0] accumulated [0:3];

  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      power_hit[c] = power_valid[c % LANES] && (power_carrier[2*(c % LANES) +: 2] == c);
      accumulated[c] = (switch_rb[c] ? 28'd0 : power_next[c]) + (power_hit[c] ? power_sum[28*(c % LANES) +: 28] : 28'd0);
    end
  end

  reg [LANES-1:0] lookup_valid;
  reg [2*LANES-1:0] lookup_carrier;
  reg [28*LANES-1:0] lookup_power;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_next <= 4'd0;
      lookup_valid <= {LANES{1'b0}};
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        weighted_next[c] <= (weighted_next[c] && !switch_rb[c]) || (power_hit[c] && power_weighted[c % LANES]);
      end
      lookup_valid <= power_valid;
    end
  end

  always @(posedge clk) begin
    for (c = 0; c < 4; c = c + 1) begin
      if (power_hit[c] || switch_rb[c]) begin
        power_next[c] <= accumulated[c];
      end
    end
    for (l = 0; l < LANES; l = l + 1) begin
      lookup_carrier[2*l +: 2] <= power_carrier[2*l +: 2];
      lookup_power[28*l +: 28] <= accumulated[(power_carrier[2*l +: 2] / LANES) * LANES + l];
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

  // reciprocal tables, a lane's lookup goes ahead of a configuration access
  wire [16*LANES-1:0] table_read_data;

  assign recip_grant = recip_request & ~lookup_valid;

  generate
    for (k = 0; k < LANES; k = k + 1) begin : recip
      mrc_sram_1p256x16 u_table (
        .clk(clk),
        .select(lookup_valid[k] | recip_request[k]),
        .write(recip_grant[k] & recip_write),
        .read(lookup_valid[k] | ~recip_write),
        .address(lookup_valid[k] ? normalized[k][26:19] : recip_address),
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
  reg [16*LANES-1:0] table_data;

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
    for (c = 0; c < 4; c = c + 1) begin
      if (held_valid[c % LANES] && (held_carrier[2*(c % LANES) +: 2] == c)) begin
        recip_next[c] <= held_zero[c % LANES] ? 16'd0 : table_data[16*(c % LANES) +: 16];
        exponent_next[c] <= held_exponent[5*(c % LANES) +: 5];
      end
    end
  end

  assign recip_read_data = table_data[15:0];

endmodule
