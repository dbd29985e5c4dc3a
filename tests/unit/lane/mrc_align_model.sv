// bench stand-in for the alignment unit: it presents the elements that tb_part schedules
module mrc_align #(
  parameter LANES = 2
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input  [159:0]            rem_data,
  input  [3:0]              rem_valid,
  output [3:0]              rem_ready,
  input                     align_go,
  input                     align_join,
  input                     align_arm,
  input                     align_commit,
  input                     align_past,
  output                    align_adv,
  output                    align_active,
  output                    align_pend,
  output                    align_ready,
  output                    align_passed,
  output [7:0]              align_head,
  input  [3:0]              remote_en,
  input  [3:0]              carrier_en,
  input  [11:0]             ref_sel,
  output                    refo_valid,
  output [1:0]              refo_carrier,
  output [31:0]             refo_data,
  output [LANES-1:0]        el_valid,
  output [2*LANES-1:0]      el_remote,
  output [32*LANES-1:0]     el_data,
  output [LANES-1:0]        el_first,
  output [8*LANES-1:0]      el_tag,
  output [LANES-1:0]        el_commit,
  output                    re_sos,
  output [LANES-1:0]        lane_busy,
  output [3:0]              joined,
  output [3:0]              dropped
);

  assign rem_ready = 4'd0;
  assign align_adv = 1'b0;
  assign align_active = 1'b0;
  assign align_pend = 1'b0;
  assign align_ready = 1'b0;
  assign align_passed = 1'b0;
  assign align_head = tb_part.head;
  assign refo_valid = 1'b0;
  assign refo_carrier = 2'd0;
  assign refo_data = 32'd0;

  assign el_valid = tb_part.el_valid[LANES-1:0];
  assign el_remote = tb_part.el_remote[2*LANES-1:0];
  assign el_data = tb_part.el_data[32*LANES-1:0];
  assign el_first = tb_part.el_first[LANES-1:0];
  assign el_tag = tb_part.el_tag[8*LANES-1:0];
  assign el_commit = tb_part.el_commit[LANES-1:0];
  assign re_sos = tb_part.re_sos;
  assign lane_busy = tb_part.lane_busy[LANES-1:0];
  assign joined = tb_part.joined;
  assign dropped = tb_part.dropped;

endmodule
