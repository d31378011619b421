// Shared harness of the latency monitor's unit testbenches, included inside each bench module.
// The bench declares BIN_WIDTH, RANDOM_START, START_US, CLOSED_LIMIT and READY_SPREAD ahead of the
// include and gives its own measure, frame_count, frame_order, frame_at, next_pw, next_age,
// empty_codeword and lost_departure.

  // Registers

  localparam logic [15:0] REG_BASE      = 16'h9000;
  localparam logic [15:0] BIN_BASE      = 16'h9400;
  localparam logic [15:0] THRESHOLD_REG = 16'h9800;
  localparam logic [15:0] CLEAR_ALL_REG = 16'h9801;
  localparam logic [15:0] DROPPED_REG   = 16'h9802;
  localparam logic [15:0] UNSENT_REG    = 16'h9804;
  localparam logic [15:0] BOUND_REG     = 16'h9808;
  localparam int          BINS          = 16;

  localparam int ACK_LIMIT     = 8;
  localparam int BIN_ACK_LIMIT = 9;
  localparam int BUS_TIMEOUT   = 32;
  localparam int RECORD_MARGIN = 8;
  localparam int SETTLE        = 2000;

  // The SPI port never issues two requests closer than nine SCLK periods, 68 cycles at 10 MHz
  localparam int REQUEST_SPACING = 68;

  // A snapshot or capture holds every frame that left this long before its request. Each channel has
  // at least every other pipeline slot, so 518 records drain in 1,036 cycles.
  localparam int STALE_LIMIT = 1200;

  // Ports

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [15:0] now_us = START_US;
  logic [CHANNELS-1:0][1:0]       frame_end = '0;
  logic [CHANNELS-1:0][1:0][21:0] frame_tag = '0;
  logic [CHANNELS-1:0][7:0]       frame_seq = '0;
  logic [CHANNELS-1:0][1:0]       cw_done = '0;
  logic [CHANNELS-1:0][7:0]       cw_done_seq = '0;
  logic [15:0] bus_addr  = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_wr    = 1'b0;
  logic        bus_rd    = 1'b0;
  logic [31:0] bus_rdata;
  logic        bus_ack;

  latency_monitor #(.REG_BASE(REG_BASE), .BIN_WIDTH(BIN_WIDTH)) dut (.*);

  always #5 clk = ~clk;

  // Results

  longint cycle  = 0;
  int     passed = 0;
  int     failed = 0;
  int     show_limit = 40;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= show_limit) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  logic [31:0] random_state = RANDOM_START;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  // Records and entries

  typedef struct packed {
    logic [7:0]  seq;
    logic [5:0]  pw;
    logic [15:0] start;
  } record_t;

  typedef struct {
    longint frames;
    longint min;
    longint max;
    longint sum;
    longint over;
  } stats_t;

  record_t waiting [CHANNELS][$];
  longint  channel_measured [CHANNELS];
  longint  measured_total = 0;
  longint  unsent_expected [CHANNELS];

  // Frames of each channel counted before the last clear, with every split that fits the reads
  int base_a [PSEUDOWIRES][$];
  int base_b [PSEUDOWIRES][$];

  function automatic stats_t reset_stats();
    stats_t value;
    value.frames = 0;
    value.min    = 'hFFFF;
    value.max    = 0;
    value.sum    = 0;
    value.over   = 0;
    return value;
  endfunction

  function automatic stats_t merge(stats_t a, stats_t b);
    stats_t value = a;
    value.frames += b.frames;
    if (b.min < value.min) value.min = b.min;
    if (b.max > value.max) value.max = b.max;
    value.sum  += b.sum;
    value.over += b.over;
    return value;
  endfunction

  function automatic bit same(stats_t a, stats_t b);
    return a.frames == b.frames && a.min == b.min && a.max == b.max && a.sum == b.sum && a.over == b.over;
  endfunction

  function automatic string show(stats_t value);
    return $sformatf("frames %0d min %0d max %0d sum %0d over %0d", value.frames, value.min, value.max,
                     value.sum, value.over);
  endfunction

  // Records of the codewords first to last leave. Older records were never sent and count in UNSENT.
  function automatic void depart(int channel, logic [7:0] last, int count, logic [15:0] departure);
    logic [7:0] first = last - 8'(count - 1);
    while (waiting[channel].size() > 0) begin
      record_t record = waiting[channel][0];
      logic signed [7:0] from_first = record.seq - first;
      logic signed [7:0] from_last  = record.seq - last;
      if (from_first < 0) begin
        unsent_expected[channel]++;
      end else if (from_last <= 0) begin
        measure(channel, record, departure);
        channel_measured[channel]++;
        measured_total++;
      end else begin
        break;
      end
      void'(waiting[channel].pop_front());
    end
  endfunction

  // A base that starts after every frame measured so far
  function automatic void restart(int pw);
    base_a[pw].delete();
    base_b[pw].delete();
    base_a[pw].push_back(frame_count(pw, 0));
    base_b[pw].push_back(frame_count(pw, 1));
  endfunction

  // First place in a pseudowire's list of a channel at or after a channel order
  function automatic int position(int pw, int c, longint order);
    int low = 0;
    int high = frame_count(pw, c);
    while (low < high) begin
      int middle = (low + high) / 2;
      if (frame_order(pw, c, middle) < order) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // Frames of a pseudowire and channel measured by a cycle
  function automatic int left_by(int pw, int c, longint limit);
    int low = 0;
    int high = frame_count(pw, c);
    while (low < high) begin
      int middle = (low + high) / 2;
      if (frame_at(pw, c, middle) <= limit) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // Register bus

  bit     bus_busy      = 1'b0;
  longint last_request  = -1000;
  longint answer_cycle  = -1;
  int     ack_worst     = 0;
  int     bin_ack_worst = 0;
  longint requests      = 0;
  int     stray_acks    = 0;
  int     stray_data    = 0;

  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  function automatic bit is_bin(logic [15:0] address);
    return address >= BIN_BASE && address < BIN_BASE + 16'(PSEUDOWIRES * BINS);
  endfunction

  function automatic logic [15:0] bin_address(int pw, int k);
    return BIN_BASE + 16'(BINS * pw + k);
  endfunction

  function automatic logic [15:0] entry_address(int pw, int word);
    return REG_BASE + 16'(8 * pw + word);
  endfunction

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output int waited);
    while (cycle < last_request + REQUEST_SPACING) next_cycle();
    bus_addr  = address;
    bus_wdata = data;
    bus_wr    = write;
    bus_rd    = !write;
    bus_busy  = 1'b1;
    last_request = cycle;
    requests++;
    answer_cycle = -1;
    value  = '0;
    waited = 0;
    for (int k = 1; k <= BUS_TIMEOUT; k++) begin
      next_cycle();
      bus_wr = 1'b0;
      bus_rd = 1'b0;
      bus_wdata = 32'(random_below(1 << 30));
      if (bus_ack) begin
        value  = bus_rdata;
        waited = k;
        answer_cycle = last_request + k;
        break;
      end
    end
    next_cycle();
    bus_busy = 1'b0;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] value);
    int waited;
    int limit = !is_bin(address) ? ACK_LIMIT : BIN_ACK_LIMIT;
    bus_access(1'b0, address, '0, value, waited);
    check(waited != 0 && waited <= limit,
          $sformatf("read of 0x%04h acknowledged after %0d cycles (0 is none within %0d), limit %0d", address,
                    waited, BUS_TIMEOUT, limit));
    if (is_bin(address) && waited > bin_ack_worst) bin_ack_worst = waited;
    if (!is_bin(address) && waited > ack_worst) ack_worst = waited;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    int waited;
    bus_access(1'b1, address, data, value, waited);
    check(waited != 0 && waited <= ACK_LIMIT,
          $sformatf("write of 0x%04h acknowledged after %0d cycles (0 is none within %0d)", address, waited,
                    BUS_TIMEOUT));
    if (waited > ack_worst) ack_worst = waited;
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    bus_read(address, value);
    check(value == expected, $sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  // Traffic

  typedef struct {
    int     seq;
    longint ready;
  } closed_t;

  bit      traffic_on [CHANNELS];
  bit      draining [CHANNELS];
  int      beat_percent [CHANNELS];
  int      pair_percent [CHANNELS];
  int      close_percent [CHANNELS];

  int      open_seq [CHANNELS];
  int      open_records [CHANNELS];
  longint  last_record [CHANNELS];
  longint  next_beat [CHANNELS];
  longint  next_status [CHANNELS];
  closed_t closed [CHANNELS][$];

  // D is now_us of the cycle before cw_done
  logic [15:0] previous_now = START_US;

  function automatic void close_codeword(int c);
    closed_t entry;
    if (closed[c].size() >= CLOSED_LIMIT) return;
    entry.seq   = open_seq[c];
    entry.ready = open_records[c] > 0 ? last_record[c] + RECORD_MARGIN + random_below(2) * random_below(READY_SPREAD)
                                      : cycle;
    closed[c].push_back(entry);
    open_seq[c]     = (open_seq[c] + 1) % 256;
    open_records[c] = 0;
  endfunction

  function automatic void channel_step(int c);
    frame_end[c]   = '0;
    cw_done[c]     = '0;
    frame_tag[c]   = 44'({random_below(1 << 22), random_below(1 << 22)});
    frame_seq[c]   = 8'(random_below(256));
    cw_done_seq[c] = 8'(random_below(256));

    // frame ends
    if (!draining[c] && cycle >= next_beat[c] && waiting[c].size() < 400 && closed[c].size() < CLOSED_LIMIT &&
        random_below(100) < beat_percent[c]) begin
      int ends = random_below(100) < pair_percent[c] ? 2 : 1;
      for (int e = 0; e < ends; e++) begin
        record_t record;
        record.seq   = 8'(open_seq[c]);
        record.pw    = 6'(next_pw(c));
        record.start = now_us - 16'(next_age(c, int'(record.pw)));
        frame_tag[c][e] = {record.pw, record.start};
        waiting[c].push_back(record);
      end
      frame_end[c]    = ends == 2 ? 2'b11 : 2'b01;
      frame_seq[c]    = 8'(open_seq[c]);
      open_records[c] += ends;
      last_record[c]  = cycle;
      next_beat[c]    = cycle + 4 * ends;
      if (random_below(100) < close_percent[c]) close_codeword(c);
    end else if (draining[c] ? open_records[c] > 0 : empty_codeword(c)) begin
      close_codeword(c);
    end

    // departures
    if (cycle >= next_status[c] && closed[c].size() > 0 && closed[c][0].ready <= cycle) begin
      int ready = 0;
      int count;
      int last;
      while (ready < closed[c].size() && closed[c][ready].ready <= cycle) ready++;
      if (!draining[c] && ready > 1 && lost_departure(c)) begin
        void'(closed[c].pop_front());
        ready--;
      end
      count = 1 + random_below(3);
      if (count > ready) count = ready;
      last = closed[c][count - 1].seq;
      repeat (count) void'(closed[c].pop_front());
      cw_done[c]     = 2'(count);
      cw_done_seq[c] = 8'(last);
      depart(c, 8'(last), count, previous_now);
      next_status[c] = cycle + 6 + random_below(8);
    end
  endfunction

  function automatic void reset_channel(int c);
    traffic_on[c]   = 1'b0;
    draining[c]     = 1'b0;
    waiting[c].delete();
    closed[c].delete();
    open_records[c] = 0;
    open_seq[c]     = random_below(256);
    frame_end[c]    = '0;
    cw_done[c]      = '0;
  endfunction

  // Start of each cycle, before the bench moves its inputs
  function automatic void begin_cycle();
    cycle++;

    // outputs between requests
    if (!rst) begin
      if (bus_ack && !bus_busy) stray_acks++;
      if (!bus_ack && bus_rdata != '0) stray_data++;
    end

    previous_now = now_us;
  endfunction

  function automatic void step_traffic();
    for (int c = 0; c < CHANNELS; c++) if (traffic_on[c] && !rst) channel_step(c);
  endfunction

  task automatic wait_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      while (traffic_on[c] && (open_records[c] > 0 || closed[c].size() > 0)) next_cycle();
    end
    next_cycle();
    for (int c = 0; c < CHANNELS; c++) begin
      traffic_on[c] = 1'b0;
      draining[c]   = 1'b0;
      check(waiting[c].size() == 0, $sformatf("channel %0d still holds %0d records in the bench after the drain", c,
                                               waiting[c].size()));
    end
    next_cycle();
    frame_end = '0;
    cw_done   = '0;
  endtask

  task automatic drain();
    for (int c = 0; c < CHANNELS; c++) draining[c] = 1'b1;
    wait_drained();
    repeat (SETTLE) next_cycle();
  endtask

  // Directed records

  int directed_seq [CHANNELS];

  // A channel's frame end lasts one cycle, and the next comes three cycles later
  task automatic record_gap();
    next_cycle();
    frame_end = '0;
    repeat (3) next_cycle();
  endtask

  function automatic void start_record(int c, record_t record);
    frame_end[c]    = 2'b01;
    frame_tag[c][0] = {record.pw, record.start};
    frame_seq[c]    = record.seq;
    waiting[c].push_back(record);
  endfunction

  // Codewords seq to seq + 2 of both channels leave in the same cycle
  task automatic depart_three(int seq [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++) begin
      cw_done[c]      = 2'd3;
      cw_done_seq[c]  = 8'(seq[c] + 2);
      depart(c, 8'(seq[c] + 2), 3, now_us);
      directed_seq[c] = (seq[c] + 3) % 256;
    end
    next_cycle();
    cw_done = '0;
  endtask

  // Reset and run

  task automatic start_run();
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ RANDOM_START;
    void'($value$plusargs("show=%d", show_limit));
    for (int c = 0; c < CHANNELS; c++) begin
      reset_channel(c);
      channel_measured[c] = 0;
      unsent_expected[c]  = 0;
      directed_seq[c]     = 100;
    end
  endtask

  task automatic release_reset();
    repeat (5) @(negedge clk);
    #1;
    rst = 1'b0;
    repeat (5) next_cycle();
  endtask

  // A request in the same cycle that rst falls
  task automatic request_after_reset(bit write, logic [15:0] address, string label, output logic [31:0] value,
                                     output int waited);
    bus_addr  = address;
    bus_wdata = 32'h1;
    bus_rd    = !write;
    bus_wr    = write;
    bus_busy  = 1'b1;
    value     = '0;
    waited    = 0;
    for (int k = 1; k <= BUS_TIMEOUT; k++) begin
      @(negedge clk);
      #1;
      bus_rd = 1'b0;
      bus_wr = 1'b0;
      if (bus_ack) begin
        value  = bus_rdata;
        waited = k;
        break;
      end
    end
    next_cycle();
    bus_busy = 1'b0;
    last_request = cycle;
    check(waited != 0 && waited <= (is_bin(address) ? BIN_ACK_LIMIT : ACK_LIMIT),
          $sformatf("%s: %s of 0x%04h in the first cycle after reset acknowledged after %0d cycles", label,
                    write ? "write" : "read", address, waited));
  endtask

  function automatic void check_bus_quiet();
    check(stray_acks == 0, $sformatf("%0d cycles with bus_ack and no request", stray_acks));
    check(stray_data == 0, $sformatf("%0d cycles with bus_rdata nonzero and no bus_ack", stray_data));
  endfunction

  task automatic finish_run(string bench);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "%s testbench failed", bench);
    $finish;
  endtask
