`timescale 1ns/1ps

module tb_wstore;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0]   joined = 4'hf;
  logic [3:0]   remote_en = 4'hf;
  logic [3:0]   dropped = 4'h0;
  logic [1:0]   prefetch_request = 2'b00;
  logic [1:0]   prefetch_slot = 2'b00;
  logic [13:0]  prefetch_rb = 14'd0;
  wire  [1:0]   prefetch_grant;
  logic [1:0]   write_request = 2'b00;
  logic [1:0]   write_slot = 2'b00;
  logic [13:0]  write_rb = 14'd0;
  logic [7:0]   write_mask = 8'hff;
  logic [191:0] write_data = 192'd0;
  wire  [1:0]   write_grant;
  wire  [383:0] next_weight;
  wire  [1:0]   pwr_valid;
  wire  [3:0]   pwr_carrier;
  wire  [1:0]   pwr_wvalid;
  wire  [51:0]  pwr_data;

  mrc_wstore #(
    .LANES (2)
  ) u_wstore (
    .clk              (clk),
    .rst_n            (rst_n),
    .joined           (joined),
    .remote_en        (remote_en),
    .dropped          (dropped),
    .prefetch_request (prefetch_request),
    .prefetch_slot    (prefetch_slot),
    .prefetch_rb      (prefetch_rb),
    .prefetch_grant   (prefetch_grant),
    .write_request    (write_request),
    .write_slot       (write_slot),
    .write_rb         (write_rb),
    .write_mask       (write_mask),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .next_weight      (next_weight),
    .pwr_valid        (pwr_valid),
    .pwr_carrier      (pwr_carrier),
    .pwr_wvalid       (pwr_wvalid),
    .pwr_data         (pwr_data)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic store_word(int r, logic [7:0] address, logic [47:0] word);
    case (r)
      0: u_wstore.remote[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      1: u_wstore.remote[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      2: u_wstore.remote[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      default: u_wstore.remote[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
    endcase
  endtask

  function automatic logic [47:0] word_of(int r, logic [7:0] address);
    case (r)
      0: return u_wstore.remote[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return u_wstore.remote[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return u_wstore.remote[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return u_wstore.remote[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  function automatic logic [23:0] next_of(int lane, int slot, int r);
    return next_weight[192 * lane + 96 * slot + 24 * r +: 24];
  endfunction

  function automatic longint power_of(logic [23:0] w);
    return longint'($signed(w[11:0])) * longint'($signed(w[11:0])) +
           longint'($signed(w[23:12])) * longint'($signed(w[23:12]));
  endfunction

  // pwr results by lane, with the cycle they appeared
  int     pwr_seen [2];
  int     pwr_at [2];
  logic   pwr_last_wvalid [2];
  longint pwr_last_data [2];

  always @(posedge clk) begin
    #1;
    for (int l = 0; l < 2; l++)
      if (pwr_valid[l]) begin
        pwr_seen[l]++;
        pwr_at[l] = cycle;
        pwr_last_wvalid[l] = pwr_wvalid[l];
        pwr_last_data[l] = pwr_data[26 * l +: 26];
        check(pwr_carrier[2 * l +: 2] == {1'b0, l[0]} || pwr_carrier[2 * l +: 2] == {1'b1, l[0]},
              $sformatf("pwr carrier of lane %0d", l));
      end
  end

  int waited;

  // requests are raised between edges and dropped after the edge that grants them
  task automatic prefetch(int lane, int slot, int rb);
    @(negedge clk);
    prefetch_request[lane] = 1'b1;
    prefetch_slot[lane] = slot[0];
    prefetch_rb[7 * lane +: 7] = rb[6:0];
    do @(posedge clk); while (!prefetch_grant[lane]);
    @(negedge clk);
    prefetch_request[lane] = 1'b0;
    repeat (10) @(negedge clk);
  endtask

  task automatic write(int lane, int slot, int rb, logic [95:0] data, logic [3:0] mask);
    @(negedge clk);
    write_request[lane] = 1'b1;
    write_slot[lane] = slot[0];
    write_rb[7 * lane +: 7] = rb[6:0];
    write_mask[4 * lane +: 4] = mask;
    write_data[96 * lane +: 96] = data;
    do @(posedge clk); while (!write_grant[lane]);
    @(negedge clk);
    write_request[lane] = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  logic [95:0] first_data;
  logic [95:0] second_data;
  logic [95:0] old_data;
  bit          all_zero;
  bit          all_equal;
  longint      power;

  initial begin
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++)
        store_word(r, a[7:0], {$urandom, $urandom});
    pwr_seen[0] = 0;
    pwr_seen[1] = 0;
    first_data = {$urandom, $urandom, $urandom};
    second_data = {$urandom, $urandom, $urandom};

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // no weight is valid after reset
    prefetch(0, 0, 3);
    all_zero = 1;
    for (int r = 0; r < 4; r++)
      all_zero &= next_of(0, 0, r) == 24'd0;
    check(all_zero, "weights read as zero before any estimate");
    check(pwr_seen[0] == 1 && !pwr_last_wvalid[0] && pwr_last_data[0] == 0, "pwr zero and not valid after reset");

    // rb 0 written: pending only, so a prefetch of an rb other than 0 still reads zero
    write(0, 0, 0, first_data, 4'hf);
    write(0, 0, 3, second_data, 4'hf);
    prefetch(0, 0, 3);
    all_zero = 1;
    for (int r = 0; r < 4; r++)
      all_zero &= next_of(0, 0, r) == 24'd0;
    check(all_zero, "rb 3 read as zero before the prefetch of rb 0 that sets the valid bits");

    // the prefetch of rb 0 sets the valid bits and reads the new weights
    prefetch(0, 0, 0);
    all_equal = 1;
    for (int r = 0; r < 4; r++)
      all_equal &= next_of(0, 0, r) == first_data[24 * r +: 24];
    check(all_equal, "rb 0 read with the valid bits set");
    power = 0;
    for (int r = 0; r < 4; r++)
      power += power_of(first_data[24 * r +: 24]);
    check(pwr_last_wvalid[0] && pwr_last_data[0] == power, "pwr of rb 0");
    prefetch(0, 0, 3);
    all_equal = 1;
    for (int r = 0; r < 4; r++)
      all_equal &= next_of(0, 0, r) == second_data[24 * r +: 24];
    check(all_equal, "rb 3 read once valid");

    // a write replaces only its carrier's half of the word
    for (int r = 0; r < 4; r++)
      old_data[24 * r +: 24] = word_of(r, 8'd3)[47:24];
    write(0, 1, 3, first_data, 4'hf);
    all_equal = 1;
    for (int r = 0; r < 4; r++)
      all_equal &= word_of(r, 8'd3) == {first_data[24 * r +: 24], second_data[24 * r +: 24]};
    check(all_equal, "half-word write of carrier 2 keeps carrier 0");

    // a prefetch and a write of the same word in one cycle: the prefetch goes first and reads the old weight
    @(negedge clk);
    write_request[0] = 1'b1;
    write_slot[0] = 1'b0;
    write_rb[6:0] = 7'd3;
    write_mask[3:0] = 4'hf;
    write_data[95:0] = first_data;
    prefetch_request[0] = 1'b1;
    prefetch_slot[0] = 1'b0;
    prefetch_rb[6:0] = 7'd3;
    @(posedge clk);
    check(prefetch_grant[0] && !write_grant[0], "prefetch granted ahead of the write");
    @(negedge clk);
    prefetch_request[0] = 1'b0;
    waited = 0;
    while (!write_grant[0]) begin
      @(posedge clk);
      waited++;
    end
    check(waited <= 2, "write granted in a later cycle");
    @(negedge clk);
    write_request[0] = 1'b0;
    repeat (8) @(negedge clk);
    all_equal = 1;
    for (int r = 0; r < 4; r++)
      all_equal &= next_of(0, 0, r) == second_data[24 * r +: 24];
    check(all_equal, "prefetch meeting a write returns the old weight");
    all_equal = 1;
    for (int r = 0; r < 4; r++)
      all_equal &= word_of(r, 8'd3)[23:0] == first_data[24 * r +: 24];
    check(all_equal, "the write follows the prefetch");

    // prefetches of both lanes in one cycle are six cycles apart, lane 0 first
    write(1, 0, 0, second_data, 4'hf);
    @(negedge clk);
    prefetch_request = 2'b11;
    prefetch_slot = 2'b00;
    prefetch_rb = {7'd0, 7'd3};
    @(posedge clk);
    check(prefetch_grant == 2'b01, "lane 0 prefetch first");
    @(negedge clk);
    prefetch_request[0] = 1'b0;
    waited = 0;
    while (!prefetch_grant[1]) begin
      @(posedge clk);
      waited++;
    end
    check(waited == 6, $sformatf("lane 1 granted six cycles later (%0d)", waited));
    @(negedge clk);
    prefetch_request[1] = 1'b0;
    repeat (12) @(negedge clk);
    check(pwr_at[1] - pwr_at[0] >= 6, "pwr of the two lanes six cycles apart");
    all_equal = 1;
    for (int r = 0; r < 4; r++)
      all_equal &= next_of(1, 0, r) == second_data[24 * r +: 24];
    check(all_equal, "lane 1 rb 0 read");

    // a drop of remote 1, a new enable of remote 2 and remote 3 leaving clear or mask their weights
    @(negedge clk);
    dropped = 4'b0010;
    @(negedge clk);
    dropped = 4'b0000;
    remote_en = 4'b1011;
    @(negedge clk);
    remote_en = 4'b1111;
    joined = 4'b0111;
    @(negedge clk);
    prefetch(0, 0, 3);
    check(next_of(0, 0, 0) == first_data[23:0] && next_of(0, 0, 1) == 0 && next_of(0, 0, 2) == 0 &&
          next_of(0, 0, 3) == 0, "cleared and absent remotes read as zero");
    check(pwr_last_data[0] == power_of(first_data[23:0]) && pwr_last_wvalid[0], "pwr of the remaining remote");
    old_data = {word_of(3, 8'd3)[23:0], word_of(2, 8'd3)[23:0], word_of(1, 8'd3)[23:0], word_of(0, 8'd3)[23:0]};
    write(0, 0, 3, second_data, 4'hf);
    check(word_of(3, 8'd3)[23:0] == old_data[95:72] && word_of(0, 8'd3)[23:0] == second_data[23:0],
          "no weight written for a remote that is not joined");

    // the cleared remotes become valid again only through an rb 0 write and the prefetch of rb 0
    prefetch(0, 0, 0);
    check(next_of(0, 0, 1) == 0 && next_of(0, 0, 2) == 0, "cleared remotes stay invalid without a new rb 0 weight");
    write(0, 0, 0, first_data, 4'hf);
    prefetch(0, 0, 0);
    check(next_of(0, 0, 1) == first_data[47:24] && next_of(0, 0, 2) == first_data[71:48] && next_of(0, 0, 3) == 0,
          "valid again after the rb 0 write and its prefetch");

    $display("tb_wstore: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_wstore failed");
    $finish;
  end

endmodule
