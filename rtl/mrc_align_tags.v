module mrc_align_tags (
  input            clk,
  input            rst_n,
  input            clear_all,
  input            clear,
  input      [7:0] clear_slot,
  input            set_x,
  input      [7:0] slot_x,
  input            set_y,
  input      [7:0] slot_y,
  input            write,
  input      [7:0] write_slot,
  input      [7:0] write_tag,
  input      [7:0] credit_slot,
  input      [7:0] head_slot,
  output           known_x,
  output     [4:0] field_x,
  output           known_y,
  output     [4:0] field_y,
  output           known_credit,
  output     [7:0] head_tag
);

  localparam SLOTS = 130;

  reg  [SLOTS-1:0] known;
  wire [7:0]       entry [0:SLOTS-1];

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      reg [7:0] tag;

      always @(posedge clk) begin
        if (write && write_slot == s)
          tag <= write_tag;
      end

      // a read clears the slot even when a late join marks it in the same cycle
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          known[s] <= 1'b0;
        else
          known[s] <= ((known[s] && !clear_all) || (set_x && slot_x == s) || (set_y && slot_y == s)) && !(clear && clear_slot == s);
      end

      assign entry[s] = tag;
    end
  endgenerate

  // read ports
  wire [7:0] tag_at_x = entry[slot_x];
  wire [7:0] tag_at_y = entry[slot_y];

  assign known_x = known[slot_x];
  assign field_x = tag_at_x[6:2];
  assign known_y = known[slot_y];
  assign field_y = tag_at_y[6:2];
  assign known_credit = known[credit_slot];
  assign head_tag = entry[head_slot];

endmodule
