`timescale 1ns/1ps

module mrc_tb;

  localparam int REMOTES = 16;
  localparam int CARRIERS = 2;
  localparam int MAX_RES = 16384;
  localparam int MAX_EXPECTED = 16384;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_SYMBOLS = 128;
  localparam int MAX_ANOMALIES = 64;
  localparam int RING = 1024;
  localparam int HISTORY = 32;
  localparam int CFG_DEPTH = 1024;
  localparam int STALL_LIMIT = 5000;
  localparam int QUIET_CYCLES = 300;
  localparam int LATENCY_NOMINAL = 13;
  localparam int LATENCY_BOUND = 17;
  localparam int READY_SETTLE = 40;
  localparam int GUARD_HISTORY = 24;
  localparam int PACE = 4;
  localparam int HELD_LIMIT = 130;
  localparam int OUTPUT_ENTRIES = 16;
  localparam int RESPONSE_WAIT_LIMIT = OUTPUT_ENTRIES + 8;
  localparam int RECIP_WAIT_LIMIT = 2;
  localparam int READ_TO_LOAD = 12;
  localparam int ORDERS = 4;
  localparam logic [31:0] NO_GUARD = 32'hffffffff;
  localparam logic [39:0] FILLER = {1'b0, 1'b0, 4'd13, 2'd0, 32'd0};

  // triggers
  localparam int T_NOW = 0;
  localparam int T_POS = 1;
  localparam int T_CYCLES = 2;
  localparam int T_OUT = 3;
  localparam int T_CFG_IDLE = 4;

  // actions
  localparam int A_END = 0;
  localparam int A_WRITE = 1;
  localparam int A_READ = 2;
  localparam int A_RAW = 3;
  localparam int A_RATE = 4;
  localparam int A_DELAY = 5;
  localparam int A_CAP = 6;
  localparam int A_LIMIT = 7;
  localparam int A_OUT_READY = 8;
  localparam int A_RESET = 9;
  localparam int A_READY_CHECK = 10;
  localparam int A_FALL = 11;
  localparam int A_LATENCY = 12;
  localparam int A_DRAIN = 13;
  localparam int A_THROUGHPUT = 14;
  localparam int A_RECIP = 15;
  localparam int A_WAIT_CFG = 16;
  localparam int A_FREEZE = 17;
  localparam int A_COUNT = 18;
  localparam int A_HOLD = 19;
  localparam int A_RESYNC = 20;
  localparam int A_LIMIT_CHECK = 21;
  localparam int A_ORDER = 22;

  // anomalies
  localparam int SKIP = 1;
  localparam int TAG_ERROR = 2;

  // clock and reset
  real period_ns;
  logic clk;
  logic rst_n;
  int reset_left;
  int reset_asked;
  int reset_served;
  logic reset_seen;

  // ports
  logic [639:0] rem_data;
  logic [15:0] rem_valid;
  wire [15:0] rem_ready;
  wire [39:0] out_data;
  wire out_valid;
  logic out_ready;
  logic [31:0] cfg_data;
  logic cfg_valid;
  wire cfg_ready;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  mrc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rem_data(rem_data),
    .rem_valid(rem_valid),
    .rem_ready(rem_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready)
  );

  // case files
  string test_name;
  string folder;
  string cases;
  string then_names;
  string case_names[$];
  int case_number;
  logic [31:0] params [0:15];
  logic [15:0] symbols [0:MAX_SYMBOLS-1];
  logic [31:0] samples [0:1023];
  logic [15:0] noise [0:511];
  logic [31:0] gains [0:REMOTES-1];
  logic [15:0] recip [0:255];
  logic [55:0] anomalies [0:MAX_ANOMALIES-1];
  logic [287:0] events [0:MAX_EVENTS-1];
  logic [63:0] expected [0:MAX_EXPECTED-1];
  logic [39:0] responses [0:255];
  logic [47:0] latency_masks [0:255];

  int stream_length;
  int max_cycles;
  int event_count;
  int expected_count;
  int response_count;
  int latency_mask_count;
  int anomaly_count;
  int symbol_count;
  int sample_count;
  int noise_count;

  logic [7:0] tag_of [0:MAX_RES-1];

  // remote drivers
  int position [REMOTES];
  int delay [REMOTES];
  int limit [REMOTES];
  int accept_time [REMOTES][RING];
  int accept_index [REMOTES][RING];
  int offer_time [REMOTES][RING];
  int position_history [REMOTES][HISTORY];
  int last_accept [REMOTES];
  logic [15:0] held;
  logic [15:0] held_filler;
  logic [15:0] preamble;
  int produced;
  int rate_mode;
  int burst_left;
  int burst_on;
  int cap;
  logic [15:0] cap_mask;
  logic [15:0] ready_mask;
  logic [15:0] limit_mask;
  int limit_checks;
  logic [15:0] fall_mask;
  logic [15:0] fell;

  // configuration driver
  logic [31:0] cfg_word [CFG_DEPTH];
  logic cfg_guarded [CFG_DEPTH];
  logic cfg_is_read [CFG_DEPTH];
  int cfg_event [CFG_DEPTH];
  int cfg_head;
  int cfg_tail;
  int reads_waiting;
  int read_accept_elements [OUTPUT_ENTRIES];
  int read_accept_cycle;
  int cfg_stall;
  int cfg_stall_longest;

  // output sink
  int ready_mode;
  int ready_left;
  int expected_pointer;
  int response_pointer;
  int latency_pointer;
  int elements_seen;
  int outputs_seen;
  int head_since;
  logic previous_valid;
  logic previous_transfer;
  logic loaded_idle;
  logic [39:0] previous_data;
  logic [39:0] last_loaded;
  logic loaded_once;
  logic reset_previous;
  int latency_mode;
  int latency_max;
  int latency_min;
  int latency_count;
  int free_count;
  int first_count;
  int previous_index;
  int previous_load;
  int ready_low_cycle;
  int carrier_count [4];
  int throughput_start;
  int throughput_counts [4];

  // REs that must not be output before remotes have delivered given elements
  int order_count;
  int order_index [ORDERS];
  int order_elements [ORDERS];
  logic [15:0] order_mask [ORDERS];
  logic order_armed [ORDERS];

  // output entries held under backpressure
  logic hold_armed;
  int hold_target;
  logic [15:0] hold_mask;
  int hold_position [REMOTES];
  logic hold_blocked;
  logic hold_read;

  // drops and disables behind a backlog, and REs queued behind one
  logic early_open;
  int early_cycle;
  int early_limit;
  int early_count;
  logic backlog;
  int backlog_count;
  logic cfg_data_next;
  logic cfg_enable_next;
  logic [15:0] enable_written;

  // run state
  int cycle;
  int since_release;
  int event_pointer;
  int event_fired;
  int event_phase;
  int event_wait;
  logic events_done;
  int quiet;
  int last_progress;
  int errors;
  logic access_check;
  logic verbose;
  int error_limit;
  int seed;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish(0);
    end
  endtask

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [39:0] element(input int remote, input int index);
    logic [31:0] sample;
    logic [31:0] g;
    logic [15:0] n;
    longint si;
    longint sq;
    longint gi;
    longint gq;
    longint ni;
    longint nq;
    longint i;
    longint q;
    logic [7:0] tag;
    sample = samples[index % sample_count];
    g = gains[remote];
    n = noise[(index + 37 * remote) % noise_count];
    si = longint'($signed(sample[15:0]));
    sq = longint'($signed(sample[31:16]));
    gi = longint'($signed(g[15:0]));
    gq = longint'($signed(g[31:16]));
    ni = longint'($signed(n[7:0]));
    nq = longint'($signed(n[15:8]));
    i = ((gi * si - gq * sq + 2048) >>> 12) + ni;
    q = ((gi * sq + gq * si + 2048) >>> 12) + nq;
    tag = tag_of[index];
    for (int a = 0; a < anomaly_count; a++)
      if (int'(anomalies[a][55:48]) == remote && int'(anomalies[a][47:16]) == index &&
          int'(anomalies[a][15:8]) == TAG_ERROR)
        tag = tag ^ anomalies[a][7:0];
    return {tag, sat16(q), sat16(i)};
  endfunction

  function automatic logic skipped(input int remote, input int index);
    for (int a = 0; a < anomaly_count; a++)
      if (int'(anomalies[a][55:48]) == remote && int'(anomalies[a][47:16]) == index &&
          int'(anomalies[a][15:8]) == SKIP)
        return 1'b1;
    return 1'b0;
  endfunction

  // an element whose tag drops its remote, or the other remotes of its partition
  function automatic logic misplaced(input int remote, input int index);
    logic [7:0] bits;
    for (int a = 0; a < anomaly_count; a++)
      if (int'(anomalies[a][55:48]) == remote && int'(anomalies[a][47:16]) == index &&
          int'(anomalies[a][15:8]) == TAG_ERROR) begin
        bits = anomalies[a][7:0];
        if (bits[6] || (tag_of[index][6] && (bits & 8'h3c) != 0))
          return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic int min_position(input logic [15:0] mask);
    int result;
    result = 32'h7fffffff;
    for (int r = 0; r < REMOTES; r++)
      if (mask[r] && position[r] < result)
        result = position[r];
    return result;
  endfunction

  function automatic int max_position(input logic [15:0] mask);
    int result;
    result = 0;
    for (int r = 0; r < REMOTES; r++)
      if (mask[r] && position[r] > result)
        result = position[r];
    return result;
  endfunction

  function automatic int old_min_position(input logic [15:0] mask);
    int result;
    int slot;
    result = 32'h7fffffff;
    slot = cycle < GUARD_HISTORY ? 0 : (cycle - GUARD_HISTORY) % HISTORY;
    for (int r = 0; r < REMOTES; r++)
      if (mask[r] && position_history[r][slot] < result)
        result = position_history[r][slot];
    return result;
  endfunction

  // odd remotes take their first element at edge 4 and even ones at edge 5, both then every other edge
  function automatic logic parity_allows(input int remote);
    return since_release >= 5 - (remote & 1) && ((since_release + remote) & 1) == 1;
  endfunction

  function automatic logic pacing_allows(input int remote);
    return parity_allows(remote) && cycle - last_accept[remote] >= PACE;
  endfunction

  task automatic open_early(input int limit);
    if (!early_open) begin
      early_open = 1'b1;
      early_cycle = cycle;
      early_limit = limit;
    end else if (limit > early_limit) begin
      early_limit = limit;
    end
  endtask

  task automatic push_word(input logic [31:0] word, input logic guarded, input logic is_read);
    if (cfg_tail - cfg_head >= CFG_DEPTH)
      fail("configuration queue overflow");
    cfg_word[cfg_tail % CFG_DEPTH] = word;
    cfg_guarded[cfg_tail % CFG_DEPTH] = guarded;
    cfg_is_read[cfg_tail % CFG_DEPTH] = is_read;
    cfg_event[cfg_tail % CFG_DEPTH] = event_pointer;
    cfg_tail = cfg_tail + 1;
  endtask

  // load a case and restart the design
  task automatic start_case(input string name);
    int n;
    int symbol_start;
    logic [15:0] symbol_word;
    int rb;
    test_name = name;
    folder = {cases, "/", name};
    cycle = 0;
    reset_left = 16;
    reset_asked = 0;
    reset_served = 0;
    reset_seen = 1'b0;
    params[10] = 0;
    $readmemh({folder, "/params.mem"}, params);
    if (params[10] == 0) begin
      $display("BENCH FAIL cannot read %s/params.mem", folder);
      $finish(0);
    end
    stream_length = params[0];
    max_cycles = params[2];
    event_count = params[3];
    expected_count = params[4];
    response_count = params[5];
    latency_mask_count = params[6];
    anomaly_count = params[7];
    symbol_count = params[8];
    sample_count = params[9];
    noise_count = params[10];
    seed = int'(params[1]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({folder, "/symbols.mem"}, symbols);
    $readmemh({folder, "/samples.mem"}, samples);
    $readmemh({folder, "/noise.mem"}, noise);
    $readmemh({folder, "/gains.mem"}, gains);
    $readmemh({folder, "/recip.mem"}, recip);
    $readmemh({folder, "/anomalies.mem"}, anomalies);
    $readmemh({folder, "/events.mem"}, events);
    $readmemh({folder, "/expected.mem"}, expected);
    if (response_count > 0)
      $readmemh({folder, "/responses.mem"}, responses);
    $readmemh({folder, "/latency.mem"}, latency_masks);

    // tags of the stream
    n = 0;
    for (int s = 0; s < symbol_count; s++) begin
      symbol_word = symbols[s];
      rb = int'(symbol_word[15:9]);
      symbol_start = n;
      for (int k = 0; k < 12 * rb; k++)
        for (int c = 0; c < 4; c++)
          if (symbol_word[c]) begin
            tag_of[n] = {symbol_word[8], n == symbol_start, symbol_word[7:4], c[1:0]};
            n = n + 1;
          end
    end
    if (n != stream_length) begin
      $display("BENCH FAIL stream length %0d, parameters say %0d", n, stream_length);
      $finish(0);
    end

    // driver state
    for (int r = 0; r < REMOTES; r++) begin
      position[r] = 0;
      delay[r] = 0;
      limit[r] = 32'h7fffffff;
      last_accept[r] = -1000;
      hold_position[r] = 0;
      for (int h = 0; h < HISTORY; h++)
        position_history[r][h] = 0;
      for (int k = 0; k < RING; k++)
        accept_index[r][k] = -1;
    end
    held = '0;
    held_filler = '0;
    preamble = '1;
    rem_valid = '0;
    rem_data = '0;
    scan_in = '0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    out_ready = 1'b1;
    produced = 0;
    rate_mode = 0;
    burst_left = 0;
    burst_on = 0;
    cap = 32'h7fffffff;
    cap_mask = '0;
    ready_mask = '0;
    limit_mask = '0;
    limit_checks = 0;
    fall_mask = '0;
    fell = '0;
    cfg_head = 0;
    cfg_tail = 0;
    reads_waiting = 0;
    read_accept_cycle = -1000;
    cfg_stall = 0;
    cfg_stall_longest = 0;
    ready_mode = 0;
    ready_left = 0;
    expected_pointer = 0;
    response_pointer = 0;
    latency_pointer = 0;
    elements_seen = 0;
    outputs_seen = 0;
    head_since = 0;
    previous_valid = 1'b0;
    previous_transfer = 1'b0;
    loaded_idle = 1'b0;
    previous_data = '0;
    last_loaded = '0;
    loaded_once = 1'b0;
    reset_previous = 1'b0;
    latency_mode = 0;
    previous_index = -1;
    previous_load = 0;
    ready_low_cycle = 0;
    early_open = 1'b0;
    early_cycle = 0;
    early_limit = 0;
    early_count = 0;
    backlog = 1'b0;
    backlog_count = 0;
    cfg_data_next = 1'b0;
    cfg_enable_next = 1'b0;
    enable_written = '0;
    for (int c = 0; c < 4; c++) begin
      carrier_count[c] = 0;
      throughput_counts[c] = 0;
    end
    throughput_start = 0;
    order_count = 0;
    for (int k = 0; k < ORDERS; k++)
      order_armed[k] = 1'b0;
    hold_armed = 1'b0;
    hold_target = 0;
    hold_mask = '0;
    hold_blocked = 1'b0;
    hold_read = 1'b0;
    since_release = 0;
    event_pointer = 0;
    event_fired = 0;
    event_phase = 0;
    event_wait = 0;
    events_done = 1'b0;
    quiet = 0;
    last_progress = 0;

    // The first reset is checked like a later one: every remote offers a filler element, which is
    // discarded because no remote is enabled, and the configuration port a write of 0 to STATUS.
    access_check = 1'b1;
    push_word({4'd1, 2'd0, 14'd0, 12'h006}, 1'b0, 1'b0);
    push_word(32'd0, 1'b0, 1'b0);
    $display("test %s: %0d REs, %0d expected elements, %0d responses, %0d events, period %0.4f ns",
             test_name, stream_length, expected_count, response_count, event_count, period_ns);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    reset_left = 16;
    reset_asked = 0;
    reset_served = 0;
    reset_seen = 1'b0;
    period_ns = 6.5104;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("period_ns not given, using %0.4f", period_ns);
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish(0);
    end
    // sign-off runs the bench from the project's root, where a patched copy keeps its cases elsewhere
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    latency_max = 0;
    latency_min = 1000000;
    free_count = 0;
    first_count = 0;
    latency_count = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 10;

    // a run may go on with further cases, each after a reset of its own
    case_names.push_back(test_name);
    if ($value$plusargs("then=%s", then_names)) begin
      string name;
      name = "";
      for (int k = 0; k < then_names.len(); k++) begin
        if (then_names[k] == ",") begin
          case_names.push_back(name);
          name = "";
        end else begin
          name = {name, then_names.substr(k, k)};
        end
      end
      if (name != "")
        case_names.push_back(name);
    end
    case_number = 0;
    start_case(case_names[0]);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reset is changed between edges
  always @(negedge clk) begin
    if (reset_served != reset_asked) begin
      reset_served = reset_asked;
      reset_left = 16;
    end
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left = reset_left - 1;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("BENCH FAIL watchdog: %0d cycles, %0d of %0d elements and %0d of %0d responses seen",
               cycle, expected_pointer, expected_count, response_pointer, response_count);
      $finish(0);
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      $display("BENCH FAIL stalled since cycle %0d: %0d of %0d elements, %0d of %0d responses, event %0d",
               last_progress, expected_pointer, expected_count, response_pointer, response_count,
               event_pointer);
      $finish(0);
    end
  end

  // output element and response checks
  task automatic check_output(input logic [39:0] data);
    logic [63:0] entry;
    int index;
    int latest;
    int slot;
    logic [15:0] mask;
    logic [7:0] tag_mask;
    int latency;
    logic measurable;
    int latest_remote;
    logic tag_known;
    logic early;
    outputs_seen = outputs_seen + 1;
    if (data[37:34] >= 4'd14) begin
      if (hold_armed && outputs_seen <= hold_target)
        fail($sformatf("response %0d is output %0d, among the %0d elements held under backpressure",
                       response_pointer, outputs_seen, OUTPUT_ENTRIES));
      if (hold_read) begin
        if (outputs_seen != hold_target + 1)
          fail($sformatf("response %0d waiting for an output entry is output %0d, expected %0d, the first free entry",
                         response_pointer, outputs_seen, hold_target + 1));
        hold_read = 1'b0;
      end
      if (response_pointer >= response_count) begin
        fail($sformatf("unexpected response %010h", data));
      end else begin
        if (data !== responses[response_pointer])
          fail($sformatf("response %0d: expected %010h, seen %010h", response_pointer,
                         responses[response_pointer], data));
        if (reads_waiting == 0) begin
          fail("response without a read");
        end else begin
          if (elements_seen - read_accept_elements[0] > RESPONSE_WAIT_LIMIT)
            fail($sformatf("response %0d waited behind %0d elements", response_pointer,
                           elements_seen - read_accept_elements[0]));
          for (int k = 0; k < OUTPUT_ENTRIES - 1; k++)
            read_accept_elements[k] = read_accept_elements[k + 1];
          reads_waiting = reads_waiting - 1;
        end
        response_pointer = response_pointer + 1;
      end
      return;
    end
    if (expected_pointer >= expected_count) begin
      fail($sformatf("element beyond the expected list: %010h", data));
      return;
    end
    entry = expected[expected_pointer];

    // of the REs after a write that empties the sector, those that are read come first and in order
    if (entry[59]) begin
      tag_mask = entry[63] ? 8'hbf : 8'hff;
      if ((data[39:32] & tag_mask) !== (entry[39:32] & tag_mask)) begin
        while (expected_pointer < expected_count && expected[expected_pointer][59])
          expected_pointer = expected_pointer + 1;
        entry = expected[expected_pointer];
      end
    end
    index = int'(entry[58:40]);
    if (entry[59] && data[31:0] == 32'd0)
      $display("RE %0d read after a write that empties the sector, sent as %010h", index, data);

    // The case places a drop or disable where the reads stand without a backlog. Behind one it falls
    // earlier, so the REs read after it are neither checked nor timed up to the case's own range for it.
    early = 1'b0;
    if (early_open && head_since - READ_TO_LOAD >= early_cycle - PACE) begin
      if (!entry[60] || index >= early_limit) begin
        early_open = 1'b0;
      end else begin
        early = 1'b1;
        early_count = early_count + 1;
      end
    end

    tag_mask = entry[63] ? 8'hbf : 8'hff;
    if ((data[39:32] & tag_mask) !== (entry[39:32] & tag_mask))
      fail($sformatf("element %0d (RE %0d): tag expected %02h, seen %02h (data %010h)",
                     expected_pointer, index, entry[39:32], data[39:32], data));
    else if (entry[60] && !early && data[31:0] !== entry[31:0])
      fail($sformatf("element %0d (RE %0d, tag %02h): expected Q %0d I %0d, seen Q %0d I %0d",
                     expected_pointer, index, entry[39:32], $signed(entry[31:16]),
                     $signed(entry[15:0]), $signed(data[31:16]), $signed(data[15:0])));
    carrier_count[data[33:32]] = carrier_count[data[33:32]] + 1;

    // first RE of a join that waits for a late remote
    for (int k = 0; k < order_count; k++)
      if (order_armed[k] && index >= order_index[k]) begin
        for (int r = 0; r < REMOTES; r++)
          if (order_mask[k][r] && position[r] < order_elements[k])
            fail($sformatf("RE %0d output with remote %0d at element %0d, before its element %0d",
                           index, r, position[r], order_elements[k] - 1));
        $display("RE %0d output after remotes %04h delivered %0d elements", index, order_mask[k],
                 order_elements[k]);
        order_armed[k] = 1'b0;
      end

    // exactly the output entries were held, and every remote held its limit behind them
    if (hold_armed && outputs_seen == hold_target) begin
      for (int r = 0; r < REMOTES; r++)
        if (hold_mask[r] && hold_position[r] != index + 1 + HELD_LIMIT)
          fail($sformatf("out_ready low: remote %0d had delivered %0d elements while output %0d, the last of %0d held, is RE %0d; expected %0d",
                         r, hold_position[r], outputs_seen, OUTPUT_ENTRIES, index,
                         index + 1 + HELD_LIMIT));
      $display("out_ready low: %0d outputs up to RE %0d held, each remote holding %0d elements behind them",
               OUTPUT_ENTRIES, index, HELD_LIMIT);
      hold_armed = 1'b0;
    end

    // latency from the latest contributing remote
    while (latency_pointer + 1 < latency_mask_count &&
           int'(latency_masks[latency_pointer + 1][47:16]) <= index)
      latency_pointer = latency_pointer + 1;
    mask = latency_masks[latency_pointer][15:0];
    if (latency_mode != 0 && entry[62] && !early) begin
      latest = -1;
      measurable = 1'b1;
      slot = index % RING;
      for (int r = 0; r < REMOTES; r++)
        if (mask[r]) begin
          if (accept_index[r][slot] != index)
            measurable = 1'b0;
          else if (accept_time[r][slot] > latest) begin
            latest = accept_time[r][slot];
            latest_remote = r;
          end
        end
      if (!measurable || latest < 0) begin
        fail($sformatf("latency of RE %0d cannot be measured", index));
      end else if (backlog && previous_index == index - 1 && head_since - previous_load <= PACE &&
                   head_since - latest > LATENCY_BOUND) begin
        // read right behind an RE that waited on a backlog, so it waited on it too
        backlog_count = backlog_count + 1;
      end else begin
        latency = head_since - latest;
        backlog = 1'b0;
        latency_count = latency_count + 1;
        if (verbose && latency_count <= 3)
          $display("RE %0d: latest element accepted at edge %0d, loaded into out_data at edge %0d, latency %0d",
                   index, latest, head_since - 1, latency);
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("latency of RE %0d is %0d edges, above %0d", index, latency,
                         LATENCY_BOUND));
        if (latency < LATENCY_NOMINAL)
          fail($sformatf("latency of RE %0d is %0d edges, below %0d", index, latency,
                         LATENCY_NOMINAL));

        // With one lane, the RE before it was read at least four cycles before this one could be,
        // so its lane was free. The partition of the latest remote learns the RE's tag from that
        // remote's own element one edge after its transfer, unless another joined remote of the
        // partition delivered the RE earlier. At the start of symbol 0 at which the latest remote
        // joins, the top waits for align_ready instead, which takes as long as a known tag.
        if (previous_index == index - 1 && previous_load + PACE <= latest + LATENCY_NOMINAL &&
            cycle - ready_low_cycle > READY_SETTLE) begin
          tag_known = 1'b0;
          for (int r = 4 * (latest_remote / 4); r < 4 * (latest_remote / 4) + 4; r++)
            if (mask[r] && accept_index[r][slot] == index && accept_time[r][slot] < latest)
              tag_known = 1'b1;
          if (latency_pointer > 0 && int'(latency_masks[latency_pointer][47:16]) == index &&
              entry[38] && entry[37:34] == 4'd0 && !latency_masks[latency_pointer - 1][latest_remote])
            tag_known = 1'b1;
          free_count = free_count + 1;
          if (!tag_known)
            first_count = first_count + 1;
          if (latency != LATENCY_NOMINAL + (tag_known ? 0 : 1))
            fail($sformatf("latency of RE %0d is %0d edges with its lane free, expected %0d (latest remote %0d, %0s)",
                           index, latency, LATENCY_NOMINAL + (tag_known ? 0 : 1), latest_remote,
                           tag_known ? "its partition knew the tag" :
                           "the first of its partition to deliver the RE"));
        end
      end
    end else begin
      backlog = 1'b1;
    end
    if (limit_mask != 0 && loaded_idle && cycle - ready_low_cycle > READY_SETTLE)
      check_limit(index, mask);
    previous_index = index;
    previous_load = head_since;
    expected_pointer = expected_pointer + 1;
    elements_seen = elements_seen + 1;
  endtask

  // the output that the bench expects next
  function automatic logic next_output(input logic [39:0] data);
    logic [63:0] entry;
    logic [7:0] tag_mask;
    if (data[37:34] >= 4'd14)
      return response_pointer < response_count && data === responses[response_pointer];
    if (expected_pointer >= expected_count)
      return 1'b0;
    entry = expected[expected_pointer];
    tag_mask = entry[63] ? 8'hbf : 8'hff;
    return (data[39:32] & tag_mask) === (entry[39:32] & tag_mask) && (!entry[60] || data[31:0] === entry[31:0]);
  endfunction

  // With the output idle, an RE is loaded into out_data a fixed number of edges after its read, so the read
  // is dated from the load. The element that the read makes room for must then be accepted at the first edge
  // after the read that the two-cycle rule, the pacing and the bench's own offer allow, and not before.
  task automatic check_limit(input int index, input logic [15:0] mask);
    int read_cycle;
    int element;
    int earliest;
    int accepted;
    int offset;
    read_cycle = head_since - READ_TO_LOAD;
    element = index + HELD_LIMIT;
    for (int r = 0; r < REMOTES; r++) begin
      if (!limit_mask[r] || !mask[r] || accept_index[r][element % RING] != element ||
          accept_index[r][(element - 1) % RING] != element - 1)
        continue;
      accepted = accept_time[r][element % RING];
      limit_checks = limit_checks + 1;
      earliest = read_cycle + 2;
      if (offer_time[r][element % RING] + 1 > earliest)
        earliest = offer_time[r][element % RING] + 1;
      if (accept_time[r][(element - 1) % RING] + PACE > earliest)
        earliest = accept_time[r][(element - 1) % RING] + PACE;
      offset = since_release - cycle;
      while (((earliest + offset + r) & 1) != 1)
        earliest = earliest + 1;
      if (accepted != earliest)
        fail($sformatf("remote %0d: element %0d accepted at edge %0d, expected %0d, the first allowed after RE %0d was read at edge %0d",
                       r, element, accepted, earliest, index, read_cycle));
    end
  endtask

  // guard of a configuration packet whose last word is accepted now
  task automatic check_guard(input int number);
    logic [287:0] e;
    logic [15:0] mask;
    int lo;
    int hi;
    int hi2;
    int now;
    int earlier;
    e = events[number];
    mask = e[271:256];
    lo = int'(e[191:160]);
    hi = int'(e[159:128]);
    hi2 = int'(e[127:96]);
    if (e[159:128] == NO_GUARD)
      return;
    now = min_position(mask);
    earlier = old_min_position(mask);
    if (now > hi || earlier < lo || (e[127:96] != NO_GUARD && max_position(mask) > hi2))
      fail($sformatf("event %0d accepted outside its window %0d..%0d: position %0d, %0d cycles before %0d, highest %0d",
                     number, lo, hi, now, GUARD_HISTORY, earlier, max_position(mask)));
  endtask

  // events
  function automatic logic triggered(input logic [287:0] e);
    int kind;
    int value;
    kind = int'(e[287:280]);
    value = int'(e[223:192]);
    case (kind)
      T_NOW: return 1'b1;
      T_POS: return min_position(e[271:256]) >= value;
      T_CYCLES: return cycle - event_fired >= value;
      T_OUT: return elements_seen >= value;
      T_CFG_IDLE: return cfg_head == cfg_tail && reads_waiting == 0;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_events();
    logic [287:0] e;
    int action;
    logic [15:0] mask;
    int arg;
    logic [31:0] word0;
    logic [31:0] word1;
    int low;
    real rate;
    real lowest;
    for (int guard = 0; guard < 64; guard++) begin
      if (events_done)
        return;
      e = events[event_pointer];
      action = int'(e[279:272]);
      mask = e[255:240];
      arg = int'(e[95:64]);
      word0 = e[63:32];
      word1 = e[31:0];

      // blocking actions
      if (event_phase == 1) begin
        case (action)
          A_WAIT_CFG: begin
            if (cfg_head != cfg_tail || reads_waiting != 0)
              return;
          end
          A_DRAIN: begin
            if (cycle < event_wait)
              return;
            low = min_position(mask);
            if (expected_pointer < expected_count &&
                int'(expected[expected_pointer][58:40]) < low)
              fail($sformatf("sector did not drain: RE %0d still waiting %0d cycles after event %0d, remotes at %0d",
                             int'(expected[expected_pointer][58:40]), arg, event_pointer, low));
            else
              $display("drain: every RE below %0d out by cycle %0d", low, cycle);
          end
          A_RESET: begin
            if (access_check)
              return;
          end
          default: ;
        endcase
        event_phase = 0;
        event_fired = cycle;
        event_pointer = event_pointer + 1;
        continue;
      end

      if (!triggered(e))
        return;
      event_fired = cycle;
      case (action)
        A_END: begin
          events_done = 1'b1;
          return;
        end
        A_WRITE: begin
          push_word(word0, 1'b0, 1'b0);
          push_word(word1, 1'b1, 1'b0);
        end
        A_READ: push_word(word0, 1'b1, 1'b1);
        A_RAW: push_word(word0, 1'b0, 1'b0);
        A_RATE: rate_mode = arg;
        A_DELAY: begin
          for (int r = 0; r < REMOTES; r++)
            if (mask[r])
              delay[r] = arg;
        end
        A_CAP: begin
          cap_mask = mask;
          cap = arg < 0 ? 32'h7fffffff : arg;
        end
        A_LIMIT: begin
          for (int r = 0; r < REMOTES; r++)
            if (mask[r])
              limit[r] = arg < 0 ? 32'h7fffffff : arg;
        end
        A_FREEZE: begin
          for (int r = 0; r < REMOTES; r++)
            if (mask[r])
              limit[r] = position[r] + (held[r] && !held_filler[r] ? 1 : 0);
        end
        A_OUT_READY: begin
          ready_mode = arg;
          ready_left = 0;
        end
        A_RESET: begin
          if (cfg_head != cfg_tail || reads_waiting != 0)
            fail("reset requested with configuration traffic pending");
          reset_asked = reset_asked + 1;
          if (word0[31:28] == 4'd2) begin
            push_word(word0, 1'b0, 1'b1);
          end else begin
            push_word(word0, 1'b0, 1'b0);
            push_word(word1, 1'b0, 1'b0);
          end
          preamble = ~held;
          access_check = 1'b1;
          event_phase = 1;
          return;
        end
        A_READY_CHECK: ready_mask = arg[15:0];
        A_LIMIT_CHECK: limit_mask = arg[15:0];
        A_ORDER: begin
          if (order_count >= ORDERS) begin
            fail("too many output order checks");
          end else begin
            order_index[order_count] = arg;
            order_elements[order_count] = int'(word0);
            order_mask[order_count] = mask;
            order_armed[order_count] = 1'b1;
            order_count = order_count + 1;
          end
        end
        A_FALL: begin
          if (arg == 0) begin
            fall_mask = mask;
            fell = '0;
          end else begin
            if ((fell & mask) != mask)
              fail($sformatf("rem_ready never fell for remotes %04h (fell %04h)", mask, fell));
            else
              $display("backpressure reached rem_ready of remotes %04h", mask);
            fall_mask = '0;
          end
        end
        A_LATENCY: latency_mode = arg;
        A_DRAIN: begin
          event_wait = cycle + arg;
          event_phase = 1;
          continue;
        end
        A_THROUGHPUT: begin
          if (arg == 0) begin
            throughput_start = cycle;
            for (int c = 0; c < CARRIERS; c++)
              throughput_counts[c] = carrier_count[c];
          end else begin
            lowest = 1.0e9;
            for (int c = 0; c < CARRIERS; c++) begin
              rate = 1000.0 * real'(carrier_count[c] - throughput_counts[c]) /
                     real'(cycle - throughput_start);
              $display("carrier %0d: %0d REs in %0d cycles, %0.3f per 1000 cycles", c,
                       carrier_count[c] - throughput_counts[c], cycle - throughput_start, rate);
              if (rate < lowest)
                lowest = rate;
            end
            $display("FIGURE carrier_re_per_kcycle %0.3f", lowest);
            if (lowest < 109.375)
              fail($sformatf("combined REs per carrier per 1000 cycles %0.3f, below 109.375",
                             lowest));
          end
        end
        A_RECIP: begin
          for (int a = 0; a < 256; a++) begin
            push_word({4'd1, 2'd0, 14'd0, 12'h100 + a[11:0]}, 1'b0, 1'b0);
            push_word({16'd0, recip[a]}, 1'b0, 1'b0);
          end
        end
        A_WAIT_CFG: begin
          event_phase = 1;
          continue;
        end
        A_COUNT: begin
          for (int r = 0; r < REMOTES; r++)
            if (mask[r] && position[r] != arg)
              fail($sformatf("remote %0d delivered %0d elements, expected %0d", r, position[r], arg));
          $display("remotes %04h delivered %0d elements", mask, arg);
        end
        A_RESYNC: begin
          produced = 0;
          for (int r = 0; r < REMOTES; r++)
            if (mask[r] && position[r] + delay[r] > produced)
              produced = position[r] + delay[r];
        end
        A_HOLD: begin
          if (ready_mode != 2 || out_ready)
            fail("output hold check without out_ready low");
          hold_armed = 1'b1;
          hold_blocked = 1'b1;
          hold_target = outputs_seen + OUTPUT_ENTRIES;
          hold_mask = mask;
          for (int r = 0; r < REMOTES; r++)
            hold_position[r] = position[r];
        end
        default: fail($sformatf("unknown action %0d in event %0d", action, event_pointer));
      endcase
      event_pointer = event_pointer + 1;
    end
  endtask

  // bench clock process
  always @(posedge clk) begin
    logic [15:0] accepted;
    logic transfer;
    int slot;
    cycle = cycle + 1;

    if (!rst_n)
      since_release = 0;
    else
      since_release = since_release + 1;

    // ports closed in reset and until their first edge after release
    if (reset_seen) begin
      for (int r = 0; r < REMOTES; r++)
        if (rem_ready[r] && (!rst_n || !pacing_allows(r)))
          fail($sformatf("rem_ready of remote %0d high at edge %0d after release, %0d cycles after its last accept (reset %0b)",
                         r, since_release, cycle - last_accept[r], rst_n));
      if (cfg_ready && (!rst_n || since_release < 3))
        fail($sformatf("cfg_ready high at edge %0d after release (reset %0b)", since_release, rst_n));
      if (out_valid && (!rst_n || since_release < 4))
        fail($sformatf("out_valid high at edge %0d after release (reset %0b)", since_release, rst_n));
    end

    // first access after a reset, at the first edge each port may accept
    if (access_check && reset_seen && rst_n) begin
      if (since_release == 3) begin
        if (!cfg_valid)
          fail("bench: no configuration word offered at the release");
        else if (!cfg_ready)
          fail("configuration word offered from the release not accepted at edge 3");
      end
      if (since_release == 4 || since_release == 5) begin
        for (int r = (since_release + 1) & 1; r < REMOTES; r += 2) begin
          if (!rem_valid[r])
            fail($sformatf("bench: remote %0d not offering at the release", r));
          else if (!rem_ready[r])
            fail($sformatf("remote %0d offering from the release not accepted at edge %0d",
                           r, since_release));
        end
      end
      if (since_release == 5) begin
        $display("first access after reset: configuration at edge 3, odd remotes at edge 4, even remotes at edge 5");
        access_check = 1'b0;
      end
    end

    // remote transfers
    accepted = rem_valid & rem_ready;
    if (accepted != 0)
      last_progress = cycle;
    for (int r = 0; r < REMOTES; r++) begin
      if (accepted[r]) begin
        last_accept[r] = cycle;
        if (held_filler[r]) begin
          held_filler[r] = 1'b0;
          preamble[r] = 1'b0;
        end else begin
          slot = position[r] % RING;
          if (misplaced(r, position[r]) && latency_masks[latency_pointer][r])
            open_early(position[r]);
          accept_time[r][slot] = cycle;
          accept_index[r][slot] = position[r];
          position[r] = position[r] + 1;
          if (skipped(r, position[r]))
            position[r] = position[r] + 1;
        end
        held[r] = 1'b0;
      end
    end

    // rem_ready high wherever only the two-cycle rule and the pacing apply
    for (int r = 0; r < REMOTES; r++) begin
      if (rst_n && (ready_mask[r] || fall_mask[r]) && pacing_allows(r) && !rem_ready[r]) begin
        if (ready_mask[r])
          fail($sformatf("rem_ready of remote %0d low where only the two-cycle and pacing rules apply (position %0d)",
                         r, position[r]));
        fell[r] = 1'b1;
      end
    end

    // configuration transfers
    if (rst_n && cycle == read_accept_cycle + 1 && cfg_ready)
      fail("cfg_ready high in the cycle after a read header was accepted");
    if (rst_n && since_release >= 3 && cfg_valid && !cfg_ready && reads_waiting == 0) begin
      cfg_stall = cfg_stall + 1;
      if (cfg_stall > cfg_stall_longest)
        cfg_stall_longest = cfg_stall;
      if (cfg_stall == RECIP_WAIT_LIMIT + 1)
        fail($sformatf("cfg_ready low for %0d cycles with no read outstanding", cfg_stall));
    end else begin
      cfg_stall = 0;
    end
    if (cfg_valid && cfg_ready) begin
      last_progress = cycle;
      slot = cfg_head % CFG_DEPTH;
      if (hold_read && hold_blocked)
        fail("configuration word accepted while a read response had no free output entry");
      if (cfg_guarded[slot])
        check_guard(cfg_event[slot]);

      // a disable of a joined remote
      if (cfg_data_next) begin
        if (cfg_enable_next &&
            (enable_written & ~cfg_word[slot][15:0] & latency_masks[latency_pointer][15:0]) != 0)
          open_early(min_position(latency_masks[latency_pointer][15:0]));
        if (cfg_enable_next)
          enable_written = cfg_word[slot][15:0];
        cfg_data_next = 1'b0;
      end else begin
        cfg_data_next = cfg_word[slot][31:28] == 4'd1;
        cfg_enable_next = cfg_word[slot][11:0] == 12'h001;
      end
      if (cfg_is_read[slot]) begin
        if (reads_waiting >= OUTPUT_ENTRIES)
          fail("more reads accepted than the output holds responses");
        else
          read_accept_elements[reads_waiting] = elements_seen;
        reads_waiting = reads_waiting + 1;
        read_accept_cycle = cycle;
        if (hold_blocked)
          hold_read = 1'b1;
      end
      cfg_head = cfg_head + 1;
    end

    // output transfers
    if (!out_ready || !rst_n)
      ready_low_cycle = cycle;
    // outputs are judged only once the reset has acted
    transfer = reset_seen && rst_n && out_valid && out_ready;
    if (previous_valid && !previous_transfer) begin
      if (!out_valid || out_data !== previous_data)
        fail($sformatf("out_data changed from %010h to %010h (valid %0b) while out_ready was low",
                       previous_data, out_data, out_valid));
    end
    if (out_valid && (!previous_valid || previous_transfer)) begin
      head_since = cycle;
      loaded_idle = !previous_valid;
    end

    // With out_valid low, out_data keeps the last element or response loaded, through a reset as well.
    // A reset asserted just after an edge that loaded the next output leaves it there with out_valid low.
    if (reset_seen && rst_n && out_valid) begin
      last_loaded = out_data;
      loaded_once = 1'b1;
    end else if (loaded_once && !out_valid && out_data !== last_loaded) begin
      if (rst_n || !reset_previous || !next_output(out_data))
        fail($sformatf("out_data changed from %010h to %010h with out_valid low (reset %0b)",
                       last_loaded, out_data, rst_n));
      last_loaded = out_data;
    end
    reset_previous = rst_n;
    if (transfer) begin
      last_progress = cycle;
      hold_blocked = 1'b0;
      check_output(out_data);
    end
    previous_valid = reset_seen && out_valid && rst_n;
    previous_transfer = transfer;
    previous_data = out_data;

    // at reset the old traffic ends: the outputs so far must be a prefix
    if (!rst_n && access_check && reset_asked > 0) begin
      while (expected_pointer < expected_count && expected[expected_pointer][61])
        expected_pointer = expected_pointer + 1;
      previous_valid = 1'b0;
      previous_index = -1;
      reads_waiting = 0;
      hold_armed = 1'b0;
      hold_blocked = 1'b0;
      hold_read = 1'b0;
      early_open = 1'b0;
      backlog = 1'b0;
      cfg_data_next = 1'b0;
      enable_written = '0;
      for (int r = 0; r < REMOTES; r++)
        last_accept[r] = -1000;
    end

    // events
    if (rst_n && since_release > 2)
      run_events();
    else if (!rst_n && event_phase == 1)
      run_events();

    // production of the elements the remotes may send
    case (rate_mode)
      1: if ($urandom % 32 < 7) produced = produced + 1;
      2: produced = produced + 1;
      3: begin
        if (burst_left == 0) begin
          burst_on = 1 - burst_on;
          burst_left = burst_on != 0 ? 16 + $urandom % 81 : 8 + $urandom % 41;
        end
        burst_left = burst_left - 1;
        if (burst_on != 0 && (cycle & 1) != 0)
          produced = produced + 1;
      end
      default: ;
    endcase

    // remote drivers
    for (int r = 0; r < REMOTES; r++) begin
      if (!held[r] && preamble[r]) begin
        held[r] = 1'b1;
        held_filler[r] = 1'b1;
        rem_data[40 * r +: 40] <= FILLER;
      end else if (!held[r] && position[r] < stream_length && position[r] < limit[r] &&
                   position[r] < produced - delay[r] &&
                   (cap_mask == 0 || position[r] + 1 - min_position(cap_mask) <= cap)) begin
        held[r] = 1'b1;
        offer_time[r][position[r] % RING] = cycle;
        rem_data[40 * r +: 40] <= element(r, position[r]);
      end
      position_history[r][cycle % HISTORY] = position[r];
    end
    rem_valid <= held;

    scan_in <= 8'(cycle * 37);

    // configuration driver
    if (cfg_head != cfg_tail) begin
      cfg_valid <= 1'b1;
      cfg_data <= cfg_word[cfg_head % CFG_DEPTH];
    end else begin
      cfg_valid <= 1'b0;
      cfg_data <= '0;
    end

    // out_ready pattern
    case (ready_mode)
      0: out_ready <= 1'b1;
      2: out_ready <= 1'b0;
      default: begin
        if (ready_left == 0) begin
          out_ready <= !out_ready;
          ready_left = 8 + $urandom % 33;
        end else begin
          ready_left = ready_left - 1;
        end
      end
    endcase

    if (verbose && cycle % 1000 == 0)
      $display("cycle %0d: remotes %0d..%0d, produced %0d, elements %0d, responses %0d, event %0d, rem_ready %04h, configuration words %0d",
               cycle, min_position(16'hffff), max_position(16'hffff), produced, elements_seen,
               response_pointer, event_pointer, rem_ready, cfg_head);

    if (!rst_n)
      reset_seen = 1'b1;

    // end of run
    if (events_done && expected_pointer == expected_count && response_pointer == response_count &&
        cfg_head == cfg_tail) begin
      quiet = quiet + 1;
      last_progress = cycle;
      if (quiet == QUIET_CYCLES) begin
        $display("%0d elements and %0d responses checked in %0d cycles, %0d latencies measured, %0d to %0d edges, %0d with the lane free (%0d from a partition's first deliverer)",
                 expected_count, response_count, cycle, latency_count, latency_min, latency_max,
                 free_count, first_count);
        if (early_count != 0 || backlog_count != 0)
          $display("%0d REs read after a drop or disable behind a backlog left unchecked, %0d REs queued behind a backlog left untimed",
                   early_count, backlog_count);
        for (int k = 0; k < order_count; k++)
          if (order_armed[k])
            fail($sformatf("no RE from %0d was output", order_index[k]));
        if (limit_mask != 0) begin
          $display("%0d accepts checked against the held limit", limit_checks);
          if (limit_checks == 0)
            fail("no accept was checked against the held limit");
        end
        if (case_number + 1 < case_names.size()) begin
          case_number = case_number + 1;
          start_case(case_names[case_number]);
        end else begin
          $display("FIGURE max_latency_cycles %0d", latency_max);
          $display("cfg_ready low for at most %0d cycles with no read outstanding", cfg_stall_longest);
          if (latency_count == 0)
            fail("no latency was measured");
          if (errors == 0)
            $display("BENCH PASS");
          $finish(0);
        end
      end
    end
  end

endmodule
