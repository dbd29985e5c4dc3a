module mrc_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire [639:0] rem_data,
  input  wire [15:0]  rem_valid,
  output wire [15:0]  rem_ready,
  output wire [39:0]  out_data,
  output wire         out_valid,
  input  wire         out_ready,
  input  wire [31:0]  cfg_data,
  input  wire         cfg_valid,
  output wire         cfg_ready
);

  // lanes per partition, the partition's own default
  localparam LANES = 1;

  wire rst_sync_n;

  // scan chain segments between the partitions
  wire [7:0] chain_0_1;
  wire [7:0] chain_1_2;
  wire [7:0] chain_2_3;

  // alignment loop
  wire align_go;
  wire align_join;
  wire align_arm;
  wire align_commit;
  wire [3:0] align_adv;
  wire [3:0] align_active;
  wire [3:0] align_pend;
  wire [3:0] align_ready;
  wire [3:0] align_passed;
  wire align_past;
  wire [31:0] align_head;
  wire [7:0] read_tag;
  wire [3:0] read_source;
  wire room;
  wire line_busy;
  wire commit_issue;
  wire commit_at_once;
  wire commit_eligible;
  wire commit_pending;

  // reference broadcast
  wire [3:0] refo_valid;
  wire [7:0] refo_carrier;
  wire [127:0] refo_data;
  wire refi_valid;
  wire [1:0] refi_carrier;
  wire [31:0] refi_data;

  // partial sums and power
  wire [4*LANES-1:0] psum_valid;
  wire [32*LANES-1:0] psum_tag;
  wire [4*LANES-1:0] psum_first;
  wire [4*LANES-1:0] psum_commit;
  wire [124*LANES-1:0] psum_i;
  wire [124*LANES-1:0] psum_q;
  wire [4*LANES-1:0] pwr_valid;
  wire [8*LANES-1:0] pwr_carrier;
  wire [4*LANES-1:0] pwr_wvalid;
  wire [104*LANES-1:0] pwr_data;

  // configuration
  wire [15:0] remote_en;
  wire [3:0] carrier_en;
  wire [6:0] rb_count;
  wire [47:0] ref_sel;
  wire [4:0] weight_shift;
  wire [15:0] out_scale;
  wire [15:0] joined;
  wire [15:0] misaligned;
  // a partition holds its dropped remotes on pcfg_misaligned until it has taken their power back
  wire drop_hold = |misaligned;
  wire [15:0] skipped;
  wire [1:0] recip_request;
  wire recip_write;
  wire [7:0] recip_address;
  wire [15:0] recip_write_data;
  wire [1:0] recip_grant;
  wire [15:0] recip_read_data;

  // output
  wire result_slot;
  wire result_keep;
  wire [39:0] result_data;
  wire response_valid;
  wire [39:0] response_data;
  wire response_taken;
  wire carrier_load;

  mrc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  mrc_part u_part0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(chain_0_1),
    .rem_data(rem_data[159:0]),
    .rem_valid(rem_valid[3:0]),
    .rem_ready(rem_ready[3:0]),
    .align_go(align_go),
    .align_join(align_join),
    .align_arm(align_arm),
    .align_commit(align_commit),
    .align_past(align_past),
    .align_adv(align_adv[0]),
    .align_active(align_active[0]),
    .align_pend(align_pend[0]),
    .align_ready(align_ready[0]),
    .align_passed(align_passed[0]),
    .align_head(align_head[7:0]),
    .refo_valid(refo_valid[0]),
    .refo_carrier(refo_carrier[1:0]),
    .refo_data(refo_data[31:0]),
    .refi_valid(refi_valid),
    .refi_carrier(refi_carrier),
    .refi_data(refi_data),
    .psum_valid(psum_valid[0*LANES +: LANES]),
    .psum_tag(psum_tag[0*8*LANES +: 8*LANES]),
    .psum_first(psum_first[0*LANES +: LANES]),
    .psum_commit(psum_commit[0*LANES +: LANES]),
    .psum_i(psum_i[0*31*LANES +: 31*LANES]),
    .psum_q(psum_q[0*31*LANES +: 31*LANES]),
    .pwr_valid(pwr_valid[0*LANES +: LANES]),
    .pwr_carrier(pwr_carrier[0*2*LANES +: 2*LANES]),
    .pwr_wvalid(pwr_wvalid[0*LANES +: LANES]),
    .pwr_data(pwr_data[0*26*LANES +: 26*LANES]),
    .pcfg_remote_en(remote_en[3:0]),
    .pcfg_carrier_en(carrier_en),
    .pcfg_rb_count(rb_count),
    .pcfg_ref_sel(ref_sel[11:0]),
    .pcfg_weight_shift(weight_shift),
    .pcfg_joined(joined[3:0]),
    .pcfg_misaligned(misaligned[3:0]),
    .pcfg_skipped(skipped[3:0])
  );

  mrc_part u_part1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain_0_1),
    .scan_out(chain_1_2),
    .rem_data(rem_data[319:160]),
    .rem_valid(rem_valid[7:4]),
    .rem_ready(rem_ready[7:4]),
    .align_go(align_go),
    .align_join(align_join),
    .align_arm(align_arm),
    .align_commit(align_commit),
    .align_past(align_past),
    .align_adv(align_adv[1]),
    .align_active(align_active[1]),
    .align_pend(align_pend[1]),
    .align_ready(align_ready[1]),
    .align_passed(align_passed[1]),
    .align_head(align_head[15:8]),
    .refo_valid(refo_valid[1]),
    .refo_carrier(refo_carrier[3:2]),
    .refo_data(refo_data[63:32]),
    .refi_valid(refi_valid),
    .refi_carrier(refi_carrier),
    .refi_data(refi_data),
    .psum_valid(psum_valid[1*LANES +: LANES]),
    .psum_tag(psum_tag[1*8*LANES +: 8*LANES]),
    .psum_first(psum_first[1*LANES +: LANES]),
    .psum_commit(psum_commit[1*LANES +: LANES]),
    .psum_i(psum_i[1*31*LANES +: 31*LANES]),
    .psum_q(psum_q[1*31*LANES +: 31*LANES]),
    .pwr_valid(pwr_valid[1*LANES +: LANES]),
    .pwr_carrier(pwr_carrier[1*2*LANES +: 2*LANES]),
    .pwr_wvalid(pwr_wvalid[1*LANES +: LANES]),
    .pwr_data(pwr_data[1*26*LANES +: 26*LANES]),
    .pcfg_remote_en(remote_en[7:4]),
    .pcfg_carrier_en(carrier_en),
    .pcfg_rb_count(rb_count),
    .pcfg_ref_sel(ref_sel[23:12]),
    .pcfg_weight_shift(weight_shift),
    .pcfg_joined(joined[7:4]),
    .pcfg_misaligned(misaligned[7:4]),
    .pcfg_skipped(skipped[7:4])
  );

  mrc_part u_part2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain_1_2),
    .scan_out(chain_2_3),
    .rem_data(rem_data[479:320]),
    .rem_valid(rem_valid[11:8]),
    .rem_ready(rem_ready[11:8]),
    .align_go(align_go),
    .align_join(align_join),
    .align_arm(align_arm),
    .align_commit(align_commit),
    .align_past(align_past),
    .align_adv(align_adv[2]),
    .align_active(align_active[2]),
    .align_pend(align_pend[2]),
    .align_ready(align_ready[2]),
    .align_passed(align_passed[2]),
    .align_head(align_head[23:16]),
    .refo_valid(refo_valid[2]),
    .refo_carrier(refo_carrier[5:4]),
    .refo_data(refo_data[95:64]),
    .refi_valid(refi_valid),
    .refi_carrier(refi_carrier),
    .refi_data(refi_data),
    .psum_valid(psum_valid[2*LANES +: LANES]),
    .psum_tag(psum_tag[2*8*LANES +: 8*LANES]),
    .psum_first(psum_first[2*LANES +: LANES]),
    .psum_commit(psum_commit[2*LANES +: LANES]),
    .psum_i(psum_i[2*31*LANES +: 31*LANES]),
    .psum_q(psum_q[2*31*LANES +: 31*LANES]),
    .pwr_valid(pwr_valid[2*LANES +: LANES]),
    .pwr_carrier(pwr_carrier[2*2*LANES +: 2*LANES]),
    .pwr_wvalid(pwr_wvalid[2*LANES +: LANES]),
    .pwr_data(pwr_data[2*26*LANES +: 26*LANES]),
    .pcfg_remote_en(remote_en[11:8]),
    .pcfg_carrier_en(carrier_en),
    .pcfg_rb_count(rb_count),
    .pcfg_ref_sel(ref_sel[35:24]),
    .pcfg_weight_shift(weight_shift),
    .pcfg_joined(joined[11:8]),
    .pcfg_misaligned(misaligned[11:8]),
    .pcfg_skipped(skipped[11:8])
  );

  mrc_part u_part3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain_2_3),
    .scan_out(scan_out),
    .rem_data(rem_data[639:480]),
    .rem_valid(rem_valid[15:12]),
    .rem_ready(rem_ready[15:12]),
    .align_go(align_go),
    .align_join(align_join),
    .align_arm(align_arm),
    .align_commit(align_commit),
    .align_past(align_past),
    .align_adv(align_adv[3]),
    .align_active(align_active[3]),
    .align_pend(align_pend[3]),
    .align_ready(align_ready[3]),
    .align_passed(align_passed[3]),
    .align_head(align_head[31:24]),
    .refo_valid(refo_valid[3]),
    .refo_carrier(refo_carrier[7:6]),
    .refo_data(refo_data[127:96]),
    .refi_valid(refi_valid),
    .refi_carrier(refi_carrier),
    .refi_data(refi_data),
    .psum_valid(psum_valid[3*LANES +: LANES]),
    .psum_tag(psum_tag[3*8*LANES +: 8*LANES]),
    .psum_first(psum_first[3*LANES +: LANES]),
    .psum_commit(psum_commit[3*LANES +: LANES]),
    .psum_i(psum_i[3*31*LANES +: 31*LANES]),
    .psum_q(psum_q[3*31*LANES +: 31*LANES]),
    .pwr_valid(pwr_valid[3*LANES +: LANES]),
    .pwr_carrier(pwr_carrier[3*2*LANES +: 2*LANES]),
    .pwr_wvalid(pwr_wvalid[3*LANES +: LANES]),
    .pwr_data(pwr_data[3*26*LANES +: 26*LANES]),
    .pcfg_remote_en(remote_en[15:12]),
    .pcfg_carrier_en(carrier_en),
    .pcfg_rb_count(rb_count),
    .pcfg_ref_sel(ref_sel[47:36]),
    .pcfg_weight_shift(weight_shift),
    .pcfg_joined(joined[15:12]),
    .pcfg_misaligned(misaligned[15:12]),
    .pcfg_skipped(skipped[15:12])
  );

  mrc_align_ctrl #(
    .LANES(LANES)
  ) u_align_ctrl (
    .clk(clk),
    .rst_n(rst_sync_n),
    .align_adv(align_adv),
    .align_active(align_active),
    .align_pend(align_pend),
    .align_ready(align_ready),
    .align_passed(align_passed),
    .align_head(align_head),
    .room(room && !drop_hold),
    .line_busy(line_busy),
    .commit_eligible(commit_eligible),
    .commit_pending(commit_pending),
    .align_go(align_go),
    .align_join(align_join),
    .align_arm(align_arm),
    .align_commit(align_commit),
    .align_past(align_past),
    .read_tag(read_tag),
    .read_carrier(),
    .read_source(read_source),
    .commit_issue(commit_issue),
    .commit_at_once(commit_at_once)
  );

  mrc_ref_bcast u_ref_bcast (
    .clk(clk),
    .rst_n(rst_sync_n),
    .refo_valid(refo_valid),
    .refo_carrier(refo_carrier),
    .refo_data(refo_data),
    .refi_valid(refi_valid),
    .refi_carrier(refi_carrier),
    .refi_data(refi_data)
  );

  // settings applied at once, with no RE read
  assign carrier_load = align_commit & ~align_go;

  mrc_combine #(
    .LANES(LANES)
  ) u_combine (
    .clk(clk),
    .rst_n(rst_sync_n),
    .align_go(align_go),
    .align_active(align_active),
    .align_commit(align_commit),
    .read_tag(read_tag),
    .read_source(read_source),
    .psum_valid(psum_valid),
    .psum_tag(psum_tag),
    .psum_first(psum_first),
    .psum_commit(psum_commit),
    .psum_i(psum_i),
    .psum_q(psum_q),
    .pwr_valid(pwr_valid),
    .pwr_carrier(pwr_carrier),
    .pwr_wvalid(pwr_wvalid),
    .pwr_data(pwr_data),
    .carrier_load(carrier_load),
    .carrier_enable(carrier_en),
    .out_scale(out_scale),
    .recip_request(recip_request),
    .recip_write(recip_write),
    .recip_address(recip_address),
    .recip_write_data(recip_write_data),
    .recip_grant(recip_grant),
    .recip_read_data(recip_read_data),
    .line_busy(line_busy),
    .result_slot(result_slot),
    .result_keep(result_keep),
    .result_data(result_data)
  );

  mrc_out_merge u_out_merge (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .align_go(align_go),
    .result_slot(result_slot),
    .result_keep(result_keep),
    .result_data(result_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_taken(response_taken),
    .room(room),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  mrc_cfg u_cfg (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .joined(joined),
    .misaligned(misaligned),
    .skipped(skipped),
    .commit_issue(commit_issue),
    .commit_at_once(commit_at_once),
    .commit_eligible(commit_eligible),
    .commit_pending(commit_pending),
    .remote_en(remote_en),
    .carrier_en(carrier_en),
    .rb_count(rb_count),
    .weight_shift(weight_shift),
    .out_scale(out_scale),
    .ref_sel(ref_sel),
    .recip_request(recip_request),
    .recip_write(recip_write),
    .recip_address(recip_address),
    .recip_write_data(recip_write_data),
    .recip_grant(recip_grant),
    .recip_read_data(recip_read_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_taken(response_taken)
  );

endmodule
