module mrc_part #(
  parameter LANES = 1
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input                   test_mode,
  input  [7:0]            scan_in,
  output [7:0]            scan_out,
  input  [159:0]          rem_data,
  input  [3:0]            rem_valid,
  output [3:0]            rem_ready,
  input                   align_go,
  input                   align_join,
  input                   align_arm,
  input                   align_commit,
  input                   align_past,
  output                  align_adv,
  output                  align_active,
  output                  align_pend,
  output                  align_ready,
  output                  align_passed,
  output [7:0]            align_head,
  output                  refo_valid,
  output [1:0]            refo_carrier,
  output [31:0]           refo_data,
  input                   refi_valid,
  input  [1:0]            refi_carrier,
  input  [31:0]           refi_data,
  output [LANES-1:0]      psum_valid,
  output [8*LANES-1:0]    psum_tag,
  output [LANES-1:0]      psum_first,
  output [LANES-1:0]      psum_commit,
  output [31*LANES-1:0]   psum_i,
  output [31*LANES-1:0]   psum_q,
  output [LANES-1:0]      pwr_valid,
  output [2*LANES-1:0]    pwr_carrier,
  output [LANES-1:0]      pwr_wvalid,
  output [26*LANES-1:0]   pwr_data,
  input  [3:0]            pcfg_remote_en,
  input  [3:0]            pcfg_carrier_en,
  input  [6:0]            pcfg_rb_count,
  input  [11:0]           pcfg_ref_sel,
  input  [4:0]            pcfg_weight_shift,
  output reg [3:0]        pcfg_joined,
  output reg [3:0]        pcfg_misaligned,
  output reg [3:0]        pcfg_skipped
);

  // scan chains are stitched after the floorplan
  assign scan_out = 8'd0;

  // configuration
  wire [3:0]  remote_en;
  wire [3:0]  carrier_en;
  wire [6:0]  rb_count;
  wire [11:0] ref_sel;
  wire [4:0]  weight_shift;

  mrc_part_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk               (clk),
    .rst_n             (rst_n),
    .align_commit      (align_commit),
    .pcfg_remote_en    (pcfg_remote_en),
    .pcfg_carrier_en   (pcfg_carrier_en),
    .pcfg_rb_count     (pcfg_rb_count),
    .pcfg_ref_sel      (pcfg_ref_sel),
    .pcfg_weight_shift (pcfg_weight_shift),
    .remote_en         (remote_en),
    .carrier_en        (carrier_en),
    .rb_count          (rb_count),
    .ref_sel           (ref_sel),
    .weight_shift      (weight_shift)
  );

  // alignment
  wire [LANES-1:0]    el_valid;
  wire [2*LANES-1:0]  el_remote;
  wire [32*LANES-1:0] el_data;
  wire [LANES-1:0]    el_first;
  wire [8*LANES-1:0]  el_tag;
  wire [LANES-1:0]    el_commit;
  wire                re_sos;
  wire [LANES-1:0]    lane_busy;
  wire [3:0]          joined;
  wire [3:0]          dropped;

  mrc_align #(
    .LANES (LANES)
  ) u_align (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rem_data     (rem_data),
    .rem_valid    (rem_valid),
    .rem_ready    (rem_ready),
    .align_go     (align_go),
    .align_join   (align_join),
    .align_arm    (align_arm),
    .align_commit (align_commit),
    .align_past   (align_past),
    .align_adv    (align_adv),
    .align_active (align_active),
    .align_pend   (align_pend),
    .align_ready  (align_ready),
    .align_passed (align_passed),
    .align_head   (align_head),
    .remote_en    (remote_en),
    .carrier_en   (carrier_en),
    .ref_sel      (ref_sel),
    .refo_valid   (refo_valid),
    .refo_carrier (refo_carrier),
    .refo_data    (refo_data),
    .el_valid     (el_valid),
    .el_remote    (el_remote),
    .el_data      (el_data),
    .el_first     (el_first),
    .el_tag       (el_tag),
    .el_commit    (el_commit),
    .re_sos       (re_sos),
    .lane_busy    (lane_busy),
    .joined       (joined),
    .dropped      (dropped)
  );

  // weight store
  wire [LANES-1:0]     prefetch_request;
  wire [LANES-1:0]     prefetch_slot;
  wire [7*LANES-1:0]   prefetch_rb;
  wire [LANES-1:0]     prefetch_grant;
  wire [LANES-1:0]     write_request;
  wire [LANES-1:0]     write_slot;
  wire [7*LANES-1:0]   write_rb;
  wire [4*LANES-1:0]   write_mask;
  wire [96*LANES-1:0]  write_data;
  wire [LANES-1:0]     write_grant;
  wire [192*LANES-1:0] next_weight;
  wire [LANES-1:0]     lane_missed;
  wire [LANES-1:0]     lane_missed_slot;
  wire [3:0]           fix_hold;

  mrc_wstore #(
    .LANES (LANES)
  ) u_wstore (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .joined           (joined),
    .remote_en        (remote_en),
    .dropped          (dropped),
    .reading          ((|lane_busy) || align_go),
    .prefetch_request (prefetch_request),
    .prefetch_slot    (prefetch_slot),
    .prefetch_rb      (prefetch_rb),
    .prefetch_grant   (prefetch_grant),
    .write_request    (write_request),
    .write_slot       (write_slot),
    .write_rb         (write_rb),
    .write_mask       (write_mask),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .next_weight      (next_weight),
    .pwr_valid        (pwr_valid),
    .pwr_carrier      (pwr_carrier),
    .pwr_wvalid       (pwr_wvalid),
    .pwr_data         (pwr_data),
    .fix_hold         (fix_hold),
    .missed           (lane_missed),
    .missed_slot      (lane_missed_slot)
  );

  // lanes, each behind its own clock gate
  wire [2*LANES-1:0] lane_skipped;
  wire [LANES-1:0]   lane_work;

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : lane
      localparam [3:0] CARRIERS = (LANES == 1) ? 4'b0011 : (4'b0101 << g);

      wire lane_clock;
      wire lane_enable = (|(carrier_en & CARRIERS)) | lane_busy[g] | re_sos | lane_work[g];

      mrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clock (lane_clock)
      );

      mrc_lane #(
        .LANE  (g),
        .LANES (LANES)
      ) u_lane (
        .clk              (lane_clock),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .el_valid         (el_valid[g]),
        .el_remote        (el_remote[2 * g +: 2]),
        .el_data          (el_data[32 * g +: 32]),
        .el_first         (el_first[g]),
        .el_tag           (el_tag[8 * g +: 8]),
        .el_commit        (el_commit[g]),
        .re_sos           (re_sos),
        .go               (align_go),
        .go_tag           (align_head),
        .rb_count         (rb_count),
        .weight_shift     (weight_shift),
        .joined           (joined),
        .refi_valid       (refi_valid),
        .refi_carrier     (refi_carrier),
        .refi_data        (refi_data),
        .next_weight      (next_weight[192 * g +: 192]),
        .prefetch_request (prefetch_request[g]),
        .prefetch_slot    (prefetch_slot[g]),
        .prefetch_rb      (prefetch_rb[7 * g +: 7]),
        .prefetch_grant   (prefetch_grant[g]),
        .write_request    (write_request[g]),
        .write_slot       (write_slot[g]),
        .write_rb         (write_rb[7 * g +: 7]),
        .write_mask       (write_mask[4 * g +: 4]),
        .write_data       (write_data[96 * g +: 96]),
        .write_grant      (write_grant[g]),
        .psum_valid       (psum_valid[g]),
        .psum_tag         (psum_tag[8 * g +: 8]),
        .psum_first       (psum_first[g]),
        .psum_commit      (psum_commit[g]),
        .psum_i           (psum_i[31 * g +: 31]),
        .psum_q           (psum_q[31 * g +: 31]),
        .skipped          (lane_skipped[2 * g +: 2]),
        .busy             (lane_work[g]),
        .missed           (lane_missed[g]),
        .missed_slot      (lane_missed_slot[g])
      );
    end
  endgenerate

  // skipped estimates by carrier
  reg [3:0] skipped_carrier;
  integer   l;

  always @(*) begin
    skipped_carrier = 4'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (LANES == 1) begin
        skipped_carrier[0] = lane_skipped[0];
        skipped_carrier[1] = lane_skipped[1];
      end else begin
        skipped_carrier[l] = lane_skipped[2 * l];
        skipped_carrier[l + 2] = lane_skipped[2 * l + 1];
      end
    end
  end

  // status outputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcfg_joined <= 4'd0;
      pcfg_misaligned <= 4'd0;
      pcfg_skipped <= 4'd0;
    end else begin
      pcfg_joined <= joined;
      pcfg_misaligned <= dropped | fix_hold;
      pcfg_skipped <= skipped_carrier;
    end
  end

endmodule
