module tb_out_merge (
  output int passed,
  output int failed,
  output bit done
);

  bit clk = 1'b0;
  bit rst_n = 1'b0;

  always #5 clk = ~clk;

  logic align_go = 1'b0;
  logic result_slot;
  logic result_keep;
  logic [39:0] result_data;
  logic response_valid = 1'b0;
  logic [39:0] response_data = '0;
  logic out_ready = 1'b1;
  wire response_taken;
  wire room;
  wire out_valid;
  wire [39:0] out_data;

  mrc_out_merge dut (
    .clk(clk),
    .rst_n(rst_n),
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

  // an RE reaches the merge 10 cycles after its align_go
  localparam int DELAY = 10;
  logic [DELAY-1:0] line_slot = '0;
  logic line_keep [DELAY];
  logic [39:0] line_data [DELAY];

  assign result_slot = line_slot[DELAY-1];
  assign result_keep = line_keep[DELAY-1];
  assign result_data = line_data[DELAY-1];

  int cycle = 0;
  int issued = 0;
  int next_expected = 0;
  int responses_sent = 0;
  int responses_seen = 0;
  int kept_pending = 0;
  int in_flight = 0;
  int keep_rate = 80;
  int ready_rate = 100;
  int go_rate = 100;
  int response_rate = 0;
  int response_wait = 0;
  int max_response_wait = 0;
  int immediate = 0;
  int latency_checks = 0;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [39:0] last_data;
  int go_gap = 2;
  bit freed_earlier = 1'b0;
  bit take_now;
  int expected_keep [$];
  int go_cycle [int];

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) $display("out_merge: FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // stable output under backpressure
      if (last_valid && !last_ready) begin
        expect_true(out_valid && out_data == last_data, "out_data held while out_ready is low");
      end

      // order and content
      take_now = out_valid && out_ready;
      if (out_valid && out_ready) begin
        if (out_data[37:34] == 4'd14) begin
          responses_seen++;
          expect_true(out_data[31:0] == responses_seen, "response in order");
        end else begin
          expect_true(expected_keep.size() != 0, "no element without an RE");
          if (expected_keep.size() != 0) begin
            int number;
            number = expected_keep.pop_front();
            expect_true(out_data[31:0] == number, "elements in RE order");
            if (go_cycle.exists(number) && go_cycle[number] + DELAY + 1 == cycle) begin
              immediate++;
            end
          end
        end
      end

      // entries promised never exceed the FIFO
      in_flight = in_flight + align_go - (result_slot ? 1 : 0);
      expect_true(in_flight + dut.count + out_valid + dut.response_reserved <= 16, "entries held and promised within 16");
      expect_true(dut.count <= 15, "FIFO within its depth");

      if (response_valid && !dut.response_reserved && dut.available <= 1) begin
        expect_true(!room, "a waiting response takes the last entry before an RE");
      end
      if (response_valid && !response_taken) begin
        response_wait++;
      end
      if (dut.response_need && !dut.response_claim) begin
        expect_true(!freed_earlier, "a waiting response takes the first entry freed");
        if (take_now || dut.drop) begin
          freed_earlier = 1'b1;
        end
      end else begin
        freed_earlier = 1'b0;
      end
      last_valid = out_valid;
      last_ready = out_ready;
      last_data = out_data;
    end
  end

  // RE source, as the alignment control would issue
  int since_go = 10;
  bit response_was_taken = 1'b0;

  always @(posedge clk) begin
    response_was_taken <= response_taken;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      line_slot <= {line_slot[DELAY-2:0], align_go};
      for (int n = DELAY - 1; n > 0; n--) begin
        line_keep[n] <= line_keep[n-1];
        line_data[n] <= line_data[n-1];
      end
      since_go++;
      if (room && since_go >= go_gap && $urandom_range(99) < go_rate) begin
        bit keep;
        keep = $urandom_range(99) < keep_rate;
        align_go <= 1'b1;
        line_keep[0] <= keep;
        line_data[0] <= {8'h00, 32'(issued)};
        if (keep) begin
          expected_keep.push_back(issued);
        end
        go_cycle[issued] = cycle + 1;
        issued++;
        since_go = 0;
      end else begin
        align_go <= 1'b0;
      end
      out_ready <= $urandom_range(99) < ready_rate;
      if (response_was_taken) begin
        response_valid <= 1'b0;
      end
      if ((!response_valid || response_was_taken) && response_rate != 0 && $urandom_range(99) < response_rate) begin
        responses_sent++;
        response_valid <= 1'b1;
        response_data <= {2'b00, 4'd14, 2'd0, 32'(responses_sent)};
        if (response_wait > max_response_wait) begin
          max_response_wait = response_wait;
        end
        response_wait = 0;
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // open output: every kept RE passes straight to out_data
    repeat (300) @(negedge clk);
    expect_true(immediate > 50, "empty FIFO passes an RE to out_data at its register edge");
    $display("out_merge: %0d REs bypassed the FIFO", immediate);

    // backpressure bursts
    ready_rate = 30;
    repeat (1500) @(negedge clk);

    // read responses with backpressure and full traffic
    response_rate = 20;
    repeat (1500) @(negedge clk);
    ready_rate = 5;
    repeat (1500) @(negedge clk);

    // out_ready low, FIFO full of promised REs, a response waits
    ready_rate = 0;
    response_rate = 0;
    repeat (60) @(negedge clk);
    expect_true(!room, "no room with out_ready low");
    expect_true(dut.count + out_valid == 16 || dut.count + out_valid + dut.response_reserved == 16, "sixteen entries used");
    response_rate = 100;
    repeat (20) @(negedge clk);
    response_rate = 0;
    ready_rate = 100;
    repeat (10) @(negedge clk);
    ready_rate = 50;
    repeat (600) @(negedge clk);
    ready_rate = 100;
    go_rate = 0;
    repeat (100) @(negedge clk);
    expect_true(expected_keep.size() == 0, "every kept RE delivered");
    expect_true(responses_seen == responses_sent, "every response delivered");
    $display("out_merge: %0d REs, %0d responses, longest response wait %0d cycles", issued, responses_sent, max_response_wait);
    done = 1'b1;
  end

endmodule
