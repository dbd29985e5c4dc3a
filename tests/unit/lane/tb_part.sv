`timescale 1ns/1ps

module tb_part;

  parameter LANES = 2;

  localparam CARRIERS = (LANES == 2) ? 4 : 2;
  localparam SPACING = (LANES == 2) ? 2 : 4;
  localparam RB_COUNT = 6;
  localparam LENGTH = 12000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // signals read by the alignment stand-in
  logic [1:0]  el_valid;
  logic [3:0]  el_remote;
  logic [63:0] el_data;
  logic [1:0]  el_first;
  logic [15:0] el_tag;
  logic [1:0]  el_commit;
  logic        re_sos;
  logic [1:0]  lane_busy;
  logic [3:0]  joined;
  logic [3:0]  dropped;
  logic [7:0]  head;

  logic        align_go;
  logic        align_commit;
  logic        refi_valid;
  logic [1:0]  refi_carrier;
  logic [31:0] refi_data;
  logic [3:0]  pcfg_remote_en;
  logic [3:0]  pcfg_carrier_en;
  logic [6:0]  pcfg_rb_count;
  logic [11:0] pcfg_ref_sel;
  logic [4:0]  pcfg_weight_shift;

  wire [LANES-1:0]    psum_valid;
  wire [8*LANES-1:0]  psum_tag;
  wire [LANES-1:0]    psum_first;
  wire [LANES-1:0]    psum_commit;
  wire [31*LANES-1:0] psum_i;
  wire [31*LANES-1:0] psum_q;
  wire [LANES-1:0]    pwr_valid;
  wire [2*LANES-1:0]  pwr_carrier;
  wire [LANES-1:0]    pwr_wvalid;
  wire [26*LANES-1:0] pwr_data;
  wire [3:0]          pcfg_joined;
  wire [3:0]          pcfg_misaligned;
  wire [3:0]          pcfg_skipped;
  wire [7:0]          scan_out;
  wire [3:0]          rem_ready;
  wire                align_adv;
  wire                align_active;
  wire                align_pend;
  wire                align_ready;
  wire [7:0]          align_head;
  wire                refo_valid;
  wire [1:0]          refo_carrier;
  wire [31:0]         refo_data;

  mrc_part #(
    .LANES (LANES)
  ) u_part (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .rem_data          (160'd0),
    .rem_valid         (4'd0),
    .rem_ready         (rem_ready),
    .align_go          (align_go),
    .align_join        (1'b0),
    .align_arm         (1'b0),
    .align_commit      (align_commit),
    .align_past        (1'b0),
    .align_adv         (align_adv),
    .align_active      (align_active),
    .align_pend        (align_pend),
    .align_ready       (align_ready),
    .align_head        (align_head),
    .refo_valid        (refo_valid),
    .refo_carrier      (refo_carrier),
    .refo_data         (refo_data),
    .refi_valid        (refi_valid),
    .refi_carrier      (refi_carrier),
    .refi_data         (refi_data),
    .psum_valid        (psum_valid),
    .psum_tag          (psum_tag),
    .psum_first        (psum_first),
    .psum_commit       (psum_commit),
    .psum_i            (psum_i),
    .psum_q            (psum_q),
    .pwr_valid         (pwr_valid),
    .pwr_carrier       (pwr_carrier),
    .pwr_wvalid        (pwr_wvalid),
    .pwr_data          (pwr_data),
    .pcfg_remote_en    (pcfg_remote_en),
    .pcfg_carrier_en   (pcfg_carrier_en),
    .pcfg_rb_count     (pcfg_rb_count),
    .pcfg_ref_sel      (pcfg_ref_sel),
    .pcfg_weight_shift (pcfg_weight_shift),
    .pcfg_joined       (pcfg_joined),
    .pcfg_misaligned   (pcfg_misaligned),
    .pcfg_skipped      (pcfg_skipped)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // schedule of what the alignment unit presents, by cycle
  logic        s_go [LENGTH];
  logic [7:0]  s_head [LENGTH];
  logic        s_commit_go [LENGTH];
  logic [1:0]  s_valid [LENGTH];
  logic [3:0]  s_remote [LENGTH];
  logic [63:0] s_data [LENGTH];
  logic [1:0]  s_first [LENGTH];
  logic [15:0] s_tag [LENGTH];
  logic [1:0]  s_commit [LENGTH];
  logic        s_sos [LENGTH];
  logic [1:0]  s_busy [LENGTH];
  logic        s_refv [LENGTH];
  logic [1:0]  s_refc [LENGTH];
  logic [31:0] s_refd [LENGTH];
  logic [4:0]  s_shift [LENGTH];
  logic [3:0]  s_carrier_en [LENGTH];

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    align_go <= s_go[cycle];
    head <= s_head[cycle];
    align_commit <= s_commit_go[cycle];
    el_valid <= s_valid[cycle];
    el_remote <= s_remote[cycle];
    el_data <= s_data[cycle];
    el_first <= s_first[cycle];
    el_tag <= s_tag[cycle];
    el_commit <= s_commit[cycle];
    re_sos <= s_sos[cycle];
    lane_busy <= s_busy[cycle];
    refi_valid <= s_refv[cycle];
    refi_carrier <= s_refc[cycle];
    refi_data <= s_refd[cycle];
    pcfg_weight_shift <= s_shift[cycle];
    pcfg_carrier_en <= s_carrier_en[cycle];
  end

  // settings on pcfg_* from cycle t on
  task automatic configure(int t, int shift, logic [3:0] carrier_en);
    for (int n = t; n < LENGTH; n++) begin
      s_shift[n] = shift[4:0];
      s_carrier_en[n] = carrier_en;
    end
  endtask

  // reference model of the lanes and the weight store
  logic [23:0] memory [4][4][128];
  logic        valid [4][4];
  logic        pending [4][4];
  logic [23:0] current [4][4];
  logic [23:0] following [4][4];
  longint      h_i [4][4];
  longint      h_q [4][4];
  logic        estimate_ok [4];
  int          re_index [4];
  int          rb_index [4];
  int          shift_model;
  int          skipped_expected [4];
  int          skipped_seen [4];

  typedef struct {
    logic [7:0] tag;
    logic       first;
    logic       commit;
    longint     i;
    longint     q;
    int         id;
  } psum_t;

  typedef struct {
    logic [1:0] carrier;
    logic       wvalid;
    longint     data;
    int         id;
    logic [3:0] remotes;
    int         part;
  } pwr_t;

  psum_t psum_expected [2][$];
  pwr_t  pwr_expected [2][$];
  int    psum_cycle [int];
  int    go_cycle [int];
  int    pwr_after_go_least = 1000;
  int    pwr_after_go_most = 0;
  int    pwr_lead_least = 1000;
  int    pwr_cycle [4];
  int    re_count = 0;
  int    takeback_cycle [2];
  int    hold_start [4];
  int    hold_length [4];

  function automatic logic [11:0] saturate(longint value);
    if (value > 2047)
      return 12'h7ff;
    if (value < -2048)
      return 12'h800;
    return value[11:0];
  endfunction

  function automatic logic [11:0] round_weight(longint h, int shift);
    longint value;
    value = (shift == 0) ? h : ((h + (longint'(1) << (shift - 1))) >>> shift);
    return saturate(value);
  endfunction

  function automatic longint wi(logic [23:0] w);
    return longint'($signed(w[11:0]));
  endfunction

  function automatic longint wq(logic [23:0] w);
    return longint'($signed(w[23:12]));
  endfunction

  function automatic longint xi(logic [31:0] x);
    return longint'($signed(x[15:0]));
  endfunction

  function automatic longint xq(logic [31:0] x);
    return longint'($signed(x[31:16]));
  endfunction

  // one re read at cycle t
  function automatic void plan_re(int t, int carrier, bit sos, int symbol, bit reference, bit reference_valid, bit commit);
    logic [31:0] x [4];
    logic [31:0] reference_data;
    logic [7:0]  tag;
    int          lane;
    int          index;
    int          rb;
    int          rb_next;
    bit          first;
    bit          last;
    psum_t       p;
    pwr_t        w;
    longint      power;

    lane = carrier % LANES;
    tag = {reference, sos, symbol[3:0], carrier[1:0]};
    for (int r = 0; r < 4; r++) begin
      x[r] = $urandom;
      x[r][15:0] = $signed(x[r][15:0]) >>> ($urandom % 9);
      x[r][31:16] = $signed(x[r][31:16]) >>> ($urandom % 9);
      if ($urandom % 50 == 0)
        x[r] = 32'h80008000;
      if (!joined[r])
        x[r] = 32'd0;
    end
    reference_data = $urandom;
    reference_data[15:0] = $signed(reference_data[15:0]) >>> ($urandom % 6);
    reference_data[31:16] = $signed(reference_data[31:16]) >>> ($urandom % 6);

    s_go[t] = 1'b1;
    go_cycle[re_count] = t;
    s_head[t] = tag;
    s_commit_go[t] = commit;
    for (int k = 0; k < 4; k++) begin
      s_valid[t + 2 + k][lane] = 1'b1;
      s_remote[t + 2 + k][2 * lane +: 2] = k[1:0];
      s_data[t + 2 + k][32 * lane +: 32] = x[k];
      s_first[t + 2 + k][lane] = k == 0;
      s_tag[t + 2 + k][8 * lane +: 8] = (k == 0) ? tag : 8'd0;
      s_commit[t + 2 + k][lane] = (k == 0) && commit;
    end
    s_sos[t + 2] = sos;
    for (int k = 0; k <= 5; k++)
      s_busy[t + k][lane] = 1'b1;
    s_refv[t + 7] = reference && reference_valid;
    s_refc[t + 7] = carrier[1:0];
    s_refd[t + 7] = reference_data;

    if (sos) begin
      for (int c = 0; c < 4; c++) begin
        re_index[c] = 0;
        rb_index[c] = 0;
      end
    end
    index = re_index[carrier];
    rb = rb_index[carrier];
    first = index == 0;
    last = index == 11;
    rb_next = (rb == RB_COUNT - 1) ? 0 : rb + 1;

    if (first) begin
      power = 0;
      w.wvalid = 1'b0;
      for (int r = 0; r < 4; r++) begin
        current[carrier][r] = following[carrier][r];
        if (rb_next == 0)
          valid[carrier][r] = pending[carrier][r];
        following[carrier][r] = (valid[carrier][r] && joined[r]) ? memory[r][carrier][rb_next] : 24'd0;
        w.wvalid |= valid[carrier][r] && joined[r];
        power += wi(following[carrier][r]) * wi(following[carrier][r]) +
                 wq(following[carrier][r]) * wq(following[carrier][r]);
      end
      w.carrier = carrier[1:0];
      w.data = power;
      w.id = re_count;
      w.remotes = 4'd0;
      w.part = 0;
      pwr_expected[lane].push_back(w);
    end

    p.tag = tag;
    p.first = first;
    p.commit = commit;
    p.i = 0;
    p.q = 0;
    p.id = re_count;
    for (int r = 0; r < 4; r++) begin
      p.i += xi(x[r]) * wi(current[carrier][r]) + xq(x[r]) * wq(current[carrier][r]);
      p.q += xq(x[r]) * wi(current[carrier][r]) - xi(x[r]) * wq(current[carrier][r]);
    end
    psum_expected[lane].push_back(p);

    if (reference) begin
      for (int r = 0; r < 4; r++) begin
        if (first) begin
          h_i[carrier][r] = 0;
          h_q[carrier][r] = 0;
        end
        h_i[carrier][r] += xi(x[r]) * xi(reference_data) + xq(x[r]) * xq(reference_data);
        h_q[carrier][r] += xq(x[r]) * xi(reference_data) - xi(x[r]) * xq(reference_data);
      end
      estimate_ok[carrier] = (first || estimate_ok[carrier]) && reference_valid;
      if (last) begin
        if (estimate_ok[carrier]) begin
          for (int r = 0; r < 4; r++) begin
            if (joined[r]) begin
              memory[r][carrier][rb] = {round_weight(h_q[carrier][r], shift_model), round_weight(h_i[carrier][r], shift_model)};
              if (rb == 0)
                pending[carrier][r] = 1'b1;
            end
          end
        end else begin
          skipped_expected[carrier]++;
        end
      end
    end

    re_index[carrier] = last ? 0 : index + 1;
    rb_index[carrier] = last ? rb_next : rb;
    re_count++;
  endfunction

  // one pass of a take-back, carrier slot by slot, each in five packets that add 2^28 - d in the top's
  // accumulator and carry whether a joined remote that stays has a valid weight for the carrier; the
  // prefetched weights of the remotes are cleared after it
  function automatic void plan_takeback(logic [3:0] remotes);
    for (int k = 0; k < 2 * LANES; k++) begin
      int     lane;
      int     carrier;
      longint power;
      pwr_t   w;
      lane = (LANES == 2) ? k / 2 : 0;
      carrier = (LANES == 2) ? 2 * (k % 2) + lane : k;
      power = 0;
      w.wvalid = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (remotes[r])
          power += wi(following[carrier][r]) * wi(following[carrier][r]) +
                   wq(following[carrier][r]) * wq(following[carrier][r]);
        else
          w.wvalid |= valid[carrier][r] && joined[r];
      end
      w.carrier = carrier[1:0];
      w.id = -1;
      w.remotes = remotes;
      for (int n = 0; n < 5; n++) begin
        if (n == 0)
          w.data = ((longint'(1) << 26) - power) % (longint'(1) << 26);
        else if (power == 0)
          w.data = 0;
        else
          w.data = (n == 4) ? 3 : (longint'(1) << 26) - 1;
        w.part = n;
        pwr_expected[lane].push_back(w);
      end
    end
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        if (remotes[r])
          following[c][r] = 24'd0;
  endfunction

  // one symbol of every carrier from cycle t; returns the cycle after it
  function automatic int plan_symbol(int t, int symbol, bit reference, int missing_carrier, int missing_index,
                                     bit commit);
    for (int index = 0; index < 12 * RB_COUNT; index++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        plan_re(t, c, index == 0 && c == 0, symbol, reference, !(c == missing_carrier && index == missing_index),
                commit && index == 0 && c == 0);
        t += SPACING;
      end
    end
    return t;
  endfunction

  // hardware weight word of remote r, carrier c, rb b
  function automatic logic [23:0] stored(int r, int c, int b);
    logic [47:0] word;
    logic [7:0]  address;
    address = {c[0], b[6:0]};
    case (r)
      0: word = u_part.u_wstore.remote[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: word = u_part.u_wstore.remote[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: word = u_part.u_wstore.remote[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: word = u_part.u_wstore.remote[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
    return c[1] ? word[47:24] : word[23:0];
  endfunction

  task automatic store_word(int r, logic [7:0] address, logic [47:0] word);
    case (r)
      0: u_part.u_wstore.remote[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      1: u_part.u_wstore.remote[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      2: u_part.u_wstore.remote[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      default: u_part.u_wstore.remote[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
    endcase
  endtask

  task automatic check_memory(string when);
    int wrong;
    wrong = 0;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < CARRIERS; c++)
        for (int b = 0; b < RB_COUNT; b++)
          if (stored(r, c, b) !== memory[r][c][b]) begin
            wrong++;
            if (wrong <= 3)
              $display("  weight r%0d c%0d rb%0d: %h, expected %h", r, c, b, stored(r, c, b), memory[r][c][b]);
          end
    check(wrong == 0, $sformatf("weights in the store %s (%0d wrong)", when, wrong));
  endtask

  // output checks
  always @(posedge clk) begin
    #1;
    for (int l = 0; l < LANES; l++) begin
      if (psum_valid[l]) begin
        if (psum_expected[l].size() == 0) begin
          check(0, $sformatf("psum of lane %0d without an re", l));
        end else begin
          psum_t p;
          p = psum_expected[l].pop_front();
          check(psum_tag[8 * l +: 8] == p.tag && psum_first[l] == p.first && psum_commit[l] == p.commit,
                $sformatf("psum tag of re %0d, lane %0d", p.id, l));
          check(longint'($signed(psum_i[31 * l +: 31])) == p.i && longint'($signed(psum_q[31 * l +: 31])) == p.q,
                $sformatf("psum of re %0d, lane %0d: %0d %0d, expected %0d %0d", p.id, l,
                          $signed(psum_i[31 * l +: 31]), $signed(psum_q[31 * l +: 31]), p.i, p.q));
          psum_cycle[p.id] = cycle;
          check(cycle - go_cycle[p.id] == 7, $sformatf("psum of re %0d at edge %0d after its align_go", p.id,
                cycle - go_cycle[p.id]));
          if (p.first && pwr_cycle[p.tag[1:0]] >= 0) begin
            check(cycle - pwr_cycle[p.tag[1:0]] >= 24,
                  $sformatf("pwr %0d cycles ahead of psum of re %0d", cycle - pwr_cycle[p.tag[1:0]], p.id));
            if (cycle - pwr_cycle[p.tag[1:0]] < pwr_lead_least)
              pwr_lead_least = cycle - pwr_cycle[p.tag[1:0]];
          end
        end
      end
      if (pwr_valid[l]) begin
        if (pwr_expected[l].size() == 0) begin
          check(0, $sformatf("pwr of lane %0d without a prefetch", l));
        end else begin
          pwr_t w;
          w = pwr_expected[l].pop_front();
          if (w.remotes == 4'd0) begin
            check(pwr_carrier[2 * l +: 2] == w.carrier && pwr_wvalid[l] == w.wvalid && longint'(pwr_data[26 * l +: 26]) == w.data,
                  $sformatf("pwr of re %0d, lane %0d: c%0d %0d %0d, expected c%0d %0d %0d", w.id, l, pwr_carrier[2 * l +: 2],
                            pwr_wvalid[l], pwr_data[26 * l +: 26], w.carrier, w.wvalid, w.data));
            check(psum_cycle.exists(w.id) && psum_cycle[w.id] < cycle, $sformatf("pwr after psum of re %0d", w.id));
            pwr_cycle[w.carrier] = cycle;
            if (cycle - go_cycle[w.id] < pwr_after_go_least)
              pwr_after_go_least = cycle - go_cycle[w.id];
            if (cycle - go_cycle[w.id] > pwr_after_go_most)
              pwr_after_go_most = cycle - go_cycle[w.id];
          end else begin
            check(pwr_carrier[2 * l +: 2] == w.carrier && pwr_wvalid[l] == w.wvalid && longint'(pwr_data[26 * l +: 26]) == w.data,
                  $sformatf("take-back %0d of remotes %b, lane %0d: c%0d %0d %0d, expected c%0d %0d %0d", w.part, w.remotes, l,
                            pwr_carrier[2 * l +: 2], pwr_wvalid[l], pwr_data[26 * l +: 26], w.carrier, w.wvalid, w.data));
            check((pcfg_misaligned & w.remotes) == w.remotes,
                  $sformatf("take-back %0d of remotes %b, carrier %0d, within their hold", w.part, w.remotes, w.carrier));
            check(psum_expected[0].size() == 0 && psum_expected[1].size() == 0,
                  $sformatf("take-back %0d of remotes %b, carrier %0d, after the psum of every re read", w.part, w.remotes,
                            w.carrier));
            if (w.part != 0)
              check(cycle == takeback_cycle[l] + 1, $sformatf("take-back %0d of remotes %b, carrier %0d, %0d cycles after the one before",
                    w.part, w.remotes, w.carrier, cycle - takeback_cycle[l]));
            takeback_cycle[l] = cycle;
          end
        end
      end
    end
    for (int c = 0; c < 4; c++)
      if (pcfg_skipped[c])
        skipped_seen[c]++;
    for (int r = 0; r < 4; r++) begin
      if (pcfg_misaligned[r] && hold_start[r] < 0)
        hold_start[r] = cycle;
      if (!pcfg_misaligned[r] && hold_start[r] >= 0) begin
        hold_length[r] = cycle - hold_start[r];
        hold_start[r] = -1;
      end
    end
  end

  // lane clock edges
  int lane_edges [2];

  always @(posedge u_part.lane[0].lane_clock)
    lane_edges[0]++;

  if (LANES == 2) begin : second
    always @(posedge u_part.lane[1].lane_clock)
      lane_edges[1]++;
  end

  task automatic wait_until(int t);
    while (cycle < t)
      @(posedge clk);
  endtask

  int t;

  initial begin
    for (int n = 0; n < LENGTH; n++) begin
      s_go[n] = 0;
      s_head[n] = $urandom;
      s_commit_go[n] = 0;
      s_valid[n] = 0;
      s_remote[n] = 0;
      s_data[n] = 0;
      s_first[n] = 0;
      s_tag[n] = 0;
      s_commit[n] = 0;
      s_sos[n] = 0;
      s_busy[n] = 0;
      s_refv[n] = 0;
      s_refc[n] = 0;
      s_refd[n] = $urandom;
    end
    for (int c = 0; c < 4; c++) begin
      re_index[c] = 0;
      rb_index[c] = 0;
      skipped_expected[c] = 0;
      skipped_seen[c] = 0;
      pwr_cycle[c] = -1;
      hold_start[c] = -1;
      hold_length[c] = 0;
      for (int r = 0; r < 4; r++) begin
        valid[c][r] = 0;
        pending[c][r] = 0;
        following[c][r] = 0;
        current[c][r] = 0;
      end
    end
    joined = 4'hf;
    dropped = 4'h0;
    pcfg_remote_en = 4'hf;
    pcfg_rb_count = RB_COUNT;
    pcfg_ref_sel = 12'd0;
    configure(0, 20, (LANES == 2) ? 4'hf : 4'h3);
    shift_model = 20;

    // memory starts with known contents
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++) begin
        logic [47:0] word;
        word = {$urandom, $urandom};
        store_word(r, a[7:0], word);
        for (int b = 0; b < 128; b++)
          for (int c = 0; c < 4; c++)
            if (a == {c[0], b[6:0]})
              memory[r][c][b] = c[1] ? word[47:24] : word[23:0];
      end

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // configuration applied while nothing is read
    t = cycle + 4;
    s_commit_go[t] = 1'b1;
    t += 10;

    t = plan_symbol(t, 3, 1, -1, -1, 0);
    t = plan_symbol(t, 4, 0, -1, -1, 0);
    wait_until(t + 30);
    check_memory("after the first reference symbol");

    // weight valid bits cleared by a drop of remote 2 and a new enable of remote 1
    // The lanes are idle, so the take-back of remote 2 starts at once, and the disable of remote 1 in the next
    // cycle is taken back in a second pass. No re is read until the hold ends, as the top does.
    // The drop clears the valid bits of remote 2 before its pass starts. Remote 1 is enabled again during the
    // first pass, so the model keeps its bits until then, and remotes 0 and 3 set pwr_wvalid in every slot anyway.
    @(negedge clk);
    dropped = 4'b0100;
    for (int c = 0; c < 4; c++) begin
      valid[c][2] = 0;
      pending[c][2] = 0;
    end
    plan_takeback(4'b0100);
    plan_takeback(4'b0010);
    @(negedge clk);
    dropped = 4'b0000;
    pcfg_remote_en = 4'b1101;
    repeat (3) @(negedge clk);
    pcfg_remote_en = 4'b1111;
    repeat (3) @(negedge clk);
    for (int c = 0; c < 4; c++) begin
      valid[c][1] = 0;
      pending[c][1] = 0;
    end
    while (pcfg_misaligned != 4'd0 && cycle < t + 400)
      @(negedge clk);
    check(pcfg_misaligned == 4'd0, $sformatf("hold ended by cycle %0d", t + 400));
    check(hold_length[2] == ((LANES == 1) ? 27 : 51), $sformatf("hold of %0d cycles after the drop of idle lanes",
          hold_length[2]));
    check(pwr_expected[0].size() == 0 && pwr_expected[1].size() == 0, "take-backs sent within the hold");
    t = cycle + 4;
    t = plan_symbol(t, 5, 0, -1, -1, 0);

    // a missing reference skips one rb of carrier 1
    t = plan_symbol(t, 10, 1, 1, 3 * 12 + 5, 0);
    wait_until(t + 30);
    check_memory("after a skipped rb");

    // remote 3 leaves; the weight shift changes from a start of symbol between two reference symbols
    @(negedge clk);
    joined = 4'b0111;
    t = cycle + 4;
    t = plan_symbol(t, 10, 1, -1, -1, 0);
    configure(t, 17, (LANES == 2) ? 4'hf : 4'h3);
    shift_model = 17;
    t = plan_symbol(t, 11, 1, -1, -1, 1);

    // carriers switched off from a start of symbol: the lanes finish their work on their own gated clocks
    configure(t, 17, 4'h0);
    t = plan_symbol(t, 12, 1, -1, -1, 1);
    wait_until(t + 40);
    check_memory("after reference symbols with the carriers off");
    lane_edges[0] = 0;
    lane_edges[1] = 0;
    repeat (30) @(posedge clk);
    check(lane_edges[0] == 0 && lane_edges[1] == 0, "lane clocks stop when idle with the carriers off");
    t = cycle + 4;
    t = plan_symbol(t, 13, 0, -1, -1, 0);
    wait_until(t + 40);

    for (int l = 0; l < LANES; l++) begin
      check(psum_expected[l].size() == 0, $sformatf("every psum of lane %0d seen", l));
      check(pwr_expected[l].size() == 0, $sformatf("every pwr of lane %0d seen", l));
    end
    for (int c = 0; c < CARRIERS; c++)
      check(skipped_seen[c] == skipped_expected[c], $sformatf("carrier %0d skipped %0d times, expected %0d", c,
            skipped_seen[c], skipped_expected[c]));
    check(skipped_expected[1] == 1, "the skip case was planned");

    $display("pwr at edge %0d to %0d after the align_go of the first re of the rb before, at least %0d cycles ahead of its psum",
             pwr_after_go_least, pwr_after_go_most, pwr_lead_least);
    $display("hold of %0d cycles for the drop of remote 2, %0d for the disable of remote 1 in the second pass", hold_length[2],
             hold_length[1]);
    $display("tb_part LANES=%0d: %0d passed, %0d failed", LANES, passed, failed);
    if (failed != 0)
      $fatal(1, "tb_part failed");
    $finish;
  end

endmodule
