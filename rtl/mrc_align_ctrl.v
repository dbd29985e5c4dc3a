module mrc_align_ctrl #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  align_adv,
  input  wire [3:0]  align_active,
  input  wire [3:0]  align_pend,
  input  wire [3:0]  align_ready,
  input  wire [3:0]  align_passed,
  input  wire [31:0] align_head,
  input  wire        room,
  input  wire        line_busy,
  input  wire        commit_eligible,
  input  wire        commit_pending,
  output reg         align_go,
  output reg         align_join,
  output reg         align_arm,
  output reg         align_commit,
  output reg         align_past,
  output reg  [7:0]  read_tag,
  output wire [1:0]  read_carrier,
  output reg  [3:0]  read_source,
  output wire        commit_issue,
  output wire        commit_at_once
);

  integer p;

  reg [7:0] credit [0:3];
  reg [LANES-1:0] lane_last;
  reg [LANES-1:0] lane_before;
  reg [LANES-1:0] lane_oldest;
  reg [7:0] head;

  wire any_active = |align_active;
  wire any_pend = |align_pend;

  // tag of the next RE, from a partition with a joined remote
  wire [3:0] head_source = any_active ? align_active : align_pend;

  always @* begin
    head = align_head[31:24];
    for (p = 2; p >= 0; p = p - 1) begin
      if (head_source[p]) begin
        head = align_head[8*p +: 8];
      end
    end
  end

  wire [1:0] head_carrier = head[1:0];
  wire head_sos = head[6];
  wire head_symbol0 = head_sos && (head[5:2] == 4'd0);
  wire head_symbol7 = head_sos && (head[5:2] == 4'd7);
  wire [LANES-1:0] head_lane = 1 << (head_carrier % LANES);

  // issue conditions
  reg [3:0] has_credit;

  always @* begin
    for (p = 0; p < 4; p = p + 1) begin
      has_credit[p] = (credit[p] != 8'd0) || align_adv[p];
    end
  end

  wire credits_ready = &(has_credit | ~align_active);
  wire joiners_ready = &(align_ready | ~align_pend);
  wire join_point = align_arm && (any_active ? head_symbol0 : 1'b1);
  wire lane_free = !(|(head_lane & (lane_last | lane_before | lane_oldest)));
  wire ready_to_read = join_point ? joiners_ready : any_active;
  wire issue = !align_go && lane_free && room && credits_ready && ready_to_read;
  wire issue_join = issue && join_point;

  // Symbol settings apply from a start of symbol, or at once with no remote joined. An at-once commit waits
  // while an RE read earlier is still ahead of the top's switch of gain and enables, so that RE keeps the old
  // setting.
  assign commit_at_once = !any_active;
  assign commit_issue = any_active ? (issue && head_sos && commit_eligible) : (commit_pending && !align_go && !line_busy);

  // the arm stays high through the cycle of the join read
  wire arm_event = !any_active || (issue && head_symbol7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_go <= 1'b0;
      align_join <= 1'b0;
      align_arm <= 1'b0;
      align_commit <= 1'b0;
      align_past <= 1'b0;
      read_tag <= 8'd0;
      read_source <= 4'd0;
      lane_last <= {LANES{1'b0}};
      lane_before <= {LANES{1'b0}};
      lane_oldest <= {LANES{1'b0}};
    end else begin
      align_go <= issue;
      align_join <= issue_join;
      align_arm <= any_pend && (align_arm || arm_event) && !(align_go && align_join);
      align_commit <= commit_issue;
      align_past <= align_arm && !(align_go && align_join) && (align_past || |align_passed);
      lane_last <= issue ? head_lane : {LANES{1'b0}};
      lane_before <= lane_last;
      lane_oldest <= lane_before;
      if (issue) begin
        read_tag <= head;
        read_source <= align_active | (join_point ? align_pend : 4'd0);
      end
    end
  end

  assign read_carrier = read_tag[1:0];

  // credit counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (p = 0; p < 4; p = p + 1) begin
        credit[p] <= 8'd0;
      end
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        if (!align_active[p]) begin
          credit[p] <= 8'd0;
        end else begin
          credit[p] <= credit[p] + {7'd0, align_adv[p]} - {7'd0, issue};
        end
      end
    end
  end

endmodule
