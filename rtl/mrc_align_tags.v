module mrc_align_tags (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            clear,
  input      [7:0] head,
  input            go,
  input      [3:0] carrier_en,
  input            define,
  input      [7:0] define_index,
  input      [6:0] define_record,
  input            insert,
  input      [7:0] insert_index,
  input      [6:0] insert_record,
  input      [7:0] index_x,
  input      [7:0] index_y,
  output           full,
  output           spare,
  output           match_x,
  output     [3:0] symbol_x,
  output           match_y,
  output     [3:0] symbol_y,
  output     [7:0] head_tag,
  output     [7:0] following_tag
);

  // a record is {ref, symbol, carrier} of the element with sos at its index
  localparam ENTRIES = 4;

  function [1:0] lowest;
    input [3:0] enable;
    lowest = enable[0] ? 2'd0 : enable[1] ? 2'd1 : enable[2] ? 2'd2 : enable[3] ? 2'd3 : 2'd0;
  endfunction

  function [1:0] successor;
    input [1:0] carrier;
    input [3:0] enable;
    reg   [7:0] rotated;
    begin
      rotated = {enable, enable} >> (carrier + 3'd1);
      successor = rotated[0] ? carrier + 2'd1 : rotated[1] ? carrier + 2'd2 : rotated[2] ? carrier + 2'd3 : carrier;
    end
  endfunction

  reg [7:0] entry_index [0:ENTRIES-1];
  reg [6:0] entry_record [0:ENTRIES-1];
  reg [1:0] first;
  reg [2:0] count;
  reg       passed;
  reg [1:0] last_carrier;

  assign full = count[2];
  assign spare = count <= 3'd2;

  // entries that later elements can meet; the oldest drops out once its re is read
  reg [ENTRIES-1:0] live;
  integer e;

  always @(*) begin
    for (e = 0; e < ENTRIES; e = e + 1)
      live[e] = !clear && ((e - first) & 2'd3) < count && !(e == first && passed);
  end

  // lookups
  reg [ENTRIES-1:0] hit_x;
  reg [ENTRIES-1:0] hit_y;
  reg [3:0]         found_x;
  reg [3:0]         found_y;

  always @(*) begin
    found_x = 4'd0;
    found_y = 4'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      hit_x[e] = live[e] && entry_index[e] == index_x;
      hit_y[e] = live[e] && entry_index[e] == index_y;
      found_x = found_x | ({4{hit_x[e]}} & entry_record[e][5:2]);
      found_y = found_y | ({4{hit_y[e]}} & entry_record[e][5:2]);
    end
  end

  assign match_x = hit_x != 4'd0;
  assign symbol_x = found_x;
  assign match_y = hit_y != 4'd0;
  assign symbol_y = found_y;

  // an oldest record not yet passed lies at the head, and only the next two records can lie at either
  wire [7:0] head_following = head + 8'd1;
  wire [1:0] second = first + 2'd1;
  wire [1:0] third = first + 2'd2;
  wire       second_head = count >= 3'd2 && entry_index[second] == head;
  wire       second_following = count >= 3'd2 && entry_index[second] == head_following;
  wire       third_following = count >= 3'd3 && entry_index[third] == head_following;

  // tag of the head re and of the one after it, a record defined in this cycle passed through
  wire       define_head = define && define_index == head;
  wire       define_following = define && define_index == head_following;
  wire       empty = clear || count == 3'd0;
  wire       head_sos = define_head || !passed || second_head || empty;
  wire [6:0] head_record = define_head ? define_record : second_head && !clear ? entry_record[second] : empty ? {5'd0, lowest(carrier_en)} : entry_record[first];
  wire [1:0] head_carrier = head_sos ? head_record[1:0] : successor(last_carrier, carrier_en);
  wire       following_hit = !clear && ((second_following && !second_head) || (third_following && second_head));
  wire       following_sos = define_following || following_hit;
  wire [6:0] following_record = define_following ? define_record : following_hit ? entry_record[second_head ? third : second] : head_record;
  wire [1:0] following_carrier = following_sos ? following_record[1:0] : successor(head_carrier, carrier_en);

  assign head_tag = {head_record[6], head_sos, head_record[5:2], head_carrier};
  assign following_tag = {following_record[6], following_sos, following_record[5:2], following_carrier};

  // queue
  wire       pop = second_head;
  wire [1:0] write_slot = first + (clear ? 2'd0 : count[1:0]);
  wire [1:0] insert_slot = write_slot + {1'b0, define};
  wire [2:0] kept = clear ? 3'd0 : count - {2'd0, pop};

  wire record_clock;

  mrc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (define || insert),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  always @(posedge record_clock) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (define && write_slot == e) begin
        entry_index[e] <= define_index;
        entry_record[e] <= define_record;
      end else if (insert && insert_slot == e) begin
        entry_index[e] <= insert_index;
        entry_record[e] <= insert_record;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 2'd0;
      count <= 3'd0;
      passed <= 1'b0;
      last_carrier <= 2'd0;
    end else begin
      if (!clear && pop)
        first <= second;
      count <= kept + {2'd0, define} + {2'd0, insert};
      if (go)
        passed <= 1'b1;
      else if (pop || kept == 3'd0)
        passed <= 1'b0;
      if (go)
        last_carrier <= head_carrier;
    end
  end

endmodule
