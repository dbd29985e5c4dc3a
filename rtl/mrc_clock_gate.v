module mrc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clock)
  );

endmodule
