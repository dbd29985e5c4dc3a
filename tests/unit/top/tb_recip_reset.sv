module tb_recip_reset;

  int passed = 0;
  int failed = 0;

  // edges at 10, 30, 50 and so on; resets move at even offsets from an edge, samples are taken at odd ones
  bit clk = 1'b0;

  always #10 clk = ~clk;

  // one leaf of the reset tree for each unit
  bit cfg_rst_n = 1'b0;
  bit combine_rst_n = 1'b0;

  logic [31:0] cfg_data = '0;
  logic cfg_valid = 1'b0;
  wire cfg_ready;
  wire commit_eligible;
  wire commit_pending;
  wire [15:0] remote_en;
  wire [3:0] carrier_en;
  wire [6:0] rb_count;
  wire [4:0] weight_shift;
  wire [15:0] out_scale;
  wire [47:0] ref_sel;
  wire [1:0] recip_request;
  wire recip_write;
  wire [7:0] recip_address;
  wire [15:0] recip_write_data;
  wire [1:0] recip_grant;
  wire [15:0] recip_read_data;
  wire response_valid;
  wire [39:0] response_data;

  logic [3:0] pwr_valid = '0;
  logic [7:0] pwr_carrier = '0;
  logic [3:0] pwr_wvalid = '0;
  logic [103:0] pwr_data = '0;
  wire line_busy;
  wire result_slot;
  wire result_keep;
  wire [39:0] result_data;

  mrc_cfg u_cfg (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .joined(16'd0),
    .misaligned(16'd0),
    .skipped(16'd0),
    .commit_issue(1'b0),
    .commit_at_once(1'b0),
    .commit_eligible(commit_eligible),
    .commit_pending(commit_pending),
    .remote_en(remote_en),
    .carrier_en(carrier_en),
    .rb_count(rb_count),
    .weight_shift(weight_shift),
    .out_scale(out_scale),
    .ref_sel(ref_sel),
    .recip_request(recip_request),
    .recip_write(recip_write),
    .recip_address(recip_address),
    .recip_write_data(recip_write_data),
    .recip_grant(recip_grant),
    .recip_read_data(recip_read_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_taken(1'b0)
  );

  mrc_combine #(.LANES(1)) u_combine (
    .clk(clk),
    .rst_n(combine_rst_n),
    .align_go(1'b0),
    .align_active(4'd0),
    .align_commit(1'b0),
    .read_tag(8'd0),
    .read_source(4'd0),
    .psum_valid(4'd0),
    .psum_tag(32'd0),
    .psum_first(4'd0),
    .psum_commit(4'd0),
    .psum_i(124'd0),
    .psum_q(124'd0),
    .pwr_valid(pwr_valid),
    .pwr_carrier(pwr_carrier),
    .pwr_wvalid(pwr_wvalid),
    .pwr_data(pwr_data),
    .carrier_load(1'b0),
    .carrier_enable(4'd0),
    .out_scale(16'd0),
    .recip_request(recip_request),
    .recip_write(recip_write),
    .recip_address(recip_address),
    .recip_write_data(recip_write_data),
    .recip_grant(recip_grant),
    .recip_read_data(recip_read_data),
    .line_busy(line_busy),
    .result_slot(result_slot),
    .result_keep(result_keep),
    .result_data(result_data)
  );

  // pins of the two table macros
  wire [1:0] table_select = {u_combine.recip[1].u_table.select, u_combine.recip[0].u_table.select};
  wire [1:0] table_write = {u_combine.recip[1].u_table.write, u_combine.recip[0].u_table.write};
  wire [7:0] table_address [2] = '{u_combine.recip[0].u_table.address, u_combine.recip[1].u_table.address};
  wire [15:0] table_data [2] = '{u_combine.recip[0].u_table.write_data, u_combine.recip[1].u_table.write_data};

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) $display("recip_reset: FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // A macro writes at an edge when it is selected with its write enable high, so between two edges no
  // write may be enabled anew, and an enabled write must keep its address and data.
  int moved_writes = 0;

  always @(posedge clk) begin
    logic [1:0] select_before;
    logic [1:0] write_before;
    logic [7:0] address_before [2];
    logic [15:0] data_before [2];
    #1;
    for (int sample = 1; sample < 10; sample++) begin
      select_before = table_select;
      write_before = table_write;
      address_before = table_address;
      data_before = table_data;
      #2;
      for (int k = 0; k < 2; k++) begin
        bit writing_before;
        bit writing_now;
        writing_before = select_before[k] && write_before[k];
        writing_now = table_select[k] && table_write[k];
        if (writing_now && (!writing_before || table_address[k] != address_before[k] || table_data[k] != data_before[k])) begin
          moved_writes++;
          expect_true(1'b0, $sformatf("table %0d write enabled or moved between edges (address %h to %h)", k, address_before[k], table_address[k]));
        end
      end
    end
  end

  function automatic logic [15:0] entry(int k, int a);
    return (k == 0) ? u_combine.recip[0].u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]
                    : u_combine.recip[1].u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
  endfunction

  task automatic send(logic [31:0] word);
    @(negedge clk);
    cfg_data = word;
    cfg_valid = 1'b1;
    while (!cfg_ready) @(negedge clk);
    @(posedge clk);
    #1 cfg_valid = 1'b0;
  endtask

  // Power packets of carrier 0 come in every other cycle, so table 0 is looked up every other cycle. A carrier
  // whose power changes in every cycle is never looked up, and no table is looked up in two successive cycles.
  bit lookups = 1'b0;
  bit beat = 1'b0;

  always @(negedge clk) begin
    beat = !beat;
    pwr_valid = {3'd0, lookups && beat};
    pwr_wvalid = {3'd0, lookups && beat};
    pwr_data = {78'd0, 26'($urandom)};
  end

  // data word taken by the edge that starts a lookup of table 0, which follows a cycle without one
  task automatic send_behind_lookup(logic [31:0] word);
    @(negedge clk);
    while (table_select[0]) @(negedge clk);
    cfg_data = word;
    cfg_valid = 1'b1;
    while (!cfg_ready) @(negedge clk);
    @(posedge clk);
    #1 cfg_valid = 1'b0;
  endtask

  // leaves in the order combiner, configuration, offsets in time units after an edge
  int combine_offset [8] = '{4, 12, 8, 16, 24, 2, 14, 6};
  int cfg_offset [8] = '{12, 4, 8, 24, 16, 18, 6, 14};

  initial begin
    logic [15:0] image [2][256];
    logic [1:0] waiting;
    logic [7:0] address;
    logic [15:0] value;
    int changed;
    int uncertain;

    repeat (3) @(posedge clk);
    #2;
    cfg_rst_n = 1'b1;
    combine_rst_n = 1'b1;

    // both tables start from known entries
    for (int a = 0; a < 256; a++) begin
      send({4'd1, 2'd0, 14'd0, 12'h100 + 12'(a)});
      send({16'd0, 16'($urandom)});
    end
    repeat (6) @(posedge clk);

    for (int trial = 0; trial < 16; trial++) begin
      bit behind_lookup;
      behind_lookup = trial < 8;

      // a RECIP write, with table 0 busy in the first eight trials
      lookups = behind_lookup;
      repeat (4) @(posedge clk);
      address = 8'($urandom);
      value = 16'($urandom);
      send({4'd1, 2'd0, 14'd0, 12'h100 + 12'(address)});
      if (behind_lookup) begin
        send_behind_lookup({16'd0, value});
      end else begin
        send({16'd0, value});
      end

      // both sends return 1 unit after the edge that took the data word
      if (behind_lookup) begin
        expect_true(recip_request == 2'b11 && table_select[0] && !table_write[0], "write waits behind a lookup of table 0");
      end else begin
        expect_true(recip_request == 2'b11 && table_write == 2'b11, "write granted in both tables");
      end
      waiting = recip_request;
      for (int k = 0; k < 2; k++) begin
        for (int a = 0; a < 256; a++) begin
          image[k][a] = entry(k, a);
        end
      end

      // the reset reaches the two units at different times, some across the next edge
      fork
        begin
          #(combine_offset[trial % 8] - 1);
          combine_rst_n = 1'b0;
        end
        begin
          #(cfg_offset[trial % 8] - 1);
          cfg_rst_n = 1'b0;
        end
      join
      lookups = 1'b0;
      repeat (3) @(posedge clk);
      #2;
      cfg_rst_n = 1'b1;
      combine_rst_n = 1'b1;
      repeat (3) @(posedge clk);

      // only the entry of the waiting write may have changed
      changed = 0;
      uncertain = 0;
      for (int k = 0; k < 2; k++) begin
        for (int a = 0; a < 256; a++) begin
          if (waiting[k] && a == address) begin
            expect_true(entry(k, a) == image[k][a] || entry(k, a) == value, "entry being written old or new");
            if (entry(k, a) != image[k][a]) uncertain++;
          end else if (entry(k, a) != image[k][a]) begin
            changed++;
            if (changed < 4) $display("recip_reset: table %0d entry %h changed from %h to %h", k, a, image[k][a], entry(k, a));
          end
        end
      end
      expect_true(changed == 0, $sformatf("no other RECIP entry changed by reset in trial %0d", trial));
      $display("recip_reset: trial %0d, leaves at %0d and %0d, waiting %b, %0d entries written at reset", trial,
               combine_offset[trial % 8], cfg_offset[trial % 8], waiting, uncertain);
    end
    expect_true(moved_writes == 0, "table writes never enabled or moved between edges");
    $display("recip_reset: %0d checks passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit tests failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "recip_reset: did not finish");
  end

endmodule
