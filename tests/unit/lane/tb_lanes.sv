`timescale 1ns/1ps

module tb_lanes;

  parameter LANES = 2;

  localparam RB_COUNT = 6;
  localparam SYMBOLS = 11;
  localparam LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Symbols 12 to 1 carry carrier 3 alone, symbols 2 to 4 carriers 0, 1 and 3, and symbols 5 to 8 carriers 0
  // and 1. Symbols 6 and 7 are reference symbols.
  int symbol_number [SYMBOLS] = '{12, 13, 0, 1, 2, 3, 4, 5, 6, 7, 8};
  logic [3:0] symbol_mask [SYMBOLS] = '{4'h8, 4'h8, 4'h8, 4'h8, 4'hb, 4'hb, 4'hb, 4'h3, 4'h3, 4'h3, 4'h3};
  int symbol_start [SYMBOLS + 1];

  function automatic int carriers_of(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic logic [7:0] tag_of(int n);
    int          s;
    int          position;
    int          order;
    logic [1:0]  carrier;
    bit          reference;
    s = 0;
    while (s < SYMBOLS - 1 && n >= symbol_start[s + 1])
      s++;
    position = n - symbol_start[s];
    order = position % carriers_of(symbol_mask[s]);
    carrier = 2'd0;
    for (int c = 0; c < 4; c++)
      if (symbol_mask[s][c]) begin
        if (order == 0)
          carrier = c[1:0];
        order--;
      end
    reference = symbol_number[s] == 6 || symbol_number[s] == 7;
    return {reference, position == 0, 4'(symbol_number[s]), carrier};
  endfunction

  function automatic logic [39:0] element(int r, int n);
    logic [31:0] data;
    data = {16'(n * 37 + r * 1013) ^ 16'h5a5a, 16'(n * 91 - r * 517) ^ 16'h3c3c};
    data[15:0] = $signed(data[15:0]) >>> 3;
    data[31:16] = $signed(data[31:16]) >>> 3;
    return {tag_of(n), data};
  endfunction

  // remote streams, a few elements apart
  int start [4] = '{0, 4, 8, 2};
  int sent [4] = '{0, 0, 0, 0};
  int length;

  logic [159:0] rem_data;
  logic [3:0]   rem_valid;
  wire  [3:0]   rem_ready;

  always @(*) begin
    for (int r = 0; r < 4; r++) begin
      rem_valid[r] = rst_n && cycle >= start[r] && sent[r] < length;
      rem_data[40 * r +: 40] = element(r, sent[r]);
    end
  end

  always @(posedge clk) begin
    for (int r = 0; r < 4; r++)
      if (rem_valid[r] && rem_ready[r])
        sent[r] <= sent[r] + 1;
  end

  // the top's read control and reference broadcast, with the other partitions idle
  wire        align_go;
  wire        align_join;
  wire        align_arm;
  wire        align_commit;
  wire        align_adv;
  wire        align_active;
  wire        align_pend;
  wire        align_ready;
  wire        align_passed;
  wire        align_past;
  wire [7:0]  align_head;
  wire        refo_valid;
  wire [1:0]  refo_carrier;
  wire [31:0] refo_data;
  wire        broadcast_valid;
  wire [1:0]  refi_carrier;
  wire [31:0] refi_data;
  wire [1:0]  read_carrier;
  wire        commit_issue;
  logic       commit_pending = 1'b1;

  // symbol settings: CARRIER as the top's configuration loads it, with the commit of each change
  logic [3:0] carrier_en = 4'h8;
  int         commit_count = 0;
  int         commit_symbol [2] = '{2, 5};
  logic [3:0] commit_mask [2] = '{4'hb, 4'h3};

  wire commit_eligible = commit_count < 2 && align_head[6] && align_head[5:2] == 4'(commit_symbol[commit_count]);

  always @(posedge clk)
    if (commit_issue && commit_eligible) begin
      carrier_en <= commit_mask[commit_count];
      commit_count <= commit_count + 1;
    end

  mrc_align_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .align_adv       ({3'd0, align_adv}),
    .align_active    ({3'd0, align_active}),
    .align_pend      ({3'd0, align_pend}),
    .align_ready     ({3'b111, align_ready}),
    .align_passed    ({3'b000, align_passed}),
    .align_head      ({24'd0, align_head}),
    .room            (1'b1),
    .line_busy       (1'b0),
    .commit_eligible (commit_eligible),
    .commit_pending  (commit_pending),
    .align_go        (align_go),
    .align_join      (align_join),
    .align_arm       (align_arm),
    .align_commit    (align_commit),
    .align_past      (align_past),
    .read_carrier    (read_carrier),
    .read_source     (),
    .commit_issue    (commit_issue),
    .commit_at_once  ()
  );

  mrc_ref_bcast u_bcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .refo_valid   ({3'd0, refo_valid}),
    .refo_carrier ({6'd0, refo_carrier}),
    .refo_data    ({96'd0, refo_data}),
    .refi_valid   (broadcast_valid),
    .refi_carrier (refi_carrier),
    .refi_data    (refi_data)
  );

  // The reference of carrier 0 is withheld up to RE 4 of RB 2 of symbol 6, and that of carrier 1 over the
  // whole of symbol 6, so RBs 0 to 2 of carrier 0 and every RB of carrier 1 are skipped there.
  int  references [4] = '{0, 0, 0, 0};
  wire withheld = (refi_carrier == 2'd0 && references[0] < 2 * 12 + 5) || (refi_carrier == 2'd1 && references[1] < 12 * RB_COUNT);
  wire refi_valid = broadcast_valid && !withheld;

  always @(posedge clk)
    if (broadcast_valid)
      references[refi_carrier] <= references[refi_carrier] + 1;

  wire [LANES-1:0]    psum_valid;
  wire [8*LANES-1:0]  psum_tag;
  wire [LANES-1:0]    psum_first;
  wire [LANES-1:0]    psum_commit;
  wire [31*LANES-1:0] psum_i;
  wire [31*LANES-1:0] psum_q;
  wire [LANES-1:0]    pwr_valid;
  wire [2*LANES-1:0]  pwr_carrier;
  wire [LANES-1:0]    pwr_wvalid;
  wire [26*LANES-1:0] pwr_data;
  wire [3:0]          pcfg_joined;
  wire [3:0]          pcfg_misaligned;
  wire [3:0]          pcfg_skipped;
  wire [7:0]          scan_out;

  mrc_part #(
    .LANES (LANES)
  ) u_part (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .rem_data          (rem_data),
    .rem_valid         (rem_valid),
    .rem_ready         (rem_ready),
    .align_go          (align_go),
    .align_join        (align_join),
    .align_arm         (align_arm),
    .align_commit      (align_commit),
    .align_past        (align_past),
    .align_adv         (align_adv),
    .align_active      (align_active),
    .align_pend        (align_pend),
    .align_ready       (align_ready),
    .align_passed      (align_passed),
    .align_head        (align_head),
    .refo_valid        (refo_valid),
    .refo_carrier      (refo_carrier),
    .refo_data         (refo_data),
    .refi_valid        (refi_valid),
    .refi_carrier      (refi_carrier),
    .refi_data         (refi_data),
    .psum_valid        (psum_valid),
    .psum_tag          (psum_tag),
    .psum_first        (psum_first),
    .psum_commit       (psum_commit),
    .psum_i            (psum_i),
    .psum_q            (psum_q),
    .pwr_valid         (pwr_valid),
    .pwr_carrier       (pwr_carrier),
    .pwr_wvalid        (pwr_wvalid),
    .pwr_data          (pwr_data),
    .pcfg_remote_en    (4'hf),
    .pcfg_carrier_en   (carrier_en),
    .pcfg_rb_count     (7'(RB_COUNT)),
    .pcfg_ref_sel      ({3'b100, 3'b100, 3'b101, 3'b100}),
    .pcfg_weight_shift (5'd18),
    .pcfg_joined       (pcfg_joined),
    .pcfg_misaligned   (pcfg_misaligned),
    .pcfg_skipped      (pcfg_skipped)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // every read re, in stream order from the join, at the partition, the read control and the lanes
  int         next_read = -1;
  int         last_go = 0;
  int         commit_read [2] = '{-1, -1};
  int         after_commit [2] = '{-1, -1};
  int         wrong_head = 0;
  int         wrong_carrier = 0;
  int         wrong_psum = 0;
  int         reads = 0;
  int         skips [4] = '{0, 0, 0, 0};
  int         writes [4] = '{0, 0, 0, 0};
  int         misaligned = 0;
  logic [7:0] lane_queue [2][$];

  always @(posedge clk) begin
    #1;
    if (align_go) begin
      logic [7:0] expected;
      if (next_read < 0 && align_join)
        next_read = symbol_start[2];
      expected = tag_of(next_read);
      if (align_head !== expected || read_carrier !== expected[1:0]) begin
        if (align_head !== expected)
          wrong_head++;
        if (read_carrier !== expected[1:0])
          wrong_carrier++;
        if (wrong_head + wrong_carrier <= 4)
          $display("  re %0d read in cycle %0d: align_head %h, read_carrier %0d, expected tag %h", next_read, cycle,
                   align_head, read_carrier, expected);
      end
      for (int k = 0; k < 2; k++)
        if (next_read == commit_read[k] + 1 && commit_read[k] >= 0)
          after_commit[k] = cycle - last_go;
      if (align_commit)
        for (int k = 0; k < 2; k++)
          if (next_read == symbol_start[commit_symbol[k] + 2])
            commit_read[k] = next_read;
      lane_queue[LANES == 2 ? expected[0] : 0].push_back(expected);
      last_go = cycle;
      next_read++;
      reads++;
    end
    for (int l = 0; l < LANES; l++) begin
      if (psum_valid[l]) begin
        logic [7:0] expected;
        expected = lane_queue[l].size() != 0 ? lane_queue[l].pop_front() : 8'hxx;
        if (psum_tag[8 * l +: 8] !== expected) begin
          wrong_psum++;
          if (wrong_psum <= 4)
            $display("  psum_tag of lane %0d in cycle %0d: %h, expected %h", l, cycle, psum_tag[8 * l +: 8], expected);
        end
      end
      if (u_part.write_grant[l])
        writes[l + 2 * u_part.write_slot[l]]++;
    end
    for (int c = 0; c < 4; c++)
      if (pcfg_skipped[c])
        skips[c]++;
    if (pcfg_misaligned != 4'd0)
      misaligned++;
    if (cycle == 20)
      commit_pending <= 1'b0;
  end

  initial begin
    symbol_start[0] = 0;
    for (int s = 0; s < SYMBOLS; s++)
      symbol_start[s + 1] = symbol_start[s] + 12 * RB_COUNT * carriers_of(symbol_mask[s]);
    length = symbol_start[SYMBOLS];

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    while (cycle < LIMIT && !(next_read >= symbol_start[SYMBOLS - 1] && cycle - last_go > 40))
      @(posedge clk);

    check(cycle < LIMIT, $sformatf("res read up to symbol 8 by cycle %0d (%0d read)", LIMIT, reads));
    check(pcfg_joined == 4'hf && misaligned == 0, $sformatf("four remotes joined, never dropped (%0d cycles misaligned)",
          misaligned));
    check(commit_count == 2 && commit_read[0] >= 0 && commit_read[1] >= 0, "both changes committed at their start of symbol");
    check(after_commit[0] == 2 && after_commit[1] == 2, $sformatf("re after each commit read %0d and %0d cycles after it, as planned",
          after_commit[0], after_commit[1]));

    // the carrier order
    check(wrong_head == 0, $sformatf("%0d res read with a wrong align_head", wrong_head));
    check(wrong_carrier == 0, $sformatf("%0d res read with a wrong read_carrier", wrong_carrier));
    check(wrong_psum == 0, $sformatf("%0d psums with a wrong tag", wrong_psum));
    for (int l = 0; l < LANES; l++)
      check(lane_queue[l].size() == 0, $sformatf("%0d res of lane %0d without a psum", lane_queue[l].size(), l));

    // the estimates of symbols 6 and 7
    check(skips[0] == 3 && writes[0] == 2 * RB_COUNT - 3, $sformatf("carrier 0: %0d rbs skipped and %0d written, expected 3 and %0d",
          skips[0], writes[0], 2 * RB_COUNT - 3));
    check(skips[1] == RB_COUNT && writes[1] == RB_COUNT, $sformatf("carrier 1: %0d rbs skipped and %0d written, expected %0d and %0d",
          skips[1], writes[1], RB_COUNT, RB_COUNT));
    check(skips[2] + skips[3] + writes[2] + writes[3] == 0, "no estimate of carriers 2 and 3");

    $display("tb_lanes LANES=%0d: %0d passed, %0d failed", LANES, passed, failed);
    if (failed != 0)
      $fatal(1, "tb_lanes failed");
    $finish;
  end

endmodule
