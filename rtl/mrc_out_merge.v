module mrc_out_merge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        align_go,
  input  wire        result_slot,
  input  wire        result_keep,
  input  wire [39:0] result_data,
  input  wire        response_valid,
  input  wire [39:0] response_data,
  output wire        response_taken,
  output wire        room,
  output reg         out_valid,
  output reg  [39:0] out_data,
  input  wire        out_ready
);

  // out_data counts as one of the 16 entries
  localparam DEPTH = 15;

  reg [39:0] entry [0:DEPTH-1];
  reg [3:0] head;
  reg [3:0] tail;
  reg [3:0] count;
  reg [4:0] free;
  reg response_reserved;

  // entries not yet promised, a waiting response goes first
  wire [4:0] available = free - {4'd0, align_go};
  wire response_need = response_valid && !response_reserved;
  wire response_claim = response_need && (available != 5'd0);

  assign room = available > {4'd0, response_need};

  // a reserved response enters in a cycle without a result
  wire response_write = response_reserved && !result_slot;
  wire write = (result_slot && result_keep) || response_write;
  wire [39:0] write_data = result_slot ? result_data : response_data;
  wire drop = result_slot && !result_keep;
  wire take = out_valid && out_ready;

  assign response_taken = response_write;

  wire load = !out_valid || out_ready;
  wire fifo_read = load && (count != 4'd0);
  wire bypass = load && (count == 4'd0) && write;
  wire fifo_write = write && !bypass;
  wire [3:0] head_next = (head == DEPTH - 1) ? 4'd0 : head + 4'd1;
  wire [3:0] tail_next = (tail == DEPTH - 1) ? 4'd0 : tail + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 5'd16;
      response_reserved <= 1'b0;
      head <= 4'd0;
      tail <= 4'd0;
      count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      free <= available - {4'd0, response_claim} + {4'd0, drop} + {4'd0, take};
      response_reserved <= (response_reserved || response_claim) && !response_write;
      if (fifo_read) begin
        head <= head_next;
      end
      if (fifo_write) begin
        tail <= tail_next;
      end
      count <= count + {3'd0, fifo_write} - {3'd0, fifo_read};
      if (load) begin
        out_valid <= fifo_read || bypass;
      end
    end
  end

  // each entry is clocked only when it is written
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire entry_clock;

      mrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_write && tail == e),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry[e] <= write_data;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (fifo_read) begin
      out_data <= entry[head];
    end else if (bypass) begin
      out_data <= write_data;
    end
  end

endmodule
