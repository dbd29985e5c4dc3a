`timescale 1ns/1ps

module mrc_xcheck_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [639:0] rem_data = {640{1'bx}};
  reg [15:0] rem_valid = 16'd0;
  reg out_ready = 1'b1;
  reg [31:0] cfg_data = 32'hx;
  reg cfg_valid = 1'b0;
  wire [15:0] rem_ready;
  wire [39:0] out_data;
  wire out_valid;
  wire cfg_ready;
  wire [7:0] scan_out;

  integer cycle;
  integer errors = 0;

  always #3.2552 clk = ~clk;

  mrc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .rem_data(rem_data),
    .rem_valid(rem_valid),
    .rem_ready(rem_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready)
  );

  // control outputs must be known from the first edge of reset on, data only while valid
  task check_controls;
    begin
      if (^rem_ready === 1'bx) begin
        $display("XCHECK unknown rem_ready %b at cycle %0d", rem_ready, cycle);
        errors = errors + 1;
      end
      if (out_valid === 1'bx || cfg_ready === 1'bx) begin
        $display("XCHECK unknown out_valid %b or cfg_ready %b at cycle %0d", out_valid, cfg_ready, cycle);
        errors = errors + 1;
      end
      if (out_valid === 1'b1 && ^out_data === 1'bx) begin
        $display("XCHECK unknown out_data %h with out_valid at cycle %0d", out_data, cycle);
        errors = errors + 1;
      end
`ifdef XCHECK_DATA
      if (^out_data === 1'bx) begin
        $display("XCHECK unknown out_data %h at cycle %0d", out_data, cycle);
        errors = errors + 1;
      end
`endif
    end
  endtask

  // remotes 0 and 5 enabled, carrier 0 only, the others left disabled from reset
  task write_register(input [11:0] address, input [31:0] value);
    begin
      @(negedge clk);
      cfg_data = {4'd1, 2'd0, 14'd0, address};
      cfg_valid = 1'b1;
      @(posedge clk);
      while (cfg_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      cfg_data = value;
      @(posedge clk);
      while (cfg_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      cfg_valid = 1'b0;
      cfg_data = 32'hx;
    end
  endtask

  initial begin
    cycle = 0;
    repeat (3) @(posedge clk);
    #1;
    check_controls;
    rst_n = 1'b1;
    fork
      begin
        repeat (400) begin
          @(posedge clk);
          #1;
          cycle = cycle + 1;
          check_controls;
        end
      end
      begin
        repeat (6) @(posedge clk);
        write_register(12'h002, 32'h0000_0601);
        write_register(12'h001, 32'h0000_0021);
      end
    join
    if (errors == 0) begin
      $display("XCHECK PASS: rem_ready, out_valid and cfg_ready known for 400 cycles after reset");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
