`timescale 1ns/1ps

module mrc_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_COMPARED = 128;
  localparam real PERIOD = 20.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

`ifdef SCAN_TOP
  mrc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rem_data(640'd0),
    .rem_valid(16'd0),
    .rem_ready(),
    .out_data(),
    .out_valid(),
    .out_ready(1'b1),
    .cfg_data(32'd0),
    .cfg_valid(1'b0),
    .cfg_ready()
  );
`else
  mrc_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2.0) clk = ~clk;

  int length [CHAINS];
  int cycles;
  logic applied [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];

  // one Galois register per chain, seeded apart
  function automatic logic [31:0] step(input logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h80200003 : value >> 1;
  endfunction

  // delays at which scan_out repeats the pattern
  function automatic int repeats(input int chain, input int delay);
    int compared;
    compared = 0;
    for (int k = 1; k + delay < cycles; k++) begin
      if (seen[chain][k + delay] !== applied[chain][k])
        return 0;
      compared++;
    end
    return compared >= MIN_COMPARED;
  endfunction

  initial begin
    int longest;
    int errors;
    int found;
    int delays [$];
    int unknown;
    errors = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("SCAN FAIL no length given for chain %0d", c);
        $finish(0);
      end
      if (length[c] > longest)
        longest = length[c];
      state[c] = 32'h1234567 * (c + 1) + 32'h9e3779b9;
    end
    cycles = longest + 4 * MIN_COMPARED;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops are longer than the bench holds", longest);
      $finish(0);
    end
    $display("shift of %0d cycles at %0.1f ns, chains of %0d to %0d flops", cycles, PERIOD,
             length.min()[0], longest);

    // Edge k samples the bit applied at the falling edge before it. scan_out is read 1 ns ahead
    // of edge k, while the lockup latches pass the last flops' bits, so a chain of n flops shows
    // the bit of edge k ahead of edge k + n.
    for (int k = 1; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = step(state[c]);
        applied[c][k] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #(PERIOD / 2.0 - 1.0);
      for (int c = 0; c < CHAINS; c++)
        seen[c][k] = scan_out[c];
    end

    // one delay per chain, equal to its length
    for (int c = 0; c < CHAINS; c++) begin
      delays = {};
      for (int d = 1; d + MIN_COMPARED < cycles; d++)
        if (repeats(c, d))
          delays.push_back(d);
      unknown = 0;
      for (int k = length[c] + 1; k < cycles; k++)
        if (seen[c][k] === 1'bx || seen[c][k] === 1'bz)
          unknown++;
      if (delays.size() == 1 && delays[0] == length[c]) begin
        $display("chain %0d: pattern at scan_out after %0d cycles, %0d flops", c, delays[0], length[c]);
      end else begin
        errors++;
        if (delays.size() == 0)
          $display("SCAN FAIL chain %0d: pattern never seen at scan_out (%0d flops, %0d unknown bits after them)",
                   c, length[c], unknown);
        else
          $display("SCAN FAIL chain %0d: pattern at scan_out after %p cycles, %0d flops", c, delays, length[c]);
      end
    end

    if (errors == 0)
      $display("SCAN PASS: %0d chains shift their patterns through", CHAINS);
    else
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    $finish(0);
  end

endmodule
