`timescale 1ns/1ps

module tb_takeback;

  parameter LANES = 1;

  localparam SLOTS = 2 * LANES;

  // pcfg_misaligned of one remote, from cycle 3 of a disable or the cycle after a drop
  localparam HOLD_LEAST = (LANES == 2) ? 51 : 27;
  localparam HOLD_MOST = (LANES == 2) ? 72 : 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0]           joined = 4'hf;
  logic [3:0]           remote_en = 4'hf;
  logic [3:0]           dropped = 4'h0;
  logic                 reading = 1'b0;
  logic [LANES-1:0]     prefetch_request = '0;
  logic [LANES-1:0]     prefetch_slot = '0;
  logic [7*LANES-1:0]   prefetch_rb = '0;
  wire  [LANES-1:0]     prefetch_grant;
  logic [LANES-1:0]     write_request = '0;
  logic [LANES-1:0]     write_slot = '0;
  logic [7*LANES-1:0]   write_rb = '0;
  logic [4*LANES-1:0]   write_mask = '1;
  logic [96*LANES-1:0]  write_data = '0;
  wire  [LANES-1:0]     write_grant;
  wire  [192*LANES-1:0] next_weight;
  wire  [LANES-1:0]     pwr_valid;
  wire  [2*LANES-1:0]   pwr_carrier;
  wire  [LANES-1:0]     pwr_wvalid;
  wire  [26*LANES-1:0]  pwr_data;
  wire  [3:0]           fix_hold;

  mrc_wstore #(
    .LANES (LANES)
  ) u_wstore (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .joined           (joined),
    .remote_en        (remote_en),
    .dropped          (dropped),
    .reading          (reading),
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
    .fix_hold         (fix_hold)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // pcfg_misaligned as the partition registers it
  logic [3:0] misaligned = 4'h0;

  always @(posedge clk)
    misaligned <= dropped | fix_hold;

  // power packets of the trial: a prefetch sends one, a take-back pass a train of five, all with the same
  // pwr_wvalid
  int prefetch_packet;
  int takeback_first;
  int takeback_packets;
  int takeback_weighted;
  int grant_at;
  int hold_first;
  int hold_last;
  int train_first;
  int train_length;
  int train_weighted;

  // sampled in the middle of each cycle, after the stimulus of that cycle
  always @(negedge clk) begin
    #1;
    if (prefetch_request[0] && prefetch_grant[0] && grant_at < 0)
      grant_at = cycle;
    if (pwr_valid != 0) begin
      if (train_length == 0)
        train_first = cycle;
      train_length++;
      for (int l = 0; l < LANES; l++)
        if (pwr_valid[l] && pwr_wvalid[l])
          train_weighted++;
    end else if (train_length != 0) begin
      if (train_length == 1) begin
        if (prefetch_packet < 0)
          prefetch_packet = train_first;
      end else begin
        if (takeback_first < 0)
          takeback_first = train_first;
        takeback_packets += train_length;
        takeback_weighted += train_weighted;
      end
      train_length = 0;
      train_weighted = 0;
    end
    if (misaligned[1]) begin
      if (hold_first < 0)
        hold_first = cycle;
      hold_last = cycle;
    end
  end

  // called between edges; returns in the middle of cycle t
  task automatic at_cycle(int t);
    while (cycle < t)
      @(negedge clk);
  endtask

  task automatic request_write(int lane, int slot, int rb);
    @(negedge clk);
    write_request[lane] = 1'b1;
    write_slot[lane] = slot[0];
    write_rb[7 * lane +: 7] = rb[6:0];
    for (int k = 0; k < 3; k++)
      write_data[96 * lane + 32 * k +: 32] = $urandom;
    do @(posedge clk); while (!write_grant[lane]);
    @(negedge clk);
    write_request[lane] = 1'b0;
  endtask

  task automatic request_prefetch(int lane, int slot, int rb);
    @(negedge clk);
    prefetch_request[lane] = 1'b1;
    prefetch_slot[lane] = slot[0];
    prefetch_rb[7 * lane +: 7] = rb[6:0];
    do @(posedge clk); while (!prefetch_grant[lane]);
    @(negedge clk);
    prefetch_request[lane] = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  int least;
  int most;

  // Remote 1 leaves with valid weights in every slot and the lanes idle. A read goes (align_go, then the
  // lane busy for six cycles) in cycle 'go' relative to the first cycle of the hold, go = 0 being the latest
  // that the top allows, and its re opens an rb, so its lane asks for the prefetch four cycles later. With
  // 'alone', the remotes that stay have no valid weight, so the take-back's packets carry no pwr_wvalid.
  task automatic trial(bit drop, int go, bit alone = 1'b0);
    int p;
    string what;
    what = go > 0 ? $sformatf("%0s with no read", drop ? "drop" : "disable") :
           $sformatf("%0s with the read %0d cycles before the hold", drop ? "drop" : "disable", -go);
    if (alone)
      what = {what, ", the only remote with valid weights"};

    rst_n = 1'b0;
    remote_en = 4'hf;
    joined = 4'hf;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    write_mask = alone ? {LANES{4'b0010}} : '1;
    for (int s = 0; s < SLOTS; s++)
      request_write(s % LANES, s / LANES, 0);
    for (int s = 0; s < SLOTS; s++)
      request_prefetch(s % LANES, s / LANES, 0);
    repeat (40) @(negedge clk);

    prefetch_packet = -1;
    takeback_first = -1;
    takeback_packets = 0;
    takeback_weighted = 0;
    train_length = 0;
    train_weighted = 0;
    grant_at = -1;
    hold_first = -1;
    hold_last = -1;
    p = cycle + 30;

    fork
      begin
        at_cycle(p - 1);
        if (drop)
          dropped = 4'b0010;
        else
          remote_en = 4'b1101;
        @(negedge clk);
        dropped = 4'b0000;
        joined = 4'b1101;
      end
      if (go <= 0) begin
        at_cycle(p + go);
        reading = 1'b1;
        repeat (6) @(negedge clk);
        reading = 1'b0;
      end
      if (go <= 0) begin
        at_cycle(p + go + 4);
        prefetch_request[0] = 1'b1;
        prefetch_slot[0] = 1'b0;
        prefetch_rb[6:0] = 7'd1;
        do @(posedge clk); while (!prefetch_grant[0]);
        @(negedge clk);
        prefetch_request[0] = 1'b0;
      end
    join
    at_cycle(p + 200);

    check(hold_first == p, $sformatf("%0s: hold from cycle %0d, expected %0d", what, hold_first - p, 0));
    check(takeback_packets == 5 * SLOTS, $sformatf("%0s: %0d take-back packets", what, takeback_packets));
    check(takeback_weighted == (alone ? 0 : takeback_packets),
          $sformatf("%0s: %0d of %0d take-back packets with pwr_wvalid", what, takeback_weighted, takeback_packets));
    if (go <= 0) begin
      check(grant_at == p + go + 4, $sformatf("%0s: prefetch granted %0d cycles after its request", what,
            grant_at - (p + go + 4)));
      check(prefetch_packet >= 0 && takeback_first > prefetch_packet,
            $sformatf("%0s: take-back at cycle %0d, prefetch's power at %0d", what, takeback_first - p,
                      prefetch_packet - p));
    end
    check(hold_last - hold_first + 1 >= HOLD_LEAST && hold_last - hold_first + 1 <= HOLD_MOST,
          $sformatf("%0s: hold of %0d cycles, outside %0d to %0d", what, hold_last - hold_first + 1, HOLD_LEAST,
                    HOLD_MOST));
    if (hold_last - hold_first + 1 < least)
      least = hold_last - hold_first + 1;
    if (hold_last - hold_first + 1 > most)
      most = hold_last - hold_first + 1;
  endtask

  initial begin
    least = 1000;
    most = 0;
    for (int d = 0; d < 2; d++) begin
      trial(d[0], 1);
      trial(d[0], 1, 1'b1);
      for (int go = 0; go >= -24; go--)
        trial(d[0], go);
    end
    $display("hold of one remote with LANES=%0d: pcfg_misaligned high for %0d to %0d cycles", LANES, least, most);
    $display("tb_takeback LANES=%0d: %0d passed, %0d failed", LANES, passed, failed);
    if (failed != 0)
      $fatal(1, "tb_takeback failed");
    $finish;
  end

endmodule
