module mrc_wstore #(
  parameter LANES = 2
) (
  input                       clk,
  input                       rst_n,
  input                       scan_en,
  input      [3:0]            joined,
  input      [3:0]            remote_en,
  input      [3:0]            dropped,
  input                       reading,
  input      [LANES-1:0]      prefetch_request,
  input      [LANES-1:0]      prefetch_slot,
  input      [7*LANES-1:0]    prefetch_rb,
  output reg [LANES-1:0]      prefetch_grant,
  input      [LANES-1:0]      write_request,
  input      [LANES-1:0]      write_slot,
  input      [7*LANES-1:0]    write_rb,
  input      [4*LANES-1:0]    write_mask,
  input      [96*LANES-1:0]   write_data,
  output reg [LANES-1:0]      write_grant,
  output     [192*LANES-1:0]  next_weight,
  output reg [LANES-1:0]      pwr_valid,
  output reg [2*LANES-1:0]    pwr_carrier,
  output reg [LANES-1:0]      pwr_wvalid,
  output reg [26*LANES-1:0]   pwr_data,
  output     [3:0]            fix_hold,
  input      [LANES-1:0]      missed,
  input      [LANES-1:0]      missed_slot
);

  integer l;
  integer r;

  // arbitration, prefetches ahead of writes and lower lanes first
  reg [2:0]  prefetch_spacing;
  reg        access;
  reg        access_write;
  reg        access_lane;
  reg        access_slot;
  reg [6:0]  access_rb;

  always @(*) begin
    access = 1'b0;
    access_write = 1'b0;
    access_lane = 1'b0;
    access_slot = 1'b0;
    access_rb = 7'd0;
    prefetch_grant = {LANES{1'b0}};
    write_grant = {LANES{1'b0}};
    for (l = LANES - 1; l >= 0; l = l - 1) begin
      if (write_request[l]) begin
        access = 1'b1;
        access_write = 1'b1;
        access_lane = l[0];
        access_slot = write_slot[l];
        access_rb = write_rb[7 * l +: 7];
      end
    end
    for (l = LANES - 1; l >= 0; l = l - 1) begin
      if (prefetch_request[l] && prefetch_spacing == 3'd0 && !fix_active) begin
        access = 1'b1;
        access_write = 1'b0;
        access_lane = l[0];
        access_slot = prefetch_slot[l];
        access_rb = prefetch_rb[7 * l +: 7];
      end
    end
    if (access && access_write)
      write_grant[access_lane] = 1'b1;
    if (access && !access_write)
      prefetch_grant[access_lane] = 1'b1;
  end

  // prefetches are six cycles apart, so the power of one is summed before the next arrives
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prefetch_spacing <= 3'd0;
    else if (access && !access_write)
      prefetch_spacing <= 3'd5;
    else if (prefetch_spacing != 3'd0)
      prefetch_spacing <= prefetch_spacing - 3'd1;
  end

  wire [1:0] access_carrier = (LANES == 1) ? {1'b0, access_slot} : {access_slot, access_lane};

  // macro command, registered
  reg        command_read;
  reg        command_write;
  reg [3:0]  command_enable;
  reg [7:0]  command_address;
  reg        command_half;
  reg        command_lane;
  reg        command_slot;
  reg        command_rb_zero;
  reg [23:0] command_data [0:3];

  reg  [3:0]  remote_en_previous;
  wire [3:0]  clear = dropped | (remote_en & ~remote_en_previous);
  wire [95:0] lane_data = write_data[96 * access_lane +: 96];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      command_write <= 1'b0;
      command_enable <= 4'd0;
    end else begin
      command_read <= access && !access_write;
      command_write <= access && access_write;
      command_enable <= access_write ? write_mask[4 * access_lane +: 4] & joined & ~clear : {4{access}};
    end
  end

  // command registers load only for a granted access
  wire command_clock;

  mrc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always @(posedge command_clock) begin
    command_address <= {access_carrier[0], access_rb};
    command_half <= access_carrier[1];
    command_lane <= access_lane;
    command_slot <= access_slot;
    command_rb_zero <= access_rb == 7'd0;
    for (r = 0; r < 4; r = r + 1)
      command_data[r] <= lane_data[24 * r +: 24];
  end

  wire [1:0] command_carrier = (LANES == 1) ? {1'b0, command_slot} : {command_slot, command_lane};

  // weight valid bits per carrier and remote, at 4 * carrier + remote
  reg  [15:0] valid;
  reg  [15:0] pending;

  wire [3:0]  valid_now = command_rb_zero ? pending[4 * command_carrier +: 4] : valid[4 * command_carrier +: 4];
  wire [3:0]  read_gate = valid_now & joined & ~clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remote_en_previous <= 4'd0;
      valid <= 16'd0;
      pending <= 16'd0;
    end else begin
      remote_en_previous <= remote_en;
      for (r = 0; r < 4; r = r + 1) begin
        if (command_read && command_rb_zero)
          valid[4 * command_carrier + r] <= pending[4 * command_carrier + r];
        if (command_write && command_rb_zero && command_enable[r])
          pending[4 * command_carrier + r] <= 1'b1;
        if (clear[r]) begin
          valid[r] <= 1'b0;
          valid[4 + r] <= 1'b0;
          valid[8 + r] <= 1'b0;
          valid[12 + r] <= 1'b0;
          pending[r] <= 1'b0;
          pending[4 + r] <= 1'b0;
          pending[8 + r] <= 1'b0;
          pending[12 + r] <= 1'b0;
        end
      end
    end
  end

  // macros, one per remote; a write replaces the carrier's half of the word
  wire [47:0] half_mask = (LANES == 2 && command_half) ? {24'hffffff, 24'h000000} : {24'h000000, 24'hffffff};
  wire [47:0] read_data [0:3];

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : remote
      mrc_sram_1p256x48 u_sram (
        .clk        (clk),
        .enable     (command_enable[g]),
        .write      (command_write),
        .read       (command_read),
        .address    (command_address),
        .write_data ({2{command_data[g]}}),
        .write_mask (half_mask),
        .read_data  (read_data[g])
      );
    end
  endgenerate

  // read pipeline; a one-lane store uses the lower half of each word only
  localparam WIDTH = (LANES == 1) ? 24 : 48;

  reg        issue_valid;
  reg        issue_lane;
  reg        issue_slot;
  reg        issue_half;
  reg [3:0]  issue_gate;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= command_read;
  end

  always @(posedge clk) begin
    issue_lane <= command_lane;
    issue_slot <= command_slot;
    issue_half <= command_half;
    issue_gate <= read_gate;
  end

  reg             data_valid;
  reg             data_lane;
  reg             data_slot;
  reg             data_half;
  reg [3:0]       data_gate;
  reg [WIDTH-1:0] data [0:3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= issue_valid;
  end

  // read data is taken only in the cycle after a read reached the macros
  wire data_clock;

  mrc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always @(posedge data_clock) begin
    data_lane <= issue_lane;
    data_slot <= issue_slot;
    data_half <= issue_half;
    data_gate <= issue_gate;
    for (r = 0; r < 4; r = r + 1)
      data[r] <= read_data[r][WIDTH-1:0];
  end

  // gated weights of the next rb
  reg [23:0] weight [0:3];

  always @(*) begin
    for (r = 0; r < 4; r = r + 1)
      weight[r] = data_gate[r] ? ((LANES == 2 && data_half) ? data[r][WIDTH-1:WIDTH-24] : data[r][23:0]) : 24'd0;
  end

  reg [23:0] next [0:2*LANES-1][0:3];

  // A remote enabled anew loses the weights prefetched before at once, and a dropped remote once their
  // power is taken back, since a partition with no joined remote makes no prefetch before the first rb
  // of its join.
  // A remote enabled again before its power is taken back keeps its weights until then, since the
  // correction reads them.
  wire [3:0] enabled_anew = remote_en & ~remote_en_previous;
  wire [3:0] next_clear = (enabled_anew & ~fix_hold) | (fix_done ? fix_remotes : 4'd0);

  wire next_clock;

  mrc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (data_valid || next_clear != 4'd0 || missed != {LANES{1'b0}}),
    .test_enable (scan_en),
    .gated_clock (next_clock)
  );

  always @(posedge next_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (l = 0; l < 2 * LANES; l = l + 1)
        for (r = 0; r < 4; r = r + 1)
          next[l][r] <= 24'd0;
    end else begin
      if (data_valid) begin
        for (r = 0; r < 4; r = r + 1)
          next[2 * data_lane + data_slot][r] <= weight[r];
      end
      for (l = 0; l < 2 * LANES; l = l + 1)
        for (r = 0; r < 4; r = r + 1)
          if (next_clear[r])
            next[l][r] <= 24'd0;
      for (l = 0; l < LANES; l = l + 1)
        if (missed[l])
          for (r = 0; r < 4; r = r + 1)
            next[2 * l + missed_slot[l]][r] <= 24'd0;
    end
  end

  generate
    for (g = 0; g < 2 * LANES; g = g + 1) begin : slot
      assign next_weight[96 * g +: 96] = {next[g][3], next[g][2], next[g][1], next[g][0]};
    end
  endgenerate

  // A drop, or the disable of a joined remote, takes the remote's power back from every rb whose power
  // was sent before it. Once
  // the lanes have been idle for 16 cycles, so that every re read before the hold has passed the top's
  // switch of gain, and the reads are done, one pass per carrier slot sums the power of the dropped
  // remotes' prefetched weights, d, and sends (2^26 - d), three times (2^26 - 1) and 3, which the top's
  // power accumulator, 28 bits wide, adds to 2^28 - d. The remotes are held on pcfg_misaligned until
  // then, which holds the combiner's reads, so no rb starts before its power is whole.
  reg  [3:0] fix_pending;
  reg  [3:0] fix_remotes;
  reg        fix_active;
  reg  [1:0] fix_index;
  reg        fix_launch;
  reg  [2:0] fix_packets;
  reg        fix_nonzero;
  reg        fix_done;
  reg        power_fix;
  reg  [3:0] fix_quiet;

  wire [3:0] disabled = remote_en_previous & ~remote_en & joined;
  wire fix_idle = !command_read && !issue_valid && !data_valid && !power_busy && !square_valid && !term_valid;
  wire fix_start = !fix_active && fix_pending != 4'd0 && fix_quiet == 4'd15 && !reading && prefetch_request == {LANES{1'b0}} && fix_idle;

  // A read in the cycle of the start counts as well, since the re of an align_go must pass the top's
  // switch of gain and make its prefetch before a pass, which blocks prefetches.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_quiet <= 4'd0;
    end else begin
      if (reading)
        fix_quiet <= 4'd0;
      else if (fix_quiet != 4'd15)
        fix_quiet <= fix_quiet + 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_pending <= 4'd0;
      fix_remotes <= 4'd0;
      fix_active <= 1'b0;
      fix_index <= 2'd0;
      fix_launch <= 1'b0;
      fix_done <= 1'b0;
    end else begin
      fix_pending <= (fix_start ? 4'd0 : fix_pending) | dropped | disabled;
      fix_launch <= 1'b0;
      fix_done <= 1'b0;
      if (fix_start) begin
        fix_active <= 1'b1;
        fix_remotes <= fix_pending;
        fix_index <= 2'd0;
        fix_launch <= 1'b1;
      end else if (fix_active && fix_packets == 3'd1) begin
        if (fix_index == 2 * LANES - 1) begin
          fix_active <= 1'b0;
          fix_done <= 1'b1;
        end else begin
          fix_index <= fix_index + 2'd1;
          fix_launch <= 1'b1;
        end
      end
    end
  end

  assign fix_hold = fix_pending | disabled | ((fix_active || fix_done) ? fix_remotes : 4'd0);

  // A pass's packets carry whether a remote that stays has a valid weight, and the top takes that as the
  // partition's state for the carrier, so the prefetched rb is not sent on the weights of leaving remotes.
  wire [1:0] fix_carrier = (LANES == 1) ? {1'b0, fix_index[0]} : {fix_index[0], fix_index[1]};

  // power of the next rb, one remote per cycle, accumulated in the output register
  reg        power_busy;
  reg [1:0]  power_remote;
  reg        power_lane;
  reg        power_slot;
  reg        power_wvalid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_busy <= 1'b0;
      power_remote <= 2'd0;
      power_fix <= 1'b0;
    end else if (data_valid) begin
      power_busy <= 1'b1;
      power_remote <= 2'd0;
      power_fix <= 1'b0;
    end else if (fix_launch) begin
      power_busy <= 1'b1;
      power_remote <= 2'd0;
      power_fix <= 1'b1;
    end else if (power_busy) begin
      power_busy <= power_remote != 2'd3;
      power_remote <= power_remote + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (data_valid) begin
      power_lane <= data_lane;
      power_slot <= data_slot;
      power_wvalid <= |data_gate;
    end else if (fix_launch) begin
      power_lane <= (LANES == 2) ? fix_index[1] : 1'b0;
      power_slot <= fix_index[0];
      power_wvalid <= |(valid[4 * fix_carrier +: 4] & joined & ~fix_remotes);
    end
  end

  reg        square_valid;
  reg        square_first;
  reg        square_last;
  reg [23:0] square_weight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      square_valid <= 1'b0;
    else
      square_valid <= power_busy;
  end

  // the squares and terms load only while the power pipeline runs
  wire square_clock;

  mrc_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (power_busy || square_valid),
    .test_enable (scan_en),
    .gated_clock (square_clock)
  );

  always @(posedge square_clock) begin
    square_first <= power_remote == 2'd0;
    square_last <= power_remote == 2'd3;
    square_weight <= (power_fix && !fix_remotes[power_remote]) ? 24'd0 : next[2 * power_lane + power_slot][power_remote];
  end

  reg        term_valid;
  reg        term_first;
  reg        term_last;
  reg [22:0] term_i;
  reg [22:0] term_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= square_valid;
  end

  always @(posedge square_clock) begin
    term_first <= square_first;
    term_last <= square_last;
    term_i <= $signed(square_weight[11:0]) * $signed(square_weight[11:0]);
    term_q <= $signed(square_weight[23:12]) * $signed(square_weight[23:12]);
  end

  wire [25:0] power_base = term_first ? 26'd0 : pwr_data[26 * power_lane +: 26];
  wire [25:0] power_sum = power_base + term_i + term_q;

  always @(posedge clk) begin
    if (term_valid)
      pwr_data[26 * power_lane +: 26] <= power_sum;
    else if (fix_packets == 3'd5)
      pwr_data[26 * power_lane +: 26] <= ~pwr_data[26 * power_lane +: 26] + 26'd1;
    else if (fix_packets != 3'd0)
      pwr_data[26 * power_lane +: 26] <= !fix_nonzero ? 26'd0 : (fix_packets == 3'd1) ? 26'd3 : {26{1'b1}};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_packets <= 3'd0;
      fix_nonzero <= 1'b0;
    end else if (term_valid && term_last && power_fix) begin
      fix_packets <= 3'd5;
    end else if (fix_packets != 3'd0) begin
      fix_packets <= fix_packets - 3'd1;
      if (fix_packets == 3'd5)
        fix_nonzero <= pwr_data[26 * power_lane +: 26] != 26'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_valid <= {LANES{1'b0}};
      pwr_carrier <= {2*LANES{1'b0}};
      pwr_wvalid <= {LANES{1'b0}};
    end else begin
      pwr_valid <= {LANES{1'b0}};
      if (fix_packets != 3'd0)
        pwr_valid[power_lane] <= 1'b1;
      // a correction's sum is negated in the cycle after it, then sent
      if (term_valid && term_last) begin
        pwr_valid[power_lane] <= !power_fix;
        pwr_carrier[2 * power_lane +: 2] <= (LANES == 1) ? {1'b0, power_slot} : {power_slot, power_lane};
        pwr_wvalid[power_lane] <= power_wvalid;
      end
    end
  end

endmodule
