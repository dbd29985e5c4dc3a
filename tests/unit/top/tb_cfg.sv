module tb_cfg (
  output int passed,
  output int failed,
  output bit done
);

  bit clk = 1'b0;
  bit rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [31:0] cfg_data = '0;
  logic cfg_valid = 1'b0;
  wire cfg_ready;
  logic [15:0] joined = 16'h00f3;
  logic [15:0] misaligned = '0;
  logic [15:0] skipped = '0;
  logic commit_issue;
  logic commit_at_once = 1'b1;
  logic start_of_symbol = 1'b0;
  wire commit_eligible;
  wire commit_pending;
  wire [15:0] remote_en;
  wire [3:0] carrier_en;
  wire [6:0] rb_count;
  wire [4:0] weight_shift;
  wire [15:0] out_scale;
  wire [47:0] ref_sel;
  wire [1:0] recip_request;
  wire recip_write;
  wire [7:0] recip_address;
  wire [15:0] recip_write_data;
  logic [1:0] recip_grant;
  logic [15:0] recip_read_data;
  wire response_valid;
  wire [39:0] response_data;
  logic response_taken = 1'b0;
  logic [1:0] lane_busy = '0;

  // the alignment control commits at a start of symbol, or at once
  assign commit_issue = commit_at_once ? commit_pending : (start_of_symbol && commit_eligible);

  mrc_cfg dut (
    .clk(clk),
    .rst_n(rst_n),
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

  // table model with the macro's read timing, lanes busy at random
  logic [15:0] table_model [2][256];
  logic [15:0] read_stage;
  bit read_stage_valid;
  int cycle = 0;
  int last_write_cycle = 0;

  assign recip_grant = recip_request & ~lane_busy;

  always @(posedge clk) begin
    cycle++;
    for (int l = 0; l < 2; l++) begin
      if (recip_grant[l] && recip_write) begin
        table_model[l][recip_address] <= recip_write_data;
      end
    end
    read_stage_valid <= recip_grant[0] && !recip_write;
    read_stage <= table_model[0][recip_address];
    if (read_stage_valid) begin
      recip_read_data <= read_stage;
    end
    // a table is looked up at most every other cycle
    lane_busy <= 2'($urandom_range(3)) & ~lane_busy;
    if (cfg_valid && cfg_ready) begin
      last_write_cycle = cycle;
    end
  end

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) $display("cfg: FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  task automatic send(logic [31:0] word);
    @(negedge clk);
    cfg_data = word;
    cfg_valid = 1'b1;
    while (!cfg_ready) @(negedge clk);
    @(posedge clk);
    #1 cfg_valid = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    send({4'd1, 2'd0, 14'd0, address});
    send(value);
  endtask

  task automatic read_register(logic [11:0] address, logic [1:0] tag, output logic [39:0] response);
    send({4'd2, tag, 14'd0, address});
    @(negedge clk);
    expect_true(!cfg_ready, "cfg_ready low while a response waits");
    while (!response_valid) @(negedge clk);
    repeat ($urandom_range(4)) begin
      @(negedge clk);
      expect_true(!cfg_ready, "cfg_ready low until the response is taken");
    end
    response = response_data;
    response_taken = 1'b1;
    @(negedge clk);
    response_taken = 1'b0;
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] value, logic [3:0] symbol, string what);
    logic [39:0] response;
    logic [1:0] tag;
    tag = 2'($urandom_range(3));
    read_register(address, tag, response);
    expect_true(response == {2'b00, symbol, tag, value}, what);
    if (response != {2'b00, symbol, tag, value}) $display("cfg: read %h gave %h", address, response);
  endtask

  initial begin
    logic [39:0] response;
    int wait_cycles;

    @(negedge clk);
    expect_true(!cfg_ready, "cfg_ready low in reset");
    rst_n = 1'b1;
    @(negedge clk);
    expect_true(cfg_ready, "cfg_ready high after reset");

    // reset values and identity
    check_read(12'h000, 32'h4D524301, 4'd14, "ID");
    check_read(12'h002, 32'h0000_6400, 4'd14, "CARRIER reset value");
    check_read(12'h007, 32'h0000_00f3, 4'd14, "JOINED");
    check_read(12'h0ff, 32'h0, 4'd15, "unmapped read");
    expect_true(carrier_en == 4'h0 && rb_count == 7'd100, "CARRIER reset applied");
    expect_true(ref_sel == {36'd0, 12'o4444}, "REF_REMOTE reset selects remote 0 of partition 0");

    // at once while no remote is joined
    write_register(12'h001, 32'hffff_a5c3);
    @(negedge clk);
    expect_true(remote_en == 16'ha5c3, "REMOTE_EN at once");
    write_register(12'h002, 32'h0000_0c0f);
    repeat (3) @(negedge clk);
    expect_true(carrier_en == 4'hf && rb_count == 7'd12, "CARRIER at once with no remote joined");
    write_register(12'h003, 32'h0f09_0504);
    repeat (3) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      logic [11:0] select;
      logic [3:0] remote [4];
      remote = '{4'd4, 4'd5, 4'd9, 4'd15};
      for (int c = 0; c < 4; c++) begin
        select[3*c +: 3] = {remote[c][3:2] == p[1:0], remote[c][1:0]};
      end
      expect_true(ref_sel[12*p +: 12] == select, "reference select of each partition");
    end
    check_read(12'h003, 32'h0f09_0504, 4'd14, "REF_REMOTE read");
    check_read(12'h001, 32'h0000_a5c3, 4'd14, "REMOTE_EN read");

    // symbol settings wait for a start of symbol at least 8 cycles after the write
    commit_at_once = 1'b0;
    write_register(12'h005, 32'h0000_1234);
    wait_cycles = 0;
    while (out_scale != 16'h1234 && wait_cycles < 40) begin
      @(negedge clk);
      start_of_symbol = 1'b1;
      wait_cycles++;
    end
    start_of_symbol = 1'b0;
    expect_true(out_scale == 16'h1234, "OUT_SCALE committed at a start of symbol");
    expect_true(wait_cycles >= 8, "no commit within 8 cycles of the write");
    $display("cfg: OUT_SCALE applied %0d cycles after its write", wait_cycles);
    write_register(12'h004, 32'h0000_0011);
    repeat (30) @(negedge clk);
    expect_true(weight_shift == 5'd0, "WEIGHT_SHIFT waits for a start of symbol");
    @(negedge clk);
    start_of_symbol = 1'b1;
    @(negedge clk);
    start_of_symbol = 1'b0;
    @(negedge clk);
    expect_true(weight_shift == 5'd17, "WEIGHT_SHIFT applied at the next start of symbol");

    // two writes to one register, the last one applies
    write_register(12'h005, 32'h0000_1111);
    write_register(12'h005, 32'h0000_2222);
    repeat (10) @(negedge clk);
    start_of_symbol = 1'b1;
    @(negedge clk);
    start_of_symbol = 1'b0;
    @(negedge clk);
    expect_true(out_scale == 16'h2222, "last write applies");
    check_read(12'h005, 32'h0000_2222, 4'd14, "OUT_SCALE read");

    // status: sticky, write 1 to clear, event wins
    misaligned = 16'h0101;
    skipped = 16'h2001;
    @(negedge clk);
    misaligned = 16'h0;
    skipped = 16'h0;
    send(32'h7000_0006);
    check_read(12'h006, 32'h0013_0101, 4'd14, "STATUS bits with BAD_PACKET for an opcode");
    write_register(12'h006, 32'h0010_0100);
    check_read(12'h006, 32'h0003_0001, 4'd14, "STATUS cleared by 1");
    write_register(12'h000, 32'h0000_0000);
    write_register(12'h007, 32'h0000_0000);
    check_read(12'h006, 32'h0013_0001, 4'd14, "write of a read-only register is bad");
    write_register(12'h006, 32'h001f_ffff);
    write_register(12'h0ab, 32'h0000_0000);
    check_read(12'h006, 32'h0010_0000, 4'd14, "write of an unmapped address is bad");

    // reciprocal table in both lanes
    for (int a = 0; a < 256; a += 37) begin
      int low_cycles;
      write_register(12'h100 + 12'(a), 32'h0000_0000 | (16'(a) * 16'd257));
      low_cycles = 0;
      @(negedge clk);
      while (!cfg_ready && low_cycles < 10) begin
        low_cycles++;
        @(negedge clk);
      end
      expect_true(low_cycles >= 1 && low_cycles <= 4, "cfg_ready low for 1 to 4 cycles after a RECIP write");
    end
    repeat (5) @(negedge clk);
    for (int a = 0; a < 256; a += 37) begin
      expect_true(table_model[0][a] == 16'(a) * 16'd257 && table_model[1][a] == 16'(a) * 16'd257, "RECIP written into both tables");
      check_read(12'h100 + 12'(a), 32'(16'(a) * 16'd257), 4'd14, "RECIP read");
    end
    done = 1'b1;
  end

endmodule
