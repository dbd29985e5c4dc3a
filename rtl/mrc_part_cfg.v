module mrc_part_cfg #(
  parameter LANES = 2
) (
  input             clk,
  input             rst_n,
  input             align_commit,
  input      [3:0]  pcfg_remote_en,
  input      [3:0]  pcfg_carrier_en,
  input      [6:0]  pcfg_rb_count,
  input      [11:0] pcfg_ref_sel,
  input      [4:0]  pcfg_weight_shift,
  output reg [3:0]  remote_en,
  output reg [3:0]  carrier_en,
  output reg [6:0]  rb_count,
  output reg [11:0] ref_sel,
  output reg [4:0]  weight_shift
);

  // carriers 2 and 3 have no lane in a one-lane partition
  localparam [3:0] CARRIER_MASK = (LANES == 1) ? 4'b0011 : 4'b1111;

  reg        commit_land;
  reg [3:0]  carrier_en_land;
  reg [6:0]  rb_count_land;
  reg [11:0] ref_sel_land;
  reg [4:0]  weight_shift_land;

  // landing registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_land <= 1'b0;
      remote_en <= 4'd0;
      carrier_en_land <= 4'd0;
      rb_count_land <= 7'd100;
      ref_sel_land <= 12'd0;
      weight_shift_land <= 5'd0;
    end else begin
      commit_land <= align_commit;
      remote_en <= pcfg_remote_en;
      carrier_en_land <= pcfg_carrier_en & CARRIER_MASK;
      rb_count_land <= pcfg_rb_count;
      ref_sel_land <= pcfg_ref_sel;
      weight_shift_land <= pcfg_weight_shift;
    end
  end

  // working copy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_count <= 7'd100;
      ref_sel <= 12'd0;
      weight_shift <= 5'd0;
    end else if (commit_land) begin
      rb_count <= rb_count_land;
      ref_sel <= ref_sel_land;
      weight_shift <= weight_shift_land;
    end
  end

  // With two lanes the re after a commit can be read two cycles after it, and its tag is formed in the
  // cycle of the commit, so the carrier order comes straight from the ports in that cycle.
  generate
    if (LANES == 1) begin : one_lane
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          carrier_en <= 4'd0;
        else if (commit_land)
          carrier_en <= carrier_en_land;
      end
    end else begin : two_lanes
      reg [3:0] carrier_work;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          carrier_work <= 4'd0;
        else if (align_commit)
          carrier_work <= pcfg_carrier_en & CARRIER_MASK;
      end

      always @(*)
        carrier_en = align_commit ? pcfg_carrier_en & CARRIER_MASK : carrier_work;
    end
  endgenerate

endmodule
