module mrc_align_remote #(
  parameter STAGES = 2
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             enable,
  input             arm,
  input             any_joined,
  input             turn,
  input             in_valid,
  input      [7:0]  in_tag,
  input      [31:0] in_data,
  input      [4:0]  port_field,
  input             mismatch,
  input             at_symbol0,
  input             passed,
  input             pace,
  input             go,
  input             join_go,
  input             read,
  input      [1:0]  reads_after,
  input             read_next,
  input             read_early,
  input             accept,
  input             credit,
  input      [7:0]  credits_out,
  input      [7:0]  head_slot,
  output reg        ready,
  output reg        joined,
  output reg        kept,
  output reg        tracked,
  output            joined_next,
  output            indexed,
  output            first,
  output     [7:0]  slot,
  output reg        misplaced,
  output            early,
  output     [7:0]  offset,
  output     [7:0]  lead,
  output            candidate,
  output            limits,
  output            reading,
  output            holds_credit,
  output            joinable_next,
  output            catching,
  output            joining,
  output            leaving,
  output            sits_out,
  output            macro_write,
  output     [6:0]  macro_address,
  output     [31:0] macro_data,
  output     [6:0]  read_address
);

  reg [7:0]  next_slot;
  reg [7:0]  held;
  reg [1:0]  staged;
  reg [31:0] stage [0:STAGES-1];
  reg [7:0]  write_pointer;
  reg [7:0]  read_pointer;
  reg [7:0]  credit_lead;
  reg [7:0]  remaining;
  reg        eligible;
  reg        missed;

  // element in the pair input register
  assign first = in_tag[6] && in_tag[5:2] == 4'd0;

  // a dropped remote keeps its start of symbol 0 while it is still read for the res it holds ahead
  wire keep = turn && in_valid && enable && (joined || (arm && eligible && (kept || first)));

  // A remote enabled while a join is armed, or one that has passed a start of symbol 0 and not yet reached
  // symbol 4 and keeps no element, cannot keep the start of symbol 0 of that join, so it waits for the next one.
  assign sits_out = !joined && !kept && (missed || (arm && !eligible));

  assign indexed = keep && (tracked || (!any_joined && arm && !kept && first));
  assign slot = tracked ? next_slot : head_slot;

  // join, drop and flush
  assign limits = joined && enable;
  assign leaving = remaining != 8'd0;
  assign holds_credit = credit_lead != 8'd0;
  wire joinable = kept && held >= credits_out && !misplaced;
  assign joining = join_go && enable && !joined && joinable;

  // the misplaced element is not stored, the drop follows a cycle later
  // a dropped remote is still read for the res it holds ahead of the misplaced element
  wire drop = misplaced && limits;
  wire flush_armed = (kept && !arm) || (kept && !tracked && !any_joined) || (join_go && kept && !joinable);
  wire flush;

  assign flush = !enable || (misplaced && !joined) || flush_armed || (leaving && !any_joined);

  wire store_early = keep && !flush;
  wire store = store_early && !mismatch;

  // stage and macro write
  wire occupied = staged != 2'd0;
  wire full = (write_pointer ^ read_pointer) == 8'h80;

  assign macro_write = turn && !flush && (occupied || store) && !full;
  assign macro_data = occupied ? stage[0] : in_data;
  assign macro_address = write_pointer[6:0];
  assign read_address = read_pointer[6:0];

  wire       pop = macro_write && occupied;
  wire       push = store && !(macro_write && !occupied);
  wire [1:0] push_index = staged - {1'b0, pop};

  integer e;

  // the stages load only while the macro port is taken, so they have a clock of their own
  wire stage_clock;

  mrc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (turn && (push || pop)),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always @(posedge stage_clock) begin
    for (e = 0; e < STAGES; e = e + 1) begin
      if (turn && push && push_index == e)
        stage[e] <= in_data;
      else if (turn && pop && e < STAGES - 1)
        stage[e] <= stage[e+1];
    end
  end

  // counts
  // a joiner without an index is never checked, so its store does not wait for the check
  wire [7:0] lead_at_join = held + {7'd0, store_early} + {7'd0, accept} - credits_out;
  // an element accepted at the next edge is written one edge later, so the read at the next edge already frees its word;
  // a read issued earlier and sampled later is counted too, and the extra stage entry of remotes 2 and 3 holds the element meanwhile
  wire [8:0] held_after = {1'b0, held} + {8'd0, turn && in_valid} - {8'd0, read} - {8'd0, read_next} - {8'd0, read_early};

  assign lead = held + {7'd0, turn && in_valid};
  wire [7:0] slot_at_join = head_slot + lead;
  wire [7:0] slot_following = slot + 8'd1;

  // the credit of the misplaced element is out before the drop; when no other element is unread, the align_go of
  // the drop cycle is for that element, which was never stored, so the remote is not read and nothing remains
  wire drop_alone = misplaced && ((credit_lead == 8'd0 && credits_out == 8'd1) || (credit_lead == 8'd1 && credits_out == 8'd0));
  wire [7:0] remaining_at_drop = drop_alone ? 8'd0 : credit_lead + credits_out - 8'd1 - {7'd0, go};

  assign reading = (limits && !drop_alone) || joining || leaving;

  assign joined_next = !flush && !drop && (joined || joining);

  // first kept element in this cycle's transfer, seen as the credits are
  assign catching = accept && enable && !joined && arm && eligible && !kept && port_field == 5'b10000;

  wire [7:0] held_next = flush ? {6'd0, reads_after} : held + {7'd0, store} - {7'd0, read};
  wire kept_next = !flush && !joining && (kept || (keep && !joined));

  // elements kept before the join in a partition with joined remotes carry no index; while the remote is
  // still read its held count includes the res ahead, so no offset is taken then
  assign early = store && kept && !tracked && !leaving;
  assign offset = held;
  assign candidate = enable && !joined && !tracked && joinable;
  // a mismatch is seen through misplaced a cycle later
  wire [7:0] held_early = held + {7'd0, store_early} - {7'd0, read};

  assign joinable_next = kept_next && (flush ? {6'd0, reads_after} : held_early) >= credits_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      misplaced <= 1'b0;
      joined <= 1'b0;
      kept <= 1'b0;
      tracked <= 1'b0;
      next_slot <= 8'd0;
      held <= 8'd0;
      staged <= 2'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      credit_lead <= 8'd0;
      remaining <= 8'd0;
      eligible <= 1'b0;
      missed <= 1'b0;
    end else begin
      ready <= turn && !pace && held_after <= 9'd129;
      misplaced <= mismatch && !flush;
      joined <= joined_next;
      kept <= kept_next;

      if (flush || drop)
        tracked <= 1'b0;
      else if (joining && !tracked)
        tracked <= 1'b1;
      else if (indexed)
        tracked <= 1'b1;

      if (joining && !tracked)
        next_slot <= slot_at_join;
      else if (indexed)
        next_slot <= slot_following;

      // reads already issued complete after a flush, so the buffer empties behind them
      held <= held_next;

      if (flush)
        staged <= 2'd0;
      else if (turn)
        staged <= staged + {1'b0, push} - {1'b0, pop};

      if (flush)
        write_pointer <= read_pointer + {7'd0, read} + {6'd0, reads_after};
      else if (macro_write)
        write_pointer <= write_pointer + 8'd1;

      if (read)
        read_pointer <= read_pointer + 8'd1;

      if (flush || drop)
        credit_lead <= 8'd0;
      else if (joining)
        credit_lead <= lead_at_join;
      else if (limits && accept && !credit)
        credit_lead <= credit_lead + 8'd1;
      else if (limits && credit && !accept)
        credit_lead <= credit_lead - 8'd1;

      if (flush)
        remaining <= 8'd0;
      else if (drop)
        remaining <= remaining_at_drop;
      else if (leaving && go)
        remaining <= remaining - 8'd1;

      eligible <= arm ? eligible && enable : enable;

      // A remote has passed a start of symbol 0 once it delivers one, whether it keeps it or not, once it
      // delivers a misplaced element at the RE of a start of symbol 0 that its partition holds, and once the
      // partition has seen the RE 128 after the armed join's start of symbol 0 while the remote keeps nothing.
      if (turn && in_valid && (first || (mismatch && at_symbol0)))
        missed <= 1'b1;
      else if (turn && in_valid && in_tag[6] && (in_tag[5] || in_tag[4]))
        missed <= 1'b0;
      else if (passed && enable && !joined && !kept)
        missed <= 1'b1;
    end
  end

endmodule
