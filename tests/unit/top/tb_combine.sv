module tb_combine (
  output int passed,
  output int failed,
  output bit done
);

  bit clk = 1'b0;
  bit rst_n = 1'b0;

  always #5 clk = ~clk;

  localparam int LANES = 1;
  localparam int CARRIERS = 2;
  localparam int RBS = 2;

  logic align_go = 1'b0;
  logic [7:0] read_tag = '0;
  logic [3:0] read_source = '0;
  logic [3:0] align_active = 4'hf;
  logic [4*LANES-1:0] psum_valid;
  logic [32*LANES-1:0] psum_tag;
  logic [4*LANES-1:0] psum_first;
  logic [4*LANES-1:0] psum_commit;
  logic [124*LANES-1:0] psum_i;
  logic [124*LANES-1:0] psum_q;
  logic [4*LANES-1:0] pwr_valid;
  logic [8*LANES-1:0] pwr_carrier;
  logic [4*LANES-1:0] pwr_wvalid;
  logic [104*LANES-1:0] pwr_data;
  logic carrier_load = 1'b0;
  logic [3:0] carrier_enable = 4'hf;
  logic [15:0] out_scale = 16'd4096;
  logic [1:0] recip_request = '0;
  logic recip_write = 1'b0;
  logic [7:0] recip_address = '0;
  logic [15:0] recip_write_data = '0;
  wire [1:0] recip_grant;
  wire [15:0] recip_read_data;
  wire line_busy;
  wire result_slot;
  wire result_keep;
  wire [39:0] result_data;

  mrc_combine #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .align_go(align_go),
    .align_active(align_active),
    .align_commit(1'b0),
    .read_tag(read_tag),
    .read_source(read_source),
    .psum_valid(psum_valid),
    .psum_tag(psum_tag),
    .psum_first(psum_first),
    .psum_commit(psum_commit),
    .psum_i(psum_i),
    .psum_q(psum_q),
    .pwr_valid(pwr_valid),
    .pwr_carrier(pwr_carrier),
    .pwr_wvalid(pwr_wvalid),
    .pwr_data(pwr_data),
    .carrier_load(carrier_load),
    .carrier_enable(carrier_enable),
    .out_scale(out_scale),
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

  int cycle = 0;

  logic [1:0] granted = '0;
  bit read_granted = 1'b0;
  int table_lookups [2] = '{0, 0};

  always @(posedge clk) begin
    cycle++;
    granted <= recip_grant;
    read_granted <= recip_grant[0] && !recip_write;
  end

  // table k is read for carrier k only
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 2; k++) begin
        if (dut.table_lookup[k]) begin
          table_lookups[k]++;
          expect_true(dut.lookup_carrier[1:0] == 2'(k), "table of the carrier looked up");
        end
      end
    end
  end

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) $display("combine: FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // reference arithmetic, as the fixed-point table defines it
  logic [15:0] recip [256];

  function automatic logic [15:0] saturate(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [31:0] reference_output(longint y_i, longint y_q, longint power, logic [15:0] scale);
    int e;
    longint address;
    longint gain;
    longint z_i;
    longint z_q;
    longint half;
    e = 0;
    for (int b = 0; b < 28; b++) begin
      if (power[b]) e = b;
    end
    address = ((power << (27 - e)) >> 19) & 255;
    gain = (power == 0) ? 0 : ((longint'(recip[address]) * longint'(scale)) >> 16);
    z_i = y_i * gain;
    z_q = y_q * gain;
    half = (e > 0) ? (longint'(1) << (e - 1)) : 0;
    return {saturate((z_q + half) >>> e), saturate((z_i + half) >>> e)};
  endfunction

  // stimulus records
  typedef struct {
    bit valid;
    logic [1:0] carrier;
    logic [3:0] source;
    logic [7:0] tag;
    bit first;
    bit commit;
    logic [3:0] present;
    logic [30:0] part_i [4];
    logic [30:0] part_q [4];
  } re_record;

  typedef struct {
    bit keep;
    logic [39:0] data;
  } expected_record;

  typedef struct {
    bit sent;
    logic [25:0] data;
    bit wvalid;
  } power_record;

  re_record psum_at [int];
  power_record power_at [int][4][LANES];
  logic [1:0] power_carrier_at [int][LANES];
  expected_record expect_at [int];

  longint rb_power [4];
  bit rb_weighted [4];
  longint next_power [4];
  bit next_weighted [4];
  logic [15:0] rb_scale [4];

  // a random power for the next RB of a carrier, sent in one or two cycles
  task automatic plan_power(int start, logic [1:0] carrier);
    int lane;
    int split;
    longint total;
    bit weighted;
    int kind;
    lane = carrier % LANES;
    split = $urandom_range(4);
    total = 0;
    weighted = 0;
    kind = $urandom_range(9);
    for (int p = 0; p < 4; p++) begin
      int when;
      power_record record;
      case (kind)
        0: record.data = 26'(0);
        1: record.data = 26'($urandom_range(7));
        2: record.data = 26'($urandom_range(1 << 12));
        default: record.data = 26'($urandom_range(1 << 25));
      endcase
      record.wvalid = $urandom_range(9) != 0;
      record.sent = 1'b1;
      when = start + ((p < split) ? 0 : 1);
      power_at[when][p][lane] = record;
      power_carrier_at[when][lane] = carrier;
      total += record.data;
      weighted |= record.wvalid;
    end
    next_power[carrier] = total;
    next_weighted[carrier] = weighted;
  endtask

  // drive one cycle, as the partitions and the alignment control would
  int re_count = 0;
  int symbol = 0;
  int next_go = 0;
  int last_lane_go [LANES];
  int kept = 0;
  int dropped = 0;
  int saturated = 0;
  bit traffic = 1'b0;
  int config_write_due = 0;
  int read_check_due = 0;
  int read_check_address = 0;

  always @(negedge clk) begin
    if (rst_n && traffic) begin
      // psum of the RE read 7 cycles ago
      psum_valid = '0;
      align_active = 4'hf;
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < LANES; l++) begin
          psum_i[31*(p*LANES+l) +: 31] = 31'($urandom);
          psum_q[31*(p*LANES+l) +: 31] = 31'($urandom);
          psum_tag[8*(p*LANES+l) +: 8] = 8'($urandom);
          psum_first[p*LANES+l] = 1'($urandom);
          psum_commit[p*LANES+l] = 1'($urandom);
        end
      end
      if (psum_at.exists(cycle)) begin
        re_record record;
        int l;
        record = psum_at[cycle];
        l = record.carrier % LANES;
        for (int p = 0; p < 4; p++) begin
          psum_i[31*(p*LANES+l) +: 31] = record.part_i[p];
          psum_q[31*(p*LANES+l) +: 31] = record.part_q[p];
          if (record.source[p] && !record.present[p]) begin
            align_active[p] = 1'b0;
          end
          if (record.present[p]) begin
            psum_valid[p*LANES+l] = 1'b1;
            psum_tag[8*(p*LANES+l) +: 8] = record.tag;
            psum_first[p*LANES+l] = record.first;
            psum_commit[p*LANES+l] = record.commit;
          end
        end
        psum_at.delete(cycle);
      end

      // power of a next RB
      pwr_valid = '0;
      pwr_wvalid = '0;
      pwr_data = '0;
      pwr_carrier = '0;
      if (power_at.exists(cycle)) begin
        for (int l = 0; l < LANES; l++) begin
          for (int p = 0; p < 4; p++) begin
            if (power_at[cycle][p][l].sent && power_carrier_at.exists(cycle)) begin
              pwr_valid[p*LANES+l] = 1'b1;
              pwr_wvalid[p*LANES+l] = power_at[cycle][p][l].wvalid;
              pwr_data[26*(p*LANES+l) +: 26] = power_at[cycle][p][l].data;
              pwr_carrier[2*(p*LANES+l) +: 2] = power_carrier_at[cycle][l];
            end
          end
        end
      end

      // result of the RE read 10 cycles ago
      if (expect_at.exists(cycle)) begin
        expect_true(result_slot, "result slot 10 cycles after align_go");
        expect_true(result_keep == expect_at[cycle].keep, "drop decision");
        if (result_keep != expect_at[cycle].keep && failed < 10) $display("combine: keep %b expected %b tag %h", result_keep, expect_at[cycle].keep, expect_at[cycle].data[39:32]);
        if (result_keep && expect_at[cycle].keep) begin
          expect_true(result_data == expect_at[cycle].data, "combined element");
          if (result_data != expect_at[cycle].data) $display("combine: got %h expected %h", result_data, expect_at[cycle].data);
          kept++;
          if (result_data[15:0] == 16'h7fff || result_data[15:0] == 16'h8000) saturated++;
        end else begin
          dropped++;
        end
        expect_at.delete(cycle);
      end else begin
        expect_true(!result_slot, "no result slot without an RE");
      end

      // configuration access to the tables during traffic
      recip_request = recip_request & ~granted;
      if (recip_request == '0 && granted == '0 && !read_granted && cycle > read_check_due && cycle >= config_write_due) begin
        if ($urandom_range(1)) begin
          recip_address = 8'($urandom);
          recip_write_data = recip[recip_address];
          recip_write = 1'b1;
          recip_request = '1;
        end else begin
          recip_address = 8'($urandom);
          recip_write = 1'b0;
          recip_request = 2'b01;
          read_check_address = recip_address;
        end
        config_write_due = cycle + $urandom_range(3, 12);
      end
      if (read_check_due == cycle) begin
        expect_true(recip_read_data == recip[read_check_address], "configuration read of the table");
      end
      if (read_granted) begin
        read_check_due = cycle + 1;
      end

      // align_go and the records of its RE
      align_go = 1'b0;
      carrier_load = 1'b0;
      if (cycle >= next_go) begin
        int k;
        int carrier;
        int lane;
        int rb;
        k = re_count / CARRIERS;
        carrier = re_count % CARRIERS;
        lane = carrier % LANES;
        rb = (k / 12) % RBS;
        if (cycle - last_lane_go[lane] >= 4) begin
          re_record record;
          expected_record outcome;
          longint y_i;
          longint y_q;
          bit sos;
          bit commit;
          sos = (carrier == 0) && (k % (12 * RBS) == 0);
          if (sos && re_count != 0) symbol = (symbol + 1) % 14;
          commit = sos && (symbol % 3 == 1);
          record.valid = 1'b1;
          record.carrier = 2'(carrier);
          record.source = 4'($urandom_range(1, 15));
          record.present = record.source;

          // now and then a partition's last remote leaves as the RE is read
          if ($countones(record.source) > 1 && $urandom_range(19) == 0) begin
            int gone;
            do gone = $urandom_range(3); while (!record.source[gone]);
            record.present[gone] = 1'b0;
          end
          record.tag = {1'b0, sos, 4'(symbol), 2'(carrier)};
          record.first = (k % 12) == 0;
          record.commit = commit;
          y_i = 0;
          y_q = 0;
          for (int p = 0; p < 4; p++) begin
            longint magnitude;
            magnitude = (rb_power[carrier] >> 2) * $urandom_range(0, 16) + $urandom_range(0, 255);
            if ($urandom_range(9) == 0) magnitude = (1 << 30) - 1;
            if (magnitude > (1 << 30) - 1) magnitude = (1 << 30) - 1;
            record.part_i[p] = 31'($urandom_range(1) ? magnitude : -magnitude) ^ 31'($urandom_range(255));
            record.part_q[p] = 31'($urandom_range(1) ? magnitude : -magnitude) ^ 31'($urandom_range(255));
          end

          // symbol settings change with this RE
          if (sos && symbol % 2 == 0) begin
            out_scale = 16'($urandom_range(1, 65535));
            if ($urandom_range(3) == 0) out_scale = 16'hffff;
          end
          if (commit) begin
            carrier_enable = 4'($urandom_range(15));
          end

          // an RE that opens an RB switches to the gain planned for it
          if (record.first) begin
            rb_power[carrier] = next_power[carrier];
            rb_weighted[carrier] = next_weighted[carrier];
            rb_scale[carrier] = out_scale;
            plan_power(cycle + 8 + $urandom_range(1), 2'(carrier));
          end
          for (int p = 0; p < 4; p++) begin
            if (record.present[p]) begin
              y_i += longint'($signed(record.part_i[p]));
              y_q += longint'($signed(record.part_q[p]));
            end
          end
          outcome.keep = carrier_enable[carrier] && rb_weighted[carrier];
          outcome.data = {record.tag, reference_output(y_i, y_q, rb_power[carrier], rb_scale[carrier])};
          psum_at[cycle + 7] = record;
          expect_at[cycle + 10] = outcome;
          align_go = 1'b1;
          read_tag = 8'(carrier);
          read_source = record.source;
          last_lane_go[lane] = cycle;
          re_count++;
          next_go = cycle + (($urandom_range(3) == 0) ? $urandom_range(2, 6) : 2);
        end
      end
    end
  end

  initial begin
    for (int a = 0; a < 256; a++) begin
      longint value;
      value = ((longint'(1) << 25) / (2 * 256 + 2 * a + 1) + 1) >> 1;
      recip[a] = (value > 65535) ? 16'hffff : 16'(value);
    end
    for (int l = 0; l < LANES; l++) begin
      last_lane_go[l] = -10;
    end
    psum_i = '0;
    psum_q = '0;
    psum_tag = '0;
    psum_first = '0;
    psum_commit = '0;
    pwr_valid = '0;
    pwr_carrier = '0;
    pwr_wvalid = '0;
    pwr_data = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // carrier enables applied at once, as with no remote joined
    carrier_load = 1'b1;
    @(negedge clk);
    carrier_load = 1'b0;

    // load both tables
    for (int a = 0; a < 256; a++) begin
      recip_address = 8'(a);
      recip_write_data = recip[a];
      recip_write = 1'b1;
      recip_request = '1;
      @(negedge clk);
      expect_true(recip_grant == '1, "free table grants a configuration write");
    end
    recip_request = '0;

    // power of RB 0 of every carrier, then traffic
    for (int c = 0; c < CARRIERS; c++) begin
      plan_power(cycle + 2 + 3 * c, 2'(c));
    end
    next_go = cycle + 20;
    traffic = 1'b1;
    repeat (9000) @(negedge clk);
    traffic = 1'b0;
    $display("combine: %0d REs, %0d kept (%0d saturated), %0d dropped", re_count, kept, saturated, dropped);
    expect_true(kept > 1000 && dropped > 100, "traffic covers kept and dropped REs");
    expect_true(table_lookups[0] > 20 && table_lookups[1] > 20, "both tables looked up");
    $display("combine: table lookups %0d and %0d", table_lookups[0], table_lookups[1]);
    done = 1'b1;
  end

endmodule
