module tb_align_ctrl (
  output int passed,
  output int failed,
  output bit done
);

  bit clk = 1'b0;
  bit rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0] align_adv = '0;
  logic [3:0] align_active = '0;
  logic [3:0] align_pend = '0;
  logic [3:0] align_ready = '0;
  logic [31:0] align_head;
  logic room = 1'b1;
  logic line_busy;
  logic [5:0] line_model = '0;
  logic commit_eligible = 1'b0;
  logic commit_pending = 1'b0;
  wire align_go;
  wire align_join;
  wire align_arm;
  wire align_commit;
  wire [1:0] read_carrier;
  wire [3:0] read_source;
  wire commit_issue;
  wire commit_at_once;

  mrc_align_ctrl #(.LANES(1)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .align_adv(align_adv),
    .align_active(align_active),
    .align_pend(align_pend),
    .align_ready(align_ready),
    .align_passed(4'd0),
    .align_head(align_head),
    .room(room),
    .line_busy(line_busy),
    .commit_eligible(commit_eligible),
    .commit_pending(commit_pending),
    .align_go(align_go),
    .align_join(align_join),
    .align_arm(align_arm),
    .align_commit(align_commit),
    .align_past(),
    .read_carrier(read_carrier),
    .read_source(read_source),
    .commit_issue(commit_issue),
    .commit_at_once(commit_at_once)
  );

  // RE sequence: carriers 0 and 1 of the one lane, one RB, 14 symbols per subframe
  localparam int PER_SYMBOL = 24;
  localparam int LENGTH = 14 * PER_SYMBOL * 4;
  logic [7:0] tags [0:LENGTH-1];

  initial begin
    for (int n = 0; n < LENGTH; n++) begin
      int symbol;
      int index;
      symbol = (n / PER_SYMBOL) % 14;
      index = n % PER_SYMBOL;
      tags[n] = {1'b0, index == 0, symbol[3:0], 2'(index % 2)};
    end
  end

  int rd = 0;
  int held [4];
  int sent [4];
  int last_go = -100;
  int last_lane_go [1] = '{-100};
  int cycle = 0;
  bit room_before = 1'b1;
  int fill_rate = 100;
  bit partition_ready [4];
  int joins = 0;
  int commits = 0;
  int gos = 0;
  int symbol7_arm_seen = 0;
  int stalled_join = 0;
  int held_commits = 0;

  // REs between align_go and the combine's switch of gain, as the combine counts them
  assign line_busy = |line_model;

  always @(posedge clk) begin
    line_model <= {line_model[4:0], align_go};
  end

  assign align_head = {4{tags[rd]}};

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) $display("align_ctrl: FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // checks at each edge, then the partition model moves
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (align_go) begin
        int lane;
        gos++;
        lane = 0;
        expect_true(read_carrier == tags[rd][1:0], "read_carrier is the head carrier");
        expect_true(cycle - last_go >= 2, "two cycles between align_go");
        expect_true(cycle - last_lane_go[lane] >= 4, "four cycles between align_go of one lane");
        expect_true(room_before, "align_go only with output room");
        for (int p = 0; p < 4; p++) begin
          if (align_active[p]) begin
            expect_true(rd < sent[p], "align_go only with credit");
          end
        end
        if (align_join) begin
          joins++;
          expect_true(tags[rd][6] && tags[rd][5:2] == 0, "join at a start of symbol 0");
          for (int p = 0; p < 4; p++) begin
            if (align_pend[p]) begin
              expect_true(align_ready[p], "join waits for align_ready");
            end
          end
          expect_true(read_source == (align_active | align_pend), "joining partitions are sources");
        end else begin
          expect_true(read_source == align_active, "read source is the joined partitions");
        end
        if (align_commit) begin
          commits++;
          expect_true(tags[rd][6] == 1'b1, "commit with a start of symbol");
        end
        last_go = cycle;
        last_lane_go[lane] = cycle;
        rd <= rd + 1;
      end else if (align_commit) begin
        expect_true(align_active == 0, "commit without align_go only with no remote joined");
      end
      if (!align_active && (align_go || line_busy)) begin
        expect_true(!commit_issue, "no commit at once while an RE is in flight");
        if (commit_pending) held_commits++;
      end
      if (commit_issue && commit_at_once) begin
        commit_pending <= 1'b0;
      end
      room_before = room;
      for (int p = 0; p < 4; p++) begin
        if (align_adv[p]) begin
          sent[p]++;
        end
      end
    end
  end

  // partition model: elements arrive, one credit per cycle
  always @(negedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (held[p] < rd + 130 && $urandom_range(99) < fill_rate) begin
          held[p]++;
        end
        align_adv[p] <= align_active[p] && (sent[p] < held[p]);
      end
    end
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      held[p] = 0;
      sent[p] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // first join with nobody joined: arm at once, wait for align_ready
    @(negedge clk);
    align_pend = 4'b0011;
    repeat (3) @(negedge clk);
    expect_true(align_arm, "arm at once with no remote joined");
    expect_true(!align_go, "no align_go before align_ready");
    repeat (5) @(negedge clk);
    align_ready = 4'b0001;
    repeat (5) @(negedge clk);
    expect_true(gos == 0, "join waits for every pending partition");
    align_ready = 4'b0011;
    wait (align_go);
    commit_pending = 1'b1;
    @(posedge clk);
    @(negedge clk);
    expect_true(joins == 1, "first read is a join");
    align_active = 4'b0011;
    align_pend = 4'b0000;
    align_ready = 4'b0000;
    for (int p = 0; p < 2; p++) begin
      sent[p] = 1;
      held[p] = 1;
    end
    @(negedge clk);
    expect_true(!align_arm, "arm cleared at the join");
    expect_true(held_commits > 0 && commit_pending, "a setting written at the join waits for the joined state");
    commit_pending = 1'b0;

    // steady traffic, random fill and room
    repeat (600) begin
      @(negedge clk);
      room = $urandom_range(9) != 0;
    end
    room = 1'b1;

    // remote of partition 2 enabled: armed at symbol 7, joins at symbol 0
    align_pend = 4'b0100;
    wait (align_arm);
    @(negedge clk);
    symbol7_arm_seen = (align_go && tags[rd][6] && tags[rd][5:2] == 7) ? 1 : 0;
    expect_true(symbol7_arm_seen == 1, "arm follows the read of symbol 7");
    held[2] = rd + 40;
    sent[2] = 0;
    begin
      int joins_before;
      joins_before = joins;
      wait (tags[rd][6] && tags[rd][5:2] == 0);
      repeat (40) @(negedge clk);
      expect_true(tags[rd][6] && tags[rd][5:2] == 0, "reads stop at the join point");
      expect_true(joins == joins_before, "no join before align_ready");
      align_ready = 4'b0100;
      wait (align_go && align_join);
      @(posedge clk);
      @(negedge clk);
      expect_true(read_source == 4'b0111, "late joiner is a source of the join RE");
      align_active = 4'b0111;
      align_pend = 4'b0000;
      align_ready = 4'b0000;
      sent[2] = rd;
      held[2] = rd + 40;
    end

    // symbol settings commit only with a start of symbol
    commit_eligible = 1'b1;
    commit_pending = 1'b1;
    wait (align_commit);
    @(negedge clk);
    commit_eligible = 1'b0;
    commit_pending = 1'b0;

    // full rate
    fill_rate = 100;
    begin
      int start_gos;
      start_gos = gos;
      repeat (400) @(negedge clk);
      expect_true(gos - start_gos >= 98, "full rate reaches one RE per four cycles");
      $display("align_ctrl: %0d REs in 400 cycles at full rate", gos - start_gos);
    end

    // slow remotes
    fill_rate = 30;
    repeat (400) @(negedge clk);
    expect_true(commits == 1, "one commit");
    done = 1'b1;
  end

endmodule
