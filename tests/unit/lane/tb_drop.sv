`timescale 1ns/1ps

module tb_drop;

  parameter LANES = 1;

  localparam RB_COUNT = 6;
  localparam SYMBOL = 2 * 12 * RB_COUNT;
  localparam FIRST_SYMBOL = 12;
  localparam LENGTH = 13 * SYMBOL;
  localparam MISPLACED = 5 * SYMBOL + 58;
  localparam LIMIT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // remote streams: two carriers, reference symbols 3 and 10, the first symbol 0 at element 2 * SYMBOL
  function automatic logic [39:0] element(int r, int n);
    int          symbol;
    int          position;
    logic [31:0] data;
    logic [7:0]  tag;
    symbol = (n / SYMBOL + FIRST_SYMBOL) % 14;
    position = n % SYMBOL;
    tag = {symbol == 3 || symbol == 10, position == 0, symbol[3:0], 1'b0, position[0]};
    data = {16'(n * 37 + r * 1013) ^ 16'h5a5a, 16'(n * 91 - r * 517) ^ 16'h3c3c};
    data[15:0] = $signed(data[15:0]) >>> 3;
    data[31:16] = $signed(data[31:16]) >>> 3;
    if (r == 1 && n == MISPLACED)
      tag[6] = 1'b1;
    return {tag, data};
  endfunction

  // remote 1, the reference remote of carrier 1, starts last and so gates every credit
  int start [4] = '{20, 60, 8, 30};
  int sent [4] = '{0, 0, 0, 0};

  logic [159:0] rem_data;
  logic [3:0]   rem_valid;
  wire  [3:0]   rem_ready;

  always @(*) begin
    for (int r = 0; r < 4; r++) begin
      rem_valid[r] = cycle >= start[r] && sent[r] < LENGTH;
      rem_data[40 * r +: 40] = element(r, sent[r]);
    end
  end

  int accepted_at [4];

  always @(posedge clk) begin
    for (int r = 0; r < 4; r++)
      if (rem_valid[r] && rem_ready[r]) begin
        sent[r] <= sent[r] + 1;
        accepted_at[r] <= cycle;
      end
  end

  // the top's read control and reference broadcast, with the other partitions idle; like the top, the
  // control issues no read while a bit of pcfg_misaligned is high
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
  wire        refi_valid;
  wire [1:0]  refi_carrier;
  wire [31:0] refi_data;
  logic       commit_pending = 1'b1;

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
    .room            (pcfg_misaligned == 4'd0),
    .line_busy       (1'b0),
    .commit_eligible (1'b0),
    .commit_pending  (commit_pending),
    .align_go        (align_go),
    .align_join      (align_join),
    .align_arm       (align_arm),
    .align_commit    (align_commit),
    .align_past      (align_past),
    .read_carrier    (),
    .read_source     (),
    .commit_issue    (),
    .commit_at_once  ()
  );

  mrc_ref_bcast u_bcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .refo_valid   ({3'd0, refo_valid}),
    .refo_carrier ({6'd0, refo_carrier}),
    .refo_data    ({96'd0, refo_data}),
    .refi_valid   (refi_valid),
    .refi_carrier (refi_carrier),
    .refi_data    (refi_data)
  );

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
    .pcfg_carrier_en   (4'h3),
    .pcfg_rb_count     (7'(RB_COUNT)),
    .pcfg_ref_sel      ({6'd0, 3'b101, 3'b100}),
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

  // hardware weight word of remote r, carrier 1, rb b
  function automatic logic [23:0] stored(int r, int b);
    logic [7:0] address;
    address = {1'b1, b[6:0]};
    case (r)
      0: return u_part.u_wstore.remote[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][23:0];
      1: return u_part.u_wstore.remote[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][23:0];
      2: return u_part.u_wstore.remote[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][23:0];
      default: return u_part.u_wstore.remote[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][23:0];
    endcase
  endfunction

  // observations
  int  drop_cycle = -1;
  int  drops = 0;
  int  hold_cycles = 0;
  logic [3:0] held = 4'd0;
  logic [3:0] held_before = 4'd0;
  int  drop_met_read = 0;
  int  reference_after_drop = 0;
  int  skipped_seen [2] = '{0, 0};
  int  joined_at = -1;
  int  accepted_after_drop = -1;

  always @(posedge clk) begin
    #1;
    if (pcfg_misaligned != 4'd0) begin
      if (held_before == 4'd0)
        drops++;
      hold_cycles++;
      held |= pcfg_misaligned;
      if (pcfg_misaligned == 4'b0010 && drop_cycle < 0)
        drop_cycle = cycle;
    end
    held_before = pcfg_misaligned;
    if (u_part.u_align.g_remote[1].u_remote.misplaced && align_go)
      drop_met_read++;
    if (drop_cycle >= 0 && cycle >= drop_cycle + 4 && refo_valid && refo_carrier == 2'd1)
      reference_after_drop++;
    if (drop_cycle >= 0 && accepted_after_drop < 0 && accepted_at[1] > drop_cycle)
      accepted_after_drop = accepted_at[1] - drop_cycle;
    for (int c = 0; c < 2; c++)
      if (pcfg_skipped[c])
        skipped_seen[c]++;
    if (joined_at < 0 && pcfg_joined == 4'hf)
      joined_at = cycle;
    if (cycle == 20)
      commit_pending <= 1'b0;
  end

  logic [23:0] initial_word [4][RB_COUNT];

  initial begin
    // weight words start with known contents
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++) begin
        logic [47:0] word;
        word = {$urandom, $urandom};
        case (r)
          0: u_part.u_wstore.remote[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = word;
          1: u_part.u_wstore.remote[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = word;
          2: u_part.u_wstore.remote[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = word;
          default: u_part.u_wstore.remote[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = word;
        endcase
      end
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < RB_COUNT; b++)
        initial_word[r][b] = stored(r, b);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    while (cycle < LIMIT && !(sent[0] == LENGTH && sent[1] == LENGTH && sent[2] == LENGTH && sent[3] == LENGTH))
      @(posedge clk);
    repeat (200) @(posedge clk);

    check(cycle < LIMIT, $sformatf("streams sent by cycle %0d (%0d %0d %0d %0d of %0d)", LIMIT, sent[0], sent[1], sent[2],
          sent[3], LENGTH));
    check(joined_at >= 0, "all four remotes joined");
    check(drops == 1 && held == 4'b0010 && drop_cycle >= 0, $sformatf("one drop, of remote 1 (%0d holds, of remotes %b)",
          drops, held));
    check(hold_cycles >= ((LANES == 1) ? 27 : 51) && hold_cycles <= ((LANES == 1) ? 48 : 72),
          $sformatf("hold of %0d cycles after the drop", hold_cycles));
    check(drop_met_read == 1, "the drop met the read of the misplaced re, as planned");
    check(reference_after_drop == 0, $sformatf("%0d reference elements of carrier 1 after the drop of its reference remote",
          reference_after_drop));
    check(accepted_after_drop > 0 && accepted_after_drop < 40, $sformatf("remote 1 accepted again %0d cycles after its drop",
          accepted_after_drop));

    // rbs 2 to 5 of carrier 1 in symbol 3, and all six in symbol 10
    check(skipped_seen[0] == 0, $sformatf("carrier 0 skipped %0d times, expected 0", skipped_seen[0]));
    check(skipped_seen[1] == 4 + RB_COUNT, $sformatf("carrier 1 skipped %0d times, expected %0d", skipped_seen[1],
          4 + RB_COUNT));
    for (int r = 0; r < 4; r++)
      for (int b = 2; b < RB_COUNT; b++)
        check(stored(r, b) == initial_word[r][b], $sformatf("weight of remote %0d, carrier 1, rb %0d kept: %h, expected %h", r, b,
              stored(r, b), initial_word[r][b]));
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < 2; b++)
        check(stored(r, b) != initial_word[r][b], $sformatf("weight of remote %0d, carrier 1, rb %0d written", r, b));

    $display("tb_drop LANES=%0d: %0d passed, %0d failed", LANES, passed, failed);
    if (failed != 0)
      $fatal(1, "tb_drop failed");
    $finish;
  end

endmodule
