`timescale 1ns/1ps

module tb_align;

  localparam LANES = 2;
  localparam START_SYMBOL = 3;
  localparam LAST_LEAD = 128;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #3.255 clk = !clk;

  // dut
  reg  [159:0]        rem_data;
  reg  [3:0]          rem_valid;
  wire [3:0]          rem_ready;
  reg                 align_go;
  reg                 align_join;
  reg                 align_arm;
  reg                 align_commit;
  wire                align_adv;
  wire                align_active;
  wire                align_pend;
  wire                align_ready;
  wire [7:0]          align_head;
  reg  [3:0]          remote_en;
  reg  [3:0]          carrier_en;
  reg  [11:0]         ref_sel;
  wire                refo_valid;
  wire [1:0]          refo_carrier;
  wire [31:0]         refo_data;
  wire [LANES-1:0]    el_valid;
  wire [2*LANES-1:0]  el_remote;
  wire [32*LANES-1:0] el_data;
  wire [LANES-1:0]    el_first;
  wire [8*LANES-1:0]  el_tag;
  wire [LANES-1:0]    el_commit;
  wire                re_sos;
  wire [LANES-1:0]    lane_busy;
  wire [3:0]          joined;
  wire [3:0]          dropped;

  mrc_align #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n),
    .rem_data(rem_data), .rem_valid(rem_valid), .rem_ready(rem_ready),
    .align_go(align_go), .align_join(align_join), .align_arm(align_arm), .align_commit(align_commit), .align_past(1'b0),
    .align_adv(align_adv), .align_active(align_active), .align_pend(align_pend), .align_ready(align_ready),
    .align_head(align_head),
    .remote_en(remote_en), .carrier_en(carrier_en), .ref_sel(ref_sel),
    .refo_valid(refo_valid), .refo_carrier(refo_carrier), .refo_data(refo_data),
    .el_valid(el_valid), .el_remote(el_remote), .el_data(el_data), .el_first(el_first),
    .el_tag(el_tag), .el_commit(el_commit), .re_sos(re_sos), .lane_busy(lane_busy),
    .joined(joined), .dropped(dropped)
  );

  // scenario settings
  integer carriers;
  integer symbol_length;
  integer lead [0:3];
  integer burst;
  integer misplace_remote;
  integer misplace_index;
  integer misplace_symbol;
  integer res_per_carrier;
  integer model_off;

  // results
  integer passed = 0;
  integer failed = 0;
  integer errors [0:7];
  string  check_name [0:7];

  // stream model: element i of every remote carries the same tag
  function automatic integer carrier_of(input integer position);
    integer k;
    integer n;
    integer c;
    n = position % carriers;
    k = 0;
    carrier_of = 0;
    for (c = 0; c < 4; c = c + 1) begin
      if (carrier_en[c]) begin
        if (k == n)
          carrier_of = c;
        k = k + 1;
      end
    end
  endfunction

  function automatic [7:0] tag_of(input integer index);
    integer position;
    integer symbol;
    integer in_symbol;
    reg [3:0] symbol_bits;
    reg [1:0] carrier_bits;
    position = index + START_SYMBOL * symbol_length;
    symbol = (position / symbol_length) % 14;
    in_symbol = position % symbol_length;
    symbol_bits = symbol[3:0];
    carrier_bits = carrier_of(in_symbol);
    tag_of = {symbol == 2 || symbol == 9, in_symbol == 0, symbol_bits, carrier_bits};
  endfunction

  function automatic [31:0] sample_of(input integer remote, input integer index);
    reg [1:0] remote_bits;
    reg [31:0] index_bits;
    remote_bits = remote[1:0];
    index_bits = index;
    sample_of = {remote_bits, index_bits[13:0], index_bits[15:0]};
  endfunction

  function automatic integer first_symbol0;
    first_symbol0 = (14 - START_SYMBOL) * symbol_length;
  endfunction

  // bench state
  integer cycle;
  integer base;
  integer next_index [0:3];
  integer last_accept [0:3];
  integer last_carrier [0:3];
  integer source_on [0:3];
  integer other_stall [0:3];
  integer credits;
  integer credited;
  integer read_index;
  integer last_go;
  integer lane_go [0:1];
  integer reads;
  integer enable_change [0:3];
  integer leave_until [0:3];
  integer join_count;
  integer drop_count;
  integer trace;
  integer most_records;
  integer first_drop;
  reg [3:0] joined_at_drop;
  integer inserts;

  // in-flight reads
  integer flight_cycle [0:15];
  integer flight_lane [0:15];
  integer flight_index [0:15];
  integer flight_mask [0:15];
  integer flight_count;

  function automatic integer lane_of_carrier(input integer carrier);
    lane_of_carrier = carrier % LANES;
  endfunction

  function automatic integer carrier_after(input integer carrier);
    integer k;
    integer c;
    carrier_after = carrier;
    for (k = 3; k >= 1; k = k - 1) begin
      c = (carrier + k) % 4;
      if (carrier_en[c])
        carrier_after = c;
    end
  endfunction

  function automatic integer schedule(input integer remote, input integer index);
    integer position;
    position = index + LAST_LEAD - lead[remote];
    if (burst)
      schedule = base + 2 * position;
    else
      schedule = base + (position * 16) / 7;
  endfunction

  task automatic fail(input integer check, input string text);
    if (model_off && check != 3 && check != 4)
      return;
    if (errors[check] < 5)
      $display("  cycle %0d: %s: %s", cycle, check_name[check], text);
    errors[check] = errors[check] + 1;
  endtask

  // drive sources and the top's credit loop on every edge
  integer r;
  integer k;
  integer i;
  integer f;
  reg     [39:0] element;
  reg     [7:0]  tag;
  integer min_written;
  integer go_now;
  integer join_now;
  integer want_lane;
  integer lane;
  integer expected_remote;
  integer expected_mask;
  integer remote;
  integer parity_ok;
  integer pace_ok;
  reg     [31:0] expected;
  reg     [31:0] got;
  integer uncertain;
  integer ref_remote;

  always @(posedge clk) begin
    if (rst_n) begin
      // checks on the cycle that ends here
      for (r = 0; r < 4; r = r + 1) begin
        parity_ok = (cycle % 2) == (r % 2);
        pace_ok = 1;
        if (last_accept[r] >= 0 && cycle - last_accept[r] < 4 && lane_of_carrier(carrier_after(last_carrier[r])) == lane_of_carrier(last_carrier[r]))
          pace_ok = 0;
        if (rem_ready[r] && !parity_ok)
          fail(4, $sformatf("remote %0d ready out of its parity", r));
        if (rem_ready[r] && !pace_ok)
          fail(4, $sformatf("remote %0d ready against lane pacing", r));
        if (rem_valid[r] && parity_ok && pace_ok && !rem_ready[r]) begin
          other_stall[r] = other_stall[r] + 1;
          if (trace && other_stall[r] < 40)
            $display("  stall remote %0d cycle %0d next %0d laggard next %0d", r, cycle, next_index[r], next_index[(r + 1) % 4]);
        end
      end

      // credits never exceed complete res, and the start of symbol 0 waits for every armed remote
      if (align_adv) begin
        tag = tag_of(credited);
        if (align_arm && tag[6] && tag[5:2] == 4'd0)
          for (r = 0; r < 4; r = r + 1)
            if (remote_en[r] && !joined[r] && credited >= leave_until[r] && next_index[r] <= credited)
              fail(2, $sformatf("credit of symbol 0 re %0d before remote %0d holds it", credited, r));
        credited = credited + 1;
      end
      min_written = 1 << 30;
      for (r = 0; r < 4; r = r + 1)
        if (joined[r] && remote_en[r] && next_index[r] < min_written)
          min_written = next_index[r];
      if (align_active && credited > min_written)
        fail(2, $sformatf("credited %0d beyond the least written count %0d", credited, min_written));

      // read pipeline outputs
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        expected_remote = -1;
        for (f = 0; f < flight_count; f = f + 1) begin
          k = cycle - flight_cycle[f] - 2;
          if (k >= 0 && k < 4 && flight_lane[f] == lane) begin
            if (expected_remote >= 0)
              fail(1, "two res on one lane");
            expected_remote = k;
            i = f;
          end
        end
        if (expected_remote < 0) begin
          if (el_valid[lane])
            fail(1, $sformatf("el_valid on lane %0d without a read", lane));
        end else begin
          k = expected_remote;
          if (!el_valid[lane] || el_remote[2*lane +: 2] != k[1:0] || el_first[lane] != (k == 0))
            fail(1, $sformatf("lane %0d remote %0d not presented at edge %0d", lane, k, k + 2));
          if (!lane_busy[lane])
            fail(1, "lane_busy low during a read");
          if (k == 0 && el_tag[8*lane +: 8] != tag_of(flight_index[i]))
            fail(0, $sformatf("re %0d tag %h, expected %h", flight_index[i], el_tag[8*lane +: 8], tag_of(flight_index[i])));
          expected = flight_mask[i][k] ? sample_of(k, flight_index[i]) : 32'd0;
          got = el_data[32*lane +: 32];
          uncertain = enable_change[k] >= flight_cycle[i] - 1;
          if (got != expected && !(uncertain && got == 32'd0))
            fail(0, $sformatf("re %0d remote %0d data %h, expected %h", flight_index[i], k, got, expected));
        end
      end

      // reference element six edges after align_go
      expected_remote = -1;
      for (f = 0; f < flight_count; f = f + 1)
        if (cycle - flight_cycle[f] == 6)
          expected_remote = f;
      if (expected_remote >= 0) begin
        i = expected_remote;
        tag = tag_of(flight_index[i]);
        ref_remote = ref_sel[3*tag[1:0] +: 2];
        uncertain = enable_change[ref_remote] >= flight_cycle[i] - 1;
        if (tag[7] && ref_sel[3*tag[1:0]+2] && flight_mask[i][ref_remote]) begin
          if (!refo_valid || refo_carrier != tag[1:0] || refo_data != sample_of(ref_remote, flight_index[i]))
            if (!(uncertain && !refo_valid))
              fail(1, $sformatf("refo of re %0d missing or wrong", flight_index[i]));
        end else if (refo_valid) begin
          fail(1, $sformatf("refo_valid for re %0d", flight_index[i]));
        end
      end else if (refo_valid) begin
        fail(1, "refo_valid without a read");
      end

      // drop reads that have left the pipeline
      f = 0;
      while (f < flight_count) begin
        if (cycle - flight_cycle[f] > 6) begin
          for (k = f; k < flight_count - 1; k = k + 1) begin
            flight_cycle[k] = flight_cycle[k+1];
            flight_lane[k] = flight_lane[k+1];
            flight_index[k] = flight_index[k+1];
            flight_mask[k] = flight_mask[k+1];
          end
          flight_count = flight_count - 1;
        end else begin
          f = f + 1;
        end
      end

      if (dut.insert)
        inserts = inserts + 1;
      if (dut.u_tags.count > most_records)
        most_records = dut.u_tags.count;
      for (r = 0; r < 4; r = r + 1)
        if (dropped[r]) begin
          drop_count = drop_count + 1;
          if (first_drop < 0) begin
            first_drop = r;
            joined_at_drop = joined;
          end
        end

      // handshakes of this cycle
      for (r = 0; r < 4; r = r + 1) begin
        if (rem_valid[r] && rem_ready[r]) begin
          if (r == misplace_remote && next_index[r] == misplace_index)
            leave_until[r] = misplace_index;
          tag = tag_of(next_index[r]);
          last_accept[r] = cycle;
          last_carrier[r] = tag[1:0];
          next_index[r] = next_index[r] + 1;
        end
      end

      // the top: credit count, go spacing, join at the start of symbol 0
      if (align_go && align_join) begin
        align_arm <= 1'b0;
      end else if (!align_active || (align_go && align_pend && align_head[6] && align_head[5:2] == 4'd7)) begin
        align_arm <= 1'b1;
      end
      if (align_go && !align_active && !align_join)
        fail(3, "align_go to a partition with no joined remote");
      credits = credits + (align_adv ? 1 : 0);
      go_now = 0;
      join_now = 0;
      want_lane = lane_of_carrier(align_head[1:0]);
      if (!align_go && cycle - lane_go[want_lane] >= 3) begin
        if (align_arm && align_head[6] && align_head[5:2] == 4'd0 && align_pend) begin
          if (align_ready && (credits > 0 || !align_active)) begin
            go_now = 1;
            join_now = 1;
          end
        end else if (align_active && credits > 0) begin
          go_now = 1;
        end
      end
      align_go <= go_now;
      align_join <= join_now;
      if (go_now) begin
        if (align_active)
          credits = credits - 1;
        if (!align_active) begin
          read_index = first_symbol0();
          credited = read_index + 1;
          if (align_head != tag_of(read_index))
            fail(3, $sformatf("join head %h is not the start of symbol 0", align_head));
        end
        if (join_now)
          join_count = join_count + 1;
        flight_cycle[flight_count] = cycle + 1;
        flight_lane[flight_count] = want_lane;
        flight_index[flight_count] = read_index;
        flight_mask[flight_count] = (joined & remote_en) | (join_now ? remote_en & ~joined : 4'd0);
        for (r = 0; r < 4; r = r + 1)
          if (remote_en[r] && read_index < leave_until[r])
            flight_mask[flight_count][r] = 1'b1;
        flight_count = flight_count + 1;
        if (join_now) begin
          for (r = 0; r < 4; r = r + 1)
            if (remote_en[r] && !joined[r] && next_index[r] <= read_index)
              fail(3, $sformatf("remote %0d joins re %0d before delivering it", r, read_index));
        end
        read_index = read_index + 1;
        reads = reads + 1;
        lane_go[want_lane] = cycle + 1;
      end
      if (!align_active && !go_now) begin
        credits = 0;
      end

      // sources present the next element when its time has come
      for (r = 0; r < 4; r = r + 1) begin
        tag = tag_of(next_index[r]);
        if (r == misplace_remote && next_index[r] == misplace_index) begin
          if (misplace_symbol)
            tag[5:2] = tag[5:2] + 4'd1;
          else
            tag[6] = !tag[6];
        end
        element = {tag, sample_of(r, next_index[r])};
        rem_data[40*r +: 40] <= element;
        rem_valid[r] <= source_on[r] != 0 && cycle + 1 >= schedule(r, next_index[r]);
      end

      cycle = cycle + 1;
    end
  end

  task automatic run_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start(input string name);
    integer c;
    $display("scenario %s", name);
    for (c = 0; c < 8; c = c + 1)
      errors[c] = 0;
    rst_n <= 1'b0;
    rem_valid <= 4'd0;
    rem_data <= 160'd0;
    align_go <= 1'b0;
    align_join <= 1'b0;
    align_arm <= 1'b0;
    align_commit <= 1'b0;
    remote_en <= 4'hf;
    @(posedge clk);
    @(posedge clk);
    cycle = 0;
    base = 4;
    credits = 0;
    credited = 0;
    read_index = 0;
    last_go = -10;
    lane_go[0] = -10;
    lane_go[1] = -10;
    reads = 0;
    flight_count = 0;
    join_count = 0;
    drop_count = 0;
    most_records = 0;
    first_drop = -1;
    inserts = 0;
    for (c = 0; c < 4; c = c + 1) begin
      next_index[c] = 0;
      last_accept[c] = -10;
      last_carrier[c] = 0;
      other_stall[c] = 0;
      source_on[c] = 1;
      enable_change[c] = -100;
      leave_until[c] = -1;
    end
    symbol_length = carriers * res_per_carrier;
    rst_n <= 1'b1;
  endtask

  task automatic finish(input string name, input integer stall_check);
    integer c;
    integer total;
    string text;
    if (stall_check) begin
      total = 0;
      for (c = 0; c < 4; c = c + 1)
        total = total + other_stall[c];
      if (total != 0) begin
        text = $sformatf("rem_ready fell for other reasons in %0d %0d %0d %0d cycles", other_stall[0], other_stall[1], other_stall[2], other_stall[3]);
        fail(5, text);
      end
    end
    for (c = 0; c < 8; c = c + 1) begin
      if (check_name[c] != "" && !(model_off && c != 3 && c != 4)) begin
        if (errors[c] == 0) begin
          passed = passed + 1;
          $display("  pass %s: %s", name, check_name[c]);
        end else begin
          failed = failed + 1;
          $display("  FAIL %s: %s (%0d errors)", name, check_name[c], errors[c]);
        end
      end
    end
    $display("  %0d reads, %0d joins, %0d drops, at most %0d records, next elements %0d %0d %0d %0d", reads, join_count, drop_count, most_records, next_index[0], next_index[1], next_index[2], next_index[3]);
  endtask

  task automatic set_enable(input integer remote, input integer value);
    remote_en[remote] <= value[0];
    enable_change[remote] = cycle;
  endtask

  task automatic expect_value(input integer check, input integer ok, input string text);
    if (!ok)
      fail(check, text);
  endtask

  integer leader;
  integer saved;

  initial begin
    check_name[0] = "element order and zeroing";
    check_name[1] = "read timing";
    check_name[2] = "credits follow complete res";
    check_name[3] = "join at symbol 0";
    check_name[4] = "ready parity and pacing";
    check_name[5] = "no stall at 128 skew";
    check_name[6] = "drain";
    check_name[7] = "";
    if ($test$plusargs("trace"))
      trace = 1;
    else
      trace = 0;

    carrier_en = 4'hf;
    carriers = 4;
    ref_sel = {1'b1, 2'd3, 1'b1, 2'd2, 1'b1, 2'd1, 1'b1, 2'd0};
    remote_en = 4'hf;
    misplace_remote = -1;
    misplace_index = -1;
    misplace_symbol = 0;
    res_per_carrier = 24;
    model_off = 0;
    burst = 0;

    // skew of 128 with each remote leading in turn
    for (leader = 0; leader < 4; leader = leader + 1) begin
      lead[0] = 0;
      lead[1] = 37;
      lead[2] = 3;
      lead[3] = 90;
      lead[leader] = 128;
      lead[(leader + 1) % 4] = 0;
      start($sformatf("skew128_leader%0d", leader));
      run_cycles(9000);
      for (r = 0; r < 4; r = r + 1)
        source_on[r] = 0;
      run_cycles(400);
      expect_value(6, credited == min_written && reads == credited - first_symbol0(), $sformatf("credited %0d, read %0d, least written %0d", credited, reads, min_written));
      expect_value(3, join_count == 1 && joined == 4'hf, "all four remotes must join once");
      finish($sformatf("skew128_leader%0d", leader), 1);
    end

    // burst traffic, lagging remote disabled, then enabled again
    lead[0] = 0;
    lead[1] = 60;
    lead[2] = 20;
    lead[3] = 100;
    burst = 1;
    start("disable_rejoin");
    run_cycles(4000);
    set_enable(0, 0);
    run_cycles(200);
    expect_value(2, credited == min_written || credited == min_written - 1, $sformatf("credits %0d not caught up with %0d after the disable", credited, min_written));
    run_cycles(800);
    set_enable(0, 1);
    run_cycles(8000);
    expect_value(3, joined == 4'hf && join_count == 2, $sformatf("remote 0 did not rejoin (joined %b, joins %0d)", joined, join_count));
    for (r = 0; r < 4; r = r + 1)
      source_on[r] = 0;
    run_cycles(400);
    expect_value(6, credited == min_written, $sformatf("credited %0d, least written %0d", credited, min_written));
    finish("disable_rejoin", 0);

    // leading remote disabled, its tags stay
    lead[0] = 0;
    lead[1] = 10;
    lead[2] = 120;
    lead[3] = 40;
    burst = 0;
    start("disable_leader");
    run_cycles(4000);
    set_enable(2, 0);
    run_cycles(3000);
    for (r = 0; r < 4; r = r + 1)
      source_on[r] = 0;
    run_cycles(400);
    expect_value(6, credited == min_written, $sformatf("credited %0d, least written %0d", credited, min_written));
    finish("disable_leader", 0);

    // the leading remote rejoins ahead of the others, then the laggard leaves
    lead[0] = 0;
    lead[1] = 60;
    lead[2] = 20;
    lead[3] = 110;
    burst = 0;
    start("rejoin_leading");
    run_cycles(4000);
    set_enable(3, 0);
    run_cycles(600);
    set_enable(3, 1);
    run_cycles(7000);
    expect_value(3, joined == 4'hf && join_count == 2, $sformatf("remote 3 did not rejoin (joined %b, joins %0d)", joined, join_count));
    set_enable(0, 0);
    run_cycles(3000);
    for (r = 0; r < 4; r = r + 1)
      source_on[r] = 0;
    run_cycles(400);
    expect_value(6, credited == min_written, $sformatf("credited %0d, least written %0d", credited, min_written));
    finish("rejoin_leading", 0);

    // a start of symbol out of place drops the remote, which joins again
    lead[0] = 0;
    lead[1] = 50;
    lead[2] = 5;
    lead[3] = 25;
    misplace_remote = 2;
    misplace_index = 1500;
    start("misplaced_sos");
    run_cycles(12000);
    expect_value(3, drop_count == 1 && joined == 4'hf && join_count == 2, $sformatf("drops %0d joins %0d joined %b", drop_count, join_count, joined));
    for (r = 0; r < 4; r = r + 1)
      source_on[r] = 0;
    run_cycles(400);
    expect_value(6, credited == min_written, $sformatf("credited %0d, least written %0d", credited, min_written));
    finish("misplaced_sos", 0);
    misplace_remote = -1;

    // three carriers, so carrier 2 and the next carrier 0 share lane 0 and are paced
    carrier_en = 4'b0111;
    carriers = 3;
    lead[0] = 7;
    lead[1] = 0;
    lead[2] = 64;
    lead[3] = 128;
    burst = 1;
    start("three_carriers_burst");
    run_cycles(8000);
    for (r = 0; r < 4; r = r + 1)
      source_on[r] = 0;
    run_cycles(400);
    expect_value(6, credited == min_written && reads == credited - first_symbol0(), $sformatf("credited %0d, read %0d, least written %0d", credited, reads, min_written));
    finish("three_carriers_burst", 0);

    // a start of symbol with the wrong symbol number in a remote that does not lead
    carrier_en = 4'hf;
    carriers = 4;
    lead[0] = 0;
    lead[1] = 50;
    lead[2] = 5;
    lead[3] = 25;
    burst = 0;
    misplace_remote = 3;
    misplace_index = 16 * 96;
    misplace_symbol = 1;
    start("wrong_symbol");
    run_cycles(12000);
    expect_value(3, drop_count == 1 && first_drop == 3 && joined == 4'hf && join_count == 2, $sformatf("drops %0d first %0d joins %0d joined %b", drop_count, first_drop, join_count, joined));
    for (r = 0; r < 4; r = r + 1)
      source_on[r] = 0;
    run_cycles(400);
    expect_value(6, credited == min_written, $sformatf("credited %0d, least written %0d", credited, min_written));
    finish("wrong_symbol", 0);
    misplace_remote = -1;
    misplace_symbol = 0;

    // one carrier of 72 res: two starts of symbol lie in the window at 128 skew
    carrier_en = 4'b0001;
    carriers = 1;
    res_per_carrier = 72;
    lead[0] = 128;
    lead[1] = 0;
    lead[2] = 40;
    lead[3] = 100;
    burst = 0;
    start("two_symbols");
    run_cycles(9000);
    for (r = 0; r < 4; r = r + 1)
      source_on[r] = 0;
    run_cycles(400);
    expect_value(6, credited == min_written && reads == credited - first_symbol0(), $sformatf("credited %0d, read %0d, least written %0d", credited, reads, min_written));
    expect_value(3, most_records == 3 && drop_count == 0, $sformatf("at most %0d records, %0d drops", most_records, drop_count));
    finish("two_symbols", 1);

    // remote 3 rejoins 128 ahead, so the start of symbol it holds beyond the others comes from before its join;
    // then every other remote leaves and remote 3 alone defines the tags
    lead[0] = 0;
    lead[1] = 10;
    lead[2] = 20;
    lead[3] = 128;
    start("join_leading");
    run_cycles(3000);
    set_enable(3, 0);
    run_cycles(600);
    set_enable(3, 1);
    run_cycles(5000);
    expect_value(3, joined == 4'hf && join_count == 2 && drop_count == 0, $sformatf("joined %b, joins %0d, drops %0d", joined, join_count, drop_count));
    expect_value(3, inserts == 1, $sformatf("%0d records from before the join", inserts));
    set_enable(0, 0);
    set_enable(1, 0);
    set_enable(2, 0);
    run_cycles(3000);
    for (r = 0; r < 4; r = r + 1)
      source_on[r] = 0;
    run_cycles(400);
    expect_value(6, credited == min_written, $sformatf("credited %0d, least written %0d", credited, min_written));
    expect_value(3, drop_count == 0 && joined == 4'b1000, $sformatf("drops %0d, joined %b", drop_count, joined));
    finish("join_leading", 0);

    // symbols of 24 res break the limit of the specification: the leader finds the record queue full and is
    // dropped while the others stay joined; what follows its rejoin is not checked
    res_per_carrier = 24;
    lead[0] = 0;
    lead[1] = 0;
    lead[2] = 0;
    lead[3] = 128;
    model_off = 1;
    start("records_full");
    run_cycles(3000);
    expect_value(3, first_drop == 3 && joined_at_drop == 4'b0111, $sformatf("first drop %0d, joined %b then", first_drop, joined_at_drop));
    expect_value(3, most_records == 4, $sformatf("at most %0d records", most_records));
    finish("records_full", 0);
    model_off = 0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "unit test failed");
    $finish;
  end

endmodule
