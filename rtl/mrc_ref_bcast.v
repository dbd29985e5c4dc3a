module mrc_ref_bcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   refo_valid,
  input  wire [7:0]   refo_carrier,
  input  wire [127:0] refo_data,
  output reg          refi_valid,
  output reg  [1:0]   refi_carrier,
  output reg  [31:0]  refi_data
);

  integer p;

  // one partition at most drives a given RE
  reg [1:0] carrier;
  reg [31:0] data;

  always @* begin
    carrier = 2'd0;
    data = 32'd0;
    for (p = 0; p < 4; p = p + 1) begin
      carrier = carrier | (refo_carrier[2*p +: 2] & {2{refo_valid[p]}});
      data = data | (refo_data[32*p +: 32] & {32{refo_valid[p]}});
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refi_valid <= 1'b0;
    end else begin
      refi_valid <= |refo_valid;
    end
  end

  always @(posedge clk) begin
    refi_carrier <= carrier;
    refi_data <= data;
  end

endmodule
