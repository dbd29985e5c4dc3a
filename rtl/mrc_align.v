module mrc_align #(
  parameter LANES = 2
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input      [159:0]        rem_data,
  input      [3:0]          rem_valid,
  output     [3:0]          rem_ready,
  input                     align_go,
  input                     align_join,
  input                     align_arm,
  input                     align_commit,
  input                     align_past,
  output reg                align_adv,
  output reg                align_active,
  output reg                align_pend,
  output reg                align_ready,
  output reg                align_passed,
  output reg [7:0]          align_head,
  input      [3:0]          remote_en,
  input      [3:0]          carrier_en,
  input      [11:0]         ref_sel,
  output reg                refo_valid,
  output reg [1:0]          refo_carrier,
  output reg [31:0]         refo_data,
  output     [LANES-1:0]    el_valid,
  output     [2*LANES-1:0]  el_remote,
  output     [32*LANES-1:0] el_data,
  output     [LANES-1:0]    el_first,
  output     [8*LANES-1:0]  el_tag,
  output     [LANES-1:0]    el_commit,
  output                    re_sos,
  output     [LANES-1:0]    lane_busy,
  output     [3:0]          joined,
  output reg [3:0]          dropped
);

  function [7:0] slot_following;
    input [7:0] slot;
    slot_following = slot == 8'd129 ? 8'd0 : slot + 8'd1;
  endfunction

  function lane_of;
    input [1:0] carrier;
    lane_of = LANES == 2 ? carrier[0] : 1'b0;
  endfunction

  // pacing: the next carrier is the enabled one after the last accepted carrier
  function same_lane;
    input [1:0] carrier;
    input [3:0] enable;
    reg   [7:0] rotated;
    begin
      rotated = {enable, enable} >> (carrier + 3'd1);
      if (LANES == 1)
        same_lane = 1'b1;
      else
        same_lane = !rotated[0] && (rotated[1] || (!rotated[2] && rotated[3]));
    end
  endfunction

  // cycle parity from reset release
  reg phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // pair input registers, remotes 0 and 1 share x, remotes 2 and 3 share y
  reg [39:0] in_x;
  reg [39:0] in_y;
  reg        in_x_valid;
  reg        in_y_valid;

  wire [3:0] accept = rem_valid & rem_ready;

  always @(posedge clk) begin
    in_x <= phase ? rem_data[79:40] : rem_data[39:0];
    in_y <= phase ? rem_data[159:120] : rem_data[119:80];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_x_valid <= 1'b0;
      in_y_valid <= 1'b0;
    end else begin
      in_x_valid <= accept[0] || accept[1];
      in_y_valid <= accept[2] || accept[3];
    end
  end

  // remotes
  wire [3:0]  turn = {!phase, phase, !phase, phase};
  wire [3:0]  kept;
  wire [3:0]  tracked;
  wire [3:0]  joined_next;
  wire [3:0]  indexed;
  wire [3:0]  first;
  wire [31:0] slot;
  wire [3:0]  misplaced;
  wire [3:0]  early;
  wire [31:0] offset;
  wire [31:0] lead;
  wire [3:0]  candidate;
  wire [3:0]  limits;
  wire [3:0]  holds_credit;
  wire [3:0]  joinable_next;
  wire [3:0]  catching;
  wire [3:0]  joining;
  wire [3:0]  leaving;
  wire [3:0]  sits_out;
  wire [3:0]  reading;
  wire [3:0]  macro_write;
  wire [27:0] macro_address;
  wire [127:0] macro_data;
  wire [27:0] read_address;
  wire [3:0]  mismatch;
  wire [3:0]  at_symbol0;
  wire [3:0]  read;
  wire [7:0]  reads_after;
  wire [3:0]  read_next;
  wire [3:0]  read_early;
  wire        credit;
  wire [7:0]  credits_out;
  wire        go;
  reg  [7:0]  head_slot;

  reg        past;

  wire any_joined = |limits;
  wire any_joined_state = |joined;
  wire join_go = align_go && align_join;
  wire pace_x = in_x_valid && same_lane(in_x[33:32], carrier_en);
  wire pace_y = in_y_valid && same_lane(in_y[33:32], carrier_en);

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_remote
      mrc_align_remote #(
        .STAGES (r < 2 ? 2 : 3)
      ) u_remote (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .enable        (remote_en[r]),
        .arm           (align_arm),
        .any_joined    (any_joined_state),
        .turn          (turn[r]),
        .in_valid      (r < 2 ? in_x_valid : in_y_valid),
        .in_tag        (r < 2 ? in_x[39:32] : in_y[39:32]),
        .in_data       (r < 2 ? in_x[31:0] : in_y[31:0]),
        .port_field    (rem_data[40*r+38 -: 5]),
        .mismatch      (mismatch[r]),
        .at_symbol0    (at_symbol0[r]),
        .passed        (past),
        .pace          (r < 2 ? pace_x : pace_y),
        .go            (go),
        .join_go       (join_go),
        .read          (read[r]),
        .reads_after   (reads_after[2*r +: 2]),
        .read_next     (read_next[r]),
        .read_early    (read_early[r]),
        .accept        (accept[r]),
        .credit        (credit),
        .credits_out   (credits_out),
        .head_slot     (head_slot),
        .ready         (rem_ready[r]),
        .joined        (joined[r]),
        .kept          (kept[r]),
        .tracked       (tracked[r]),
        .joined_next   (joined_next[r]),
        .indexed       (indexed[r]),
        .first         (first[r]),
        .slot          (slot[8*r +: 8]),
        .misplaced     (misplaced[r]),
        .early         (early[r]),
        .offset        (offset[8*r +: 8]),
        .lead          (lead[8*r +: 8]),
        .candidate     (candidate[r]),
        .limits        (limits[r]),
        .reading       (reading[r]),
        .holds_credit  (holds_credit[r]),
        .joinable_next (joinable_next[r]),
        .catching      (catching[r]),
        .joining       (joining[r]),
        .leaving       (leaving[r]),
        .sits_out      (sits_out[r]),
        .macro_write   (macro_write[r]),
        .macro_address (macro_address[7*r +: 7]),
        .macro_data    (macro_data[32*r +: 32]),
        .read_address  (read_address[7*r +: 7])
      );
    end
  endgenerate

  // start-of-symbol records, checked for the two remotes of this cycle's turn
  wire       indexed_x = phase ? indexed[0] : indexed[1];
  wire       indexed_y = phase ? indexed[2] : indexed[3];
  wire [7:0] index_x = phase ? slot[7:0] : slot[15:8];
  wire [7:0] index_y = phase ? slot[23:16] : slot[31:24];
  wire       first_x = phase ? first[0] : first[1];
  wire       first_y = phase ? first[2] : first[3];
  wire       early_x = phase ? early[0] : early[1];
  wire       early_y = phase ? early[2] : early[3];
  wire [7:0] offset_x = phase ? offset[7:0] : offset[15:8];
  wire [7:0] offset_y = phase ? offset[23:16] : offset[31:24];
  wire [7:0] tag_x = in_x[39:32];
  wire [7:0] tag_y = in_y[39:32];
  wire [6:0] record_x = {tag_x[7], tag_x[5:0]};
  wire [6:0] record_y = {tag_y[7], tag_y[5:0]};

  wire       full;
  wire       spare;
  wire       match_x;
  wire       match_y;
  wire [3:0] symbol_x;
  wire [3:0] symbol_y;
  wire [7:0] head_tag;
  wire [7:0] following_tag;
  reg  [7:0] front;
  reg  [7:0] credit_slot;

  // front is the first re that no tracked remote has delivered
  wire       any_tracked = tracked != 4'd0;
  wire [7:0] front_now = any_tracked ? front : head_slot;
  wire [7:0] next_slot = head_slot + 8'd1;

  // the first deliverer of an re defines it, pair x first when both deliver it
  wire at_front_x = indexed_x && index_x == front_now;
  wire at_front_y = indexed_y && index_y == front_now;
  wire reject_x = tag_x[6] && full;
  wire reject_y = tag_y[6] && full;
  wire differ_x = tag_x[6] ? !match_x || symbol_x != tag_x[5:2] : match_x;
  wire differ_y = tag_y[6] ? !match_y || symbol_y != tag_y[5:2] : match_y;
  wire differ_pair = tag_y[6] != tag_x[6] || (tag_y[6] && tag_y[5:2] != tag_x[5:2]);
  wire mismatch_x = indexed_x && (at_front_x ? reject_x : differ_x);
  wire mismatch_y = indexed_y && (at_front_y ? (at_front_x ? differ_pair || reject_x : reject_y) : differ_y);

  wire       define_x = at_front_x && !reject_x;
  wire       define_y = at_front_y && !at_front_x && !reject_y;
  wire       define = (define_x && tag_x[6]) || (define_y && tag_y[6]);
  wire [6:0] define_record = define_x ? record_x : record_y;
  wire [7:0] front_next = front_now + {7'd0, define_x || define_y};

  assign mismatch = {mismatch_y && !phase, mismatch_y && phase, mismatch_x && !phase, mismatch_x && phase};

  // the element stands at the RE of a start of symbol 0: by the partition's record, or by pair x's element
  // that defines the RE in this cycle
  wire symbol0_x = !at_front_x && match_x && symbol_x == 4'd0;
  wire symbol0_y = at_front_y ? at_front_x && first_x : match_y && symbol_y == 4'd0;

  assign at_symbol0 = {symbol0_y && !phase, symbol0_y && phase, symbol0_x && !phase, symbol0_x && phase};

  // a start of symbol kept before the join, for the res a leading joiner holds beyond the front
  reg        early_valid;
  reg  [7:0] early_offset;
  reg  [6:0] early_record;

  wire waiting = |(kept & ~tracked);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_offset <= 8'd0;
      early_record <= 7'd0;
    end else begin
      if (!waiting || join_go) begin
        early_valid <= 1'b0;
      end else if (!early_valid && early_x && tag_x[6]) begin
        early_valid <= 1'b1;
        early_offset <= offset_x;
        early_record <= record_x;
      end else if (!early_valid && early_y && tag_y[6]) begin
        early_valid <= 1'b1;
        early_offset <= offset_y;
        early_record <= record_y;
      end
    end
  end

  // the joiner that leads furthest moves the front to its next element
  wire [7:0] lead_0 = candidate[0] ? lead[7:0] : 8'd0;
  wire [7:0] lead_1 = candidate[1] ? lead[15:8] : 8'd0;
  wire [7:0] lead_2 = candidate[2] ? lead[23:16] : 8'd0;
  wire [7:0] lead_3 = candidate[3] ? lead[31:24] : 8'd0;
  wire [7:0] lead_01 = lead_0 > lead_1 ? lead_0 : lead_1;
  wire [7:0] lead_23 = lead_2 > lead_3 ? lead_2 : lead_3;
  wire [7:0] lead_most = lead_01 > lead_23 ? lead_01 : lead_23;
  // compared with both fronts so that the delivery of this cycle only selects
  wire       delivered = define_x || define_y;
  wire [7:0] known = front_now - head_slot;
  wire [7:0] known_after = known + 8'd1;
  wire       ahead = delivered ? lead_most > known_after : lead_most > known;
  wire       beyond = delivered ? early_offset >= known_after : early_offset >= known;
  wire       insert = join_go && ahead && early_valid && beyond && early_offset < lead_most && (define ? spare : !full);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      front <= 8'd0;
    else if (join_go && ahead)
      front <= head_slot + lead_most;
    else
      front <= front_next;
  end

  mrc_align_tags u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (!any_tracked),
    .head          (head_slot),
    .go            (go),
    .carrier_en    (carrier_en),
    .define        (define),
    .define_index  (front_now),
    .define_record (define_record),
    .insert        (insert),
    .insert_index  (head_slot + early_offset),
    .insert_record (early_record),
    .index_x       (index_x),
    .index_y       (index_y),
    .full          (full),
    .spare         (spare),
    .match_x       (match_x),
    .symbol_x      (symbol_x),
    .match_y       (match_y),
    .symbol_y      (symbol_y),
    .head_tag      (head_tag),
    .following_tag (following_tag)
  );

  // credits
  reg  [7:0] credits;
  reg        hold_join;
  reg        symbol0_valid;
  reg  [7:0] symbol0_slot;

  wire pending = |(remote_en & ~joined);
  // a remote still read after a drop does not hold up a join
  wire lacking = align_arm && |(remote_en & ~joined & ~leaving & ~kept & ~catching & ~sits_out);
  wire all_held = &(~limits | holds_credit);
  wire all_hold = &(~limits | holds_credit | accept);
  wire credit_x = indexed_x && index_x == credit_slot;
  wire credit_y = indexed_y && index_y == credit_slot;
  wire tag_here = credit_slot != front_now || credit_x || credit_y;
  wire symbol0_here = (symbol0_valid && symbol0_slot == credit_slot) || (credit_x && first_x) || (credit_y && first_y);
  wire withhold = hold_join || join_go || (symbol0_here && lacking);

  assign credit = any_joined && !withhold && (all_held || (all_hold && tag_here));
  assign credits_out = any_joined ? credits : 8'd1;
  assign go = align_go && (any_joined || joining != 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_adv <= 1'b0;
      credits <= 8'd0;
      credit_slot <= 8'd0;
      hold_join <= 1'b0;
      symbol0_valid <= 1'b0;
      symbol0_slot <= 8'd0;
    end else begin
      align_adv <= credit;

      if (!any_joined)
        credits <= 8'd0;
      else if (credit && !go)
        credits <= credits + 8'd1;
      else if (go && !credit)
        credits <= credits - 8'd1;

      if (!any_joined)
        credit_slot <= go ? next_slot : head_slot;
      else if (credit)
        credit_slot <= credit_slot + 8'd1;

      if (join_go || !align_arm || !pending)
        hold_join <= 1'b0;
      else if (credit && symbol0_here)
        hold_join <= 1'b1;

      if (define_x && first_x) begin
        symbol0_valid <= 1'b1;
        symbol0_slot <= index_x;
      end else if (define_y && first_y) begin
        symbol0_valid <= 1'b1;
        symbol0_slot <= index_y;
      end else if (!any_tracked || (credit && symbol0_here) || (go && symbol0_slot == head_slot)) begin
        symbol0_valid <= 1'b0;
      end
    end
  end

  // The elements accepted from any two remotes differ by at most 128, so once a tracked remote has delivered the
  // RE 129 after the armed join's start of symbol 0, every remote of the sector has delivered that start of
  // symbol 0 and the one after it. The start of symbol 0 is kept until it is read, since the credit for it
  // clears symbol0_valid. The top returns the sector's verdict on align_past.
  reg        start_valid;
  reg  [7:0] start_slot;

  wire [7:0] past_start = front_now - start_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_slot <= 8'd0;
      align_passed <= 1'b0;
      past <= 1'b0;
    end else begin
      if (define_x && first_x) begin
        start_valid <= 1'b1;
        start_slot <= index_x;
      end else if (define_y && first_y) begin
        start_valid <= 1'b1;
        start_slot <= index_y;
      end else if (!any_tracked || (go && start_slot == head_slot)) begin
        start_valid <= 1'b0;
      end
      align_passed <= align_arm && start_valid && past_start >= 8'd130;
      past <= align_past;
    end
  end

  // head
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= 8'd0;
      align_head <= 8'd0;
    end else begin
      if (go)
        head_slot <= next_slot;
      align_head <= go ? following_tag : head_tag;
    end
  end

  // status
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_active <= 1'b0;
      align_pend <= 1'b0;
      align_ready <= 1'b0;
      dropped <= 4'd0;
    end else begin
      align_active <= joined_next != 4'd0;
      align_pend <= |(remote_en & ~joined_next & ~sits_out);
      align_ready <= &(~(remote_en & ~joined_next & ~leaving & ~sits_out) | joinable_next | catching);
      dropped <= misplaced & remote_en;
    end
  end

  // read pipeline, stage k holds the re whose align_go was k cycles back
  reg  [5:1] stage_valid;
  reg  [3:0] stage_mask [1:5];
  reg  [5:1] stage_lane;
  reg  [7:0] stage_tag [1:2];
  reg  [2:1] stage_commit;
  reg  [5:3] stage_ref;
  reg  [1:0] stage_ref_remote [3:5];
  reg  [1:0] stage_carrier [3:5];

  wire [3:0] go_mask = reading;
  wire       go_lane = lane_of(align_head[1:0]);
  wire [1:0] ref_carrier = stage_tag[2][1:0];
  wire       ref_local = ref_sel[3*ref_carrier+2];
  wire [1:0] ref_remote = ref_sel[3*ref_carrier +: 2];
  wire       reference_next = stage_valid[2] && stage_tag[2][7] && ref_local;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
      stage_mask[1] <= 4'd0;
      stage_mask[2] <= 4'd0;
      stage_mask[3] <= 4'd0;
      stage_mask[4] <= 4'd0;
      stage_mask[5] <= 4'd0;
      stage_ref <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[4:1], go};
      stage_mask[1] <= go ? go_mask : 4'd0;
      stage_mask[2] <= stage_mask[1];
      stage_mask[3] <= stage_mask[2];
      stage_mask[4] <= stage_mask[3];
      stage_mask[5] <= stage_mask[4];
      stage_ref <= {stage_ref[4:3], reference_next};
    end
  end

  // ref_sel is taken at edge 3, after the working copy of a commit re has been loaded
  always @(posedge clk) begin
    stage_lane <= {stage_lane[4:1], go_lane};
    stage_tag[1] <= align_head;
    stage_tag[2] <= stage_tag[1];
    stage_commit <= {stage_commit[1], align_commit};
    stage_ref_remote[3] <= ref_remote;
    stage_ref_remote[4] <= stage_ref_remote[3];
    stage_ref_remote[5] <= stage_ref_remote[4];
    stage_carrier[3] <= ref_carrier;
    stage_carrier[4] <= stage_carrier[3];
    stage_carrier[5] <= stage_carrier[4];
  end

  // reads issued and not yet sampled by the macro, counted after this edge
  wire go_1 = go && go_mask[1];
  wire go_2 = go && go_mask[2];
  wire go_3 = go && go_mask[3];
  wire staged_2 = stage_valid[1] && stage_mask[1][2];
  wire staged_3 = (stage_valid[1] && stage_mask[1][3]) || (stage_valid[2] && stage_mask[2][3]);

  assign reads_after[1:0] = 2'd0;
  assign reads_after[3:2] = {1'b0, go_1};
  assign reads_after[5:4] = {1'b0, go_2} + {1'b0, staged_2};
  assign reads_after[7:6] = {1'b0, go_3} + {1'b0, staged_3};

  assign read_next = {stage_valid[2] && stage_mask[2][3], staged_2, go_1, 1'b0};
  assign read_early = {go_3 || (stage_valid[1] && stage_mask[1][3]), go_2, 2'b00};

  assign read[0] = go && go_mask[0];
  assign read[1] = stage_valid[1] && stage_mask[1][1];
  assign read[2] = stage_valid[2] && stage_mask[2][2];
  assign read[3] = stage_valid[3] && stage_mask[3][3];

  // alignment buffers, macro 0 holds remotes 0 and 1, macro 1 holds remotes 2 and 3
  wire [31:0] read_data_0;
  wire [31:0] read_data_1;
  reg  [31:0] element_0;
  reg  [31:0] element_1;

  mrc_sram_2p256x32 u_buffer_0 (
    .clk           (clk),
    .write         (macro_write[0] || macro_write[1]),
    .write_address (phase ? {1'b0, macro_address[6:0]} : {1'b1, macro_address[13:7]}),
    .write_data    (phase ? macro_data[31:0] : macro_data[63:32]),
    .read          (read[0] || read[1]),
    .read_address  (stage_valid[1] ? {1'b1, read_address[13:7]} : {1'b0, read_address[6:0]}),
    .read_data     (read_data_0)
  );

  mrc_sram_2p256x32 u_buffer_1 (
    .clk           (clk),
    .write         (macro_write[2] || macro_write[3]),
    .write_address (phase ? {1'b0, macro_address[20:14]} : {1'b1, macro_address[27:21]}),
    .write_data    (phase ? macro_data[95:64] : macro_data[127:96]),
    .read          (read[2] || read[3]),
    .read_address  (stage_valid[3] ? {1'b1, read_address[27:21]} : {1'b0, read_address[20:14]}),
    .read_data     (read_data_1)
  );

  always @(posedge clk) begin
    element_0 <= read_data_0;
    element_1 <= read_data_1;
  end

  // lanes, remote k of an re is on el_* while the re is in stage k+2
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      wire [5:1] here = stage_valid & (l == 1 ? stage_lane : ~stage_lane);
      wire       from_0 = (here[2] && stage_mask[2][0]) || (here[3] && stage_mask[3][1]);
      wire       from_1 = (here[4] && stage_mask[4][2]) || (here[5] && stage_mask[5][3]);

      assign el_valid[l] = here[2] || here[3] || here[4] || here[5];
      assign el_remote[2*l +: 2] = {here[4] || here[5], here[3] || here[5]};
      assign el_data[32*l +: 32] = ({32{from_0}} & element_0) | ({32{from_1}} & element_1);
      assign el_first[l] = here[2];
      assign el_tag[8*l +: 8] = stage_tag[2];
      assign el_commit[l] = stage_commit[2];
      assign lane_busy[l] = (go && go_lane == l) || here != 5'd0;
    end
  endgenerate

  assign re_sos = stage_valid[2] && stage_tag[2][6];

  // reference element, carried along with its re to the slot after remote 3
  reg  [31:0] reference_3;
  reg  [31:0] reference_4;
  reg  [31:0] reference_5;

  wire [1:0] reference_remote = stage_ref_remote[5];
  wire       reference_valid = stage_valid[5] && stage_ref[5] && stage_mask[5][reference_remote];

  // the chain loads only for an re of a reference symbol whose reference remote is local
  wire reference_clock;

  mrc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_next || stage_ref[3] || stage_ref[4]),
    .test_enable (scan_en),
    .gated_clock (reference_clock)
  );

  always @(posedge reference_clock) begin
    reference_3 <= element_0;
    reference_4 <= stage_ref_remote[3] == 2'd1 ? element_0 : reference_3;
    reference_5 <= stage_ref_remote[4] == 2'd2 ? element_1 : reference_4;
  end

  always @(posedge clk) begin
    if (reference_valid)
      refo_data <= reference_remote == 2'd3 ? element_1 : reference_5;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refo_valid <= 1'b0;
      refo_carrier <= 2'd0;
    end else begin
      refo_valid <= reference_valid;
      if (reference_valid)
        refo_carrier <= stage_carrier[5];
    end
  end

endmodule
