module mrc_align #(
  parameter LANES = 2
) (
  input                     clk,
  input                     rst_n,
  input      [159:0]        rem_data,
  input      [3:0]          rem_valid,
  output     [3:0]          rem_ready,
  input                     align_go,
  input                     align_join,
  input                     align_arm,
  input                     align_commit,
  output reg                align_adv,
  output reg                align_active,
  output reg                align_pend,
  output reg                align_ready,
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
  wire [3:0]  limits;
  wire [3:0]  holds_credit;
  wire [3:0]  joinable_next;
  wire [3:0]  catching;
  wire [3:0]  joining;
  wire [3:0]  leaving;
  wire [3:0]  macro_write;
  wire [27:0] macro_address;
  wire [127:0] macro_data;
  wire [27:0] read_address;
  wire [3:0]  mismatch;
  wire [3:0]  read;
  wire [7:0]  reads_after;
  wire [3:0]  read_next;
  wire [3:0]  read_early;
  wire        credit;
  wire [7:0]  credits_out;
  wire        go;
  reg  [7:0]  head_slot;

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
        .enable        (remote_en[r]),
        .arm           (align_arm),
        .any_joined    (any_joined_state),
        .turn          (turn[r]),
        .in_valid      (r < 2 ? in_x_valid : in_y_valid),
        .in_tag        (r < 2 ? in_x[39:32] : in_y[39:32]),
        .in_data       (r < 2 ? in_x[31:0] : in_y[31:0]),
        .port_field    (rem_data[40*r+38 -: 5]),
        .mismatch      (mismatch[r]),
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
        .limits        (limits[r]),
        .holds_credit  (holds_credit[r]),
        .joinable_next (joinable_next[r]),
        .catching      (catching[r]),
        .joining       (joining[r]),
        .leaving       (leaving[r]),
        .macro_write   (macro_write[r]),
        .macro_address (macro_address[7*r +: 7]),
        .macro_data    (macro_data[32*r +: 32]),
        .read_address  (read_address[7*r +: 7])
      );
    end
  endgenerate

  // tag ring, checked for the two remotes of this cycle's turn
  wire       indexed_x = phase ? indexed[0] : indexed[1];
  wire       indexed_y = phase ? indexed[2] : indexed[3];
  wire [7:0] slot_x = phase ? slot[7:0] : slot[15:8];
  wire [7:0] slot_y = phase ? slot[23:16] : slot[31:24];
  wire       first_x = phase ? first[0] : first[1];
  wire       first_y = phase ? first[2] : first[3];
  wire       known_x;
  wire       known_y;
  wire       known_credit;
  wire [4:0] field_x;
  wire [4:0] field_y;
  wire [7:0] ring_head;
  reg  [7:0] next_slot;
  reg  [7:0] credit_slot;

  wire [7:0] tag_x = in_x[39:32];
  wire [7:0] tag_y = in_y[39:32];
  reg        parked;
  reg  [7:0] parked_slot;
  reg  [7:0] parked_tag;

  // a tag waiting for the ring's write port answers the checks and the head
  wire       parked_x = parked && parked_slot == slot_x;
  wire       parked_y = parked && parked_slot == slot_y;
  wire [4:0] expect_x = parked_x ? parked_tag[6:2] : field_x;
  wire [4:0] expect_y = parked_y ? parked_tag[6:2] : field_y;

  wire same_slot = slot_x == slot_y;
  wire first_write_x = indexed_x && !known_x;
  wire first_write_y = indexed_y && !known_y && !(first_write_x && same_slot);
  wire mismatch_x = indexed_x && known_x && expect_x != tag_x[6:2];
  wire mismatch_y = indexed_y && (known_y ? expect_y != tag_y[6:2] : first_write_x && same_slot && tag_x[6:2] != tag_y[6:2]);

  // two new tags while one waits: the tag of pair y is lost and its element goes unchecked
  wire write_x = first_write_x;
  wire write_y = first_write_y && !(parked && first_write_x);
  wire port_x = !parked && write_x;
  wire port_y = !parked && !write_x && write_y;
  wire hold_y = write_x && write_y && !parked;
  wire hold_x = parked && write_x;
  wire hold_y_late = parked && !write_x && write_y;

  assign mismatch = {mismatch_y && !phase, mismatch_y && phase, mismatch_x && !phase, mismatch_x && phase};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked <= 1'b0;
      parked_slot <= 8'd0;
      parked_tag <= 8'd0;
    end else begin
      parked <= tracked != 4'd0 && (hold_x || hold_y || hold_y_late);
      if (hold_x) begin
        parked_slot <= slot_x;
        parked_tag <= tag_x;
      end else if (hold_y || hold_y_late) begin
        parked_slot <= slot_y;
        parked_tag <= tag_y;
      end
    end
  end

  mrc_align_tags u_tags (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_all    (tracked == 4'd0),
    .clear        (go),
    .clear_slot   (head_slot),
    .set_x        (write_x),
    .slot_x       (slot_x),
    .set_y        (write_y),
    .slot_y       (slot_y),
    .write        (parked || port_x || port_y),
    .write_slot   (parked ? parked_slot : port_x ? slot_x : slot_y),
    .write_tag    (parked ? parked_tag : port_x ? tag_x : tag_y),
    .credit_slot  (credit_slot),
    .head_slot    (next_slot),
    .known_x      (known_x),
    .field_x      (field_x),
    .known_y      (known_y),
    .field_y      (field_y),
    .known_credit (known_credit),
    .head_tag     (ring_head)
  );

  // credits
  reg  [7:0] credits;
  reg        hold_join;
  reg        symbol0_valid;
  reg  [7:0] symbol0_slot;

  wire pending = |(remote_en & ~joined);
  // a remote still read after a drop does not hold up a join
  wire lacking = align_arm && |(remote_en & ~joined & ~leaving & ~kept & ~catching);
  wire all_held = &(~limits | holds_credit);
  wire all_hold = &(~limits | holds_credit | accept);
  wire credit_x = indexed_x && slot_x == credit_slot;
  wire credit_y = indexed_y && slot_y == credit_slot;
  wire tag_here = known_credit || credit_x || credit_y;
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
      else
        credits <= credits + {7'd0, credit} - {7'd0, go};

      if (!any_joined)
        credit_slot <= go ? next_slot : head_slot;
      else if (credit)
        credit_slot <= slot_following(credit_slot);

      if (join_go || !align_arm || !pending)
        hold_join <= 1'b0;
      else if (credit && symbol0_here)
        hold_join <= 1'b1;

      if (write_x && first_x) begin
        symbol0_valid <= 1'b1;
        symbol0_slot <= slot_x;
      end else if (write_y && first_y) begin
        symbol0_valid <= 1'b1;
        symbol0_slot <= slot_y;
      end else if (tracked == 4'd0 || (credit && symbol0_here) || (go && symbol0_slot == head_slot)) begin
        symbol0_valid <= 1'b0;
      end
    end
  end

  // head of the ring, with the writes of this cycle passed through
  // pair x goes first when both write one slot
  wire [7:0] head_now = write_x && slot_x == head_slot ? tag_x : write_y && slot_y == head_slot ? tag_y : align_head;
  wire [7:0] head_following = write_x && slot_x == next_slot ? tag_x : write_y && slot_y == next_slot ? tag_y : parked && parked_slot == next_slot ? parked_tag : ring_head;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= 8'd0;
      next_slot <= 8'd1;
      align_head <= 8'd0;
    end else begin
      if (go) begin
        head_slot <= next_slot;
        next_slot <= slot_following(next_slot);
      end
      align_head <= go ? head_following : head_now;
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
      align_pend <= |(remote_en & ~joined_next);
      align_ready <= &(~(remote_en & ~joined_next & ~leaving) | joinable_next | catching);
      dropped <= mismatch & remote_en;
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

  wire [3:0] go_mask = limits | joining | leaving;
  wire       go_lane = lane_of(align_head[1:0]);
  wire [1:0] ref_carrier = stage_tag[2][1:0];
  wire       ref_local = ref_sel[3*ref_carrier+2];
  wire [1:0] ref_remote = ref_sel[3*ref_carrier +: 2];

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
      stage_ref <= {stage_ref[4:3], stage_valid[2] && stage_tag[2][7] && ref_local};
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

  always @(posedge clk) begin
    reference_3 <= element_0;
    reference_4 <= stage_ref_remote[3] == 2'd1 ? element_0 : reference_3;
    reference_5 <= stage_ref_remote[4] == 2'd2 ? element_1 : reference_4;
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
