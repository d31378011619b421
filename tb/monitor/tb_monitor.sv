// Unit testbench of the latency monitor

module tb_monitor;
  import rphy_pkg::*;

  // bins at their full production width
  localparam int          BIN_WIDTH    = 32;
  localparam logic [31:0] RANDOM_START = 32'h2545_F491;
  localparam logic [15:0] START_US     = '0;
  localparam int          CLOSED_LIMIT = 40;
  localparam int          READY_SPREAD = 40;

  `include "monitor_bench.svh"

  // Reference model

  int      latencies [PSEUDOWIRES][CHANNELS][$];
  bit      overs [PSEUDOWIRES][CHANNELS][$];
  longint  dropped_expected [CHANNELS];
  longint  orders [PSEUDOWIRES][CHANNELS][$];
  longint  measured_at [PSEUDOWIRES][CHANNELS][$];
  int      threshold = 50;

  function automatic void add_frame(inout stats_t value, input int latency, input bit over);
    value.frames++;
    if (latency < value.min) value.min = latency;
    if (latency > value.max) value.max = latency;
    value.sum += latency;
    if (over) value.over++;
  endfunction

  function automatic stats_t saturated(stats_t value);
    if (value.frames > 64'hFFFF_FFFF) value.frames = 64'hFFFF_FFFF;
    if (value.sum > 64'hFFFF_FFFF_FFFF) value.sum = 64'hFFFF_FFFF_FFFF;
    if (value.over > 64'hFFFF_FFFF) value.over = 64'hFFFF_FFFF;
    return value;
  endfunction

  function automatic int saturate_latency(logic [15:0] raw);
    return raw >= 16'h8000 ? 32767 : int'(raw);
  endfunction

  function automatic void measure(int channel, record_t record, logic [15:0] departure);
    int latency = saturate_latency(departure - record.start);
    latencies[record.pw][channel].push_back(latency);
    overs[record.pw][channel].push_back(latency > threshold);
    orders[record.pw][channel].push_back(channel_measured[channel]);
    measured_at[record.pw][channel].push_back(cycle);
  endfunction

  function automatic int frame_count(int pw, int c);
    return latencies[pw][c].size();
  endfunction

  function automatic longint frame_order(int pw, int c, int index);
    return orders[pw][c][index];
  endfunction

  function automatic longint frame_at(int pw, int c, int index);
    return measured_at[pw][c][index];
  endfunction

  function automatic stats_t remainder(int pw);
    stats_t value = reset_stats();
    for (int c = 0; c < CHANNELS; c++) begin
      int from = c == 0 ? base_a[pw][0] : base_b[pw][0];
      for (int i = from; i < latencies[pw][c].size(); i++) add_frame(value, latencies[pw][c][i], overs[pw][c][i]);
    end
    return saturated(value);
  endfunction

  // Snapshot search

  // Host reads and frame updates pass the pipeline in an order the bench does not see, so a
  // snapshot must equal some prefix of each channel's frames after a base.
  int found_a [$];
  int found_b [$];

  function automatic void keep_found(int a, int b);
    foreach (found_a[k]) if (found_a[k] == a && found_b[k] == b) return;
    if (found_a.size() >= 16) return;
    found_a.push_back(a);
    found_b.push_back(b);
  endfunction

  // frames of each channel that a snapshot must hold at least and can hold at most
  int low_a  = 0;
  int high_a = 1 << 30;
  int low_b  = 0;
  int high_b = 1 << 30;

  function automatic void unbound();
    low_a  = 0;
    high_a = 1 << 30;
    low_b  = 0;
    high_b = 1 << 30;
  endfunction

  function automatic void try_cut(stats_t snapshot, stats_t from_a, stats_t from_b, int a, int b);
    stats_t value = saturated(merge(from_a, from_b));
    if (a < low_a || a > high_a || b < low_b || b > high_b) return;
    if (same(value, snapshot)) keep_found(a, b);
  endfunction

  function automatic void find_cuts(int pw, stats_t snapshot, bit whole);
    found_a.delete();
    found_b.delete();
    for (int k = 0; k < base_a[pw].size(); k++) begin
      int a0    = base_a[pw][k];
      int b0    = base_b[pw][k];
      int a_end = latencies[pw][0].size();
      stats_t from_a = reset_stats();
      stats_t from_b [$];

      from_b.push_back(reset_stats());
      for (int j = b0; j < latencies[pw][1].size(); j++) begin
        stats_t next = from_b[from_b.size() - 1];
        add_frame(next, latencies[pw][1][j], overs[pw][1][j]);
        from_b.push_back(next);
      end

      for (int i = a0; i <= a_end; i++) begin
        if (i > a0) add_frame(from_a, latencies[pw][0][i - 1], overs[pw][0][i - 1]);
        if (whole && i != a_end) continue;
        if (whole) begin
          try_cut(snapshot, from_a, from_b[from_b.size() - 1], i, b0 + from_b.size() - 1);
        end else begin
          longint j = snapshot.frames - from_a.frames;
          if (j >= 0 && j < from_b.size()) try_cut(snapshot, from_a, from_b[j], i, b0 + int'(j));
        end
      end
    end
  endfunction

  // Entries

  stats_t snapshot;
  stats_t words_read;
  int     snapshot_pw = -1;
  bit     snapshot_known = 1'b0;
  longint snapshot_request;
  longint snapshot_answer;
  longint load_request;
  longint load_answer;
  int     partial_snapshots = 0;

  function automatic void bound_in_time(int pw);
    low_a  = left_by(pw, 0, load_request - STALE_LIMIT);
    high_a = left_by(pw, 0, load_answer);
    low_b  = left_by(pw, 1, load_request - STALE_LIMIT);
    high_b = left_by(pw, 1, load_answer);
  endfunction

  // One SPI frame of entry words, first_word (0 or 1) to last_word, followed by the read of the next
  // word that the port makes and drops. After word 7 that is FRAMES of the next pseudowire.
  task automatic read_words(int pw, int first_word, int last_word, output stats_t value);
    logic [31:0] word [9];
    bit loads = first_word == 0 || pw != snapshot_pw;
    foreach (word[k]) word[k] = '0;
    for (int k = first_word; k <= last_word + 1; k++) begin
      bus_read(entry_address(pw, k), word[k]);
      if (k == first_word && loads || k == 8) begin
        snapshot_request = last_request;
        snapshot_answer  = answer_cycle;
      end
      if (k == last_word) begin
        load_request = snapshot_request;
        load_answer  = snapshot_answer;
      end
    end
    check(word[1][31:16] == '0 && word[2][31:16] == '0 && word[4][31:16] == '0,
          $sformatf("pw %0d MIN, MAX or SUM_HIGH has bits above 15 set (0x%08h 0x%08h 0x%08h)", pw, word[1],
                    word[2], word[4]));
    if (first_word == 0) begin
      check(word[6] == word[0], $sformatf("pw %0d SNAP_FRAMES reads %0d after FRAMES read %0d", pw, word[6],
                                          word[0]));
    end
    if (last_word + 1 >= 7) check(word[7] == '0, $sformatf("pw %0d word 7 reads 0x%08h", pw, word[7]));
    value.frames = longint'(first_word == 0 ? word[0] : word[6]);
    value.min    = word[1][15:0];
    value.max    = word[2][15:0];
    value.sum    = {word[4][15:0], word[3]};
    value.over   = word[5];
    words_read     = value;
    snapshot       = value;
    snapshot_pw    = pw;
    snapshot_known = 1'b1;

    // the dropped read of the next pseudowire's FRAMES loads its snapshot
    if (last_word == 7 && pw + 1 < PSEUDOWIRES) begin
      snapshot        = reset_stats();
      snapshot.frames = longint'(word[8]);
      snapshot_pw     = pw + 1;
      snapshot_known  = 1'b0;
    end
  endtask

  // Write 1 to CLEAR, which loads the snapshot and clears the entry, and read words 1 to 6
  task automatic clear_and_read(int pw, output stats_t value);
    bus_write(entry_address(pw, 7), {31'(random_below(1 << 30)), 1'b1});
    snapshot_request = last_request;
    snapshot_answer  = answer_cycle;
    snapshot_pw      = pw;
    read_words(pw, 1, 6, value);
  endtask

  // A read of words 0 to 5, or with clear a write to CLEAR and a read of words 1 to 6. With whole
  // set, every frame measured so far must be in the snapshot, which holds only when no frame is on
  // its way.
  task automatic check_entry(int pw, bit clear, bit whole, string label);
    stats_t value;
    if (clear) clear_and_read(pw, value);
    else read_words(pw, 0, 5, value);
    if (whole) unbound();
    else bound_in_time(pw);
    find_cuts(pw, value, whole);
    if (found_a.size() > 0 && (found_a[0] != latencies[pw][0].size() || found_b[0] != latencies[pw][1].size())) begin
      partial_snapshots++;
    end
    if (whole) begin
      check(found_a.size() > 0, $sformatf("%s: pw %0d reads %s, expected %s", label, pw, show(value),
                                          show(remainder(pw))));
    end else begin
      check(found_a.size() > 0, $sformatf("%s: pw %0d reads %s, no prefix fits, whole remainder %s", label, pw,
                                          show(value), show(remainder(pw))));
    end
    if (clear) begin
      if (found_a.size() > 0) begin
        base_a[pw] = found_a;
        base_b[pw] = found_b;
      end else begin
        restart(pw);
      end
    end
  endtask

  task automatic check_all_entries(string label);
    for (int pw = 0; pw < PSEUDOWIRES; pw++) check_entry(pw, 1'b0, 1'b1, label);
  endtask

  task automatic check_counters(string label);
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      bus_read(DROPPED_REG + 16'(c), value);
      check(value == 32'(dropped_expected[c]), $sformatf("%s: DROPPED%0d reads %0d, expected %0d", label, c, value,
                                                          dropped_expected[c]));
      bus_read(UNSENT_REG + 16'(c), value);
      check(value == 32'(unsent_expected[c]), $sformatf("%s: UNSENT%0d reads %0d, expected %0d", label, c, value,
                                                         unsent_expected[c]));
    end
    expect_register(THRESHOLD_REG, 32'(threshold), {label, ": THRESHOLD"});
  endtask

  task automatic write_threshold(int value);
    bus_write(THRESHOLD_REG, 32'(value));
    threshold = value & 'hFFFF;
  endtask

  task automatic clear_all();
    bus_write(CLEAR_ALL_REG, 32'h1);
    for (int pw = 0; pw < PSEUDOWIRES; pw++) restart(pw);
    snapshot_pw = -1;
  endtask

  // Traffic

  typedef enum int {TIME_HELD, TIME_REAL, TIME_FAST} time_mode_t;

  time_mode_t time_mode = TIME_HELD;
  int         jump_permille = 0;

  int      empty_permille [CHANNELS];
  int      lost_percent [CHANNELS];
  int      pw_low [CHANNELS];
  int      pw_high [CHANNELS];
  int      age_low [CHANNELS];
  int      age_high [CHANNELS];

  function automatic int next_pw(int c);
    return pw_low[c] + random_below(pw_high[c] - pw_low[c] + 1);
  endfunction

  function automatic int next_age(int c, int pw);
    return age_low[c] + random_below(age_high[c] - age_low[c] + 1);
  endfunction

  function automatic bit empty_codeword(int c);
    return random_below(1000) < empty_permille[c];
  endfunction

  function automatic bit lost_departure(int c);
    return random_below(100) < lost_percent[c];
  endfunction

  function automatic void set_traffic(int c, int beat, int pair, int close, int empty, int lost, int low, int high,
                                      int young, int old);
    beat_percent[c]   = beat;
    pair_percent[c]   = pair;
    close_percent[c]  = close;
    empty_permille[c] = empty;
    lost_percent[c]   = lost;
    pw_low[c]         = low;
    pw_high[c]        = high;
    age_low[c]        = young;
    age_high[c]       = old;
    traffic_on[c]     = 1'b1;
    draining[c]       = 1'b0;
  endfunction

  // D is now_us of the cycle before cw_done, which the time base here changes freely
  int          time_divider = 0;

  // departures of both channels that a directed test puts on one exact cycle
  longint planned_cycle = -1;
  int     planned_last [CHANNELS];

  always @(negedge clk) begin
    begin_cycle();

    // time base
    case (time_mode)
      TIME_REAL: begin
        time_divider++;
        if (time_divider == 75) begin
          time_divider = 0;
          now_us++;
        end
      end
      TIME_FAST: begin
        now_us += 16'(random_below(2));
        if (random_below(1000) < jump_permille) now_us += 16'(random_below(65536));
      end
      default: ;
    endcase

    step_traffic();

    if (cycle == planned_cycle) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cw_done[c]     = 2'd1;
        cw_done_seq[c] = 8'(planned_last[c]);
        depart(c, 8'(planned_last[c]), 1, previous_now);
      end
    end else if (cycle == planned_cycle + 1) begin
      cw_done = '0;
    end
  end

  // Directed stimulus

  longint directed_record [CHANNELS];

  task automatic send_frames(int c, int seq, int pw, logic [15:0] start, int count, bit model = 1'b1);
    for (int n = 0; n < count; n++) begin
      record_t record;
      record.seq   = 8'(seq);
      record.pw    = 6'(pw);
      record.start = start;
      frame_end[c]    = 2'b01;
      frame_tag[c][0] = {record.pw, record.start};
      frame_tag[c][1] = 22'(random_below(1 << 22));
      frame_seq[c]    = record.seq;
      if (model) waiting[c].push_back(record);
      directed_record[c] = cycle;
      next_cycle();
      frame_end[c] = '0;
      frame_seq[c] = 8'(random_below(256));
      repeat (3) next_cycle();
    end
  endtask

  task automatic send_pair(int c, int seq, int pw0, logic [15:0] start0, int pw1, logic [15:0] start1);
    record_t first;
    record_t second;
    first  = '{seq: 8'(seq), pw: 6'(pw0), start: start0};
    second = '{seq: 8'(seq), pw: 6'(pw1), start: start1};
    frame_end[c]    = 2'b11;
    frame_tag[c][0] = {first.pw, first.start};
    frame_tag[c][1] = {second.pw, second.start};
    frame_seq[c]    = 8'(seq);
    waiting[c].push_back(first);
    waiting[c].push_back(second);
    directed_record[c] = cycle;
    next_cycle();
    frame_end[c] = '0;
    repeat (7) next_cycle();
  endtask

  task automatic send_departure(int c, int last, int count, logic [15:0] departure, bit model = 1'b1);
    while (cycle < directed_record[c] + RECORD_MARGIN - 1) next_cycle();
    now_us = departure;
    next_cycle();
    cw_done[c]     = 2'(count);
    cw_done_seq[c] = 8'(last);
    if (model) depart(c, 8'(last), count, departure);
    next_cycle();
    cw_done[c]     = '0;
    cw_done_seq[c] = 8'(random_below(256));
    now_us         = 16'(random_below(65536));
    repeat (5) next_cycle();
  endtask

  // One frame on its own codeword: latency D - S with the given stamps
  task automatic one_frame(int c, int pw, logic [15:0] start, logic [15:0] departure);
    send_frames(c, directed_seq[c], pw, start, 1);
    send_departure(c, directed_seq[c], 1, departure);
    directed_seq[c] = (directed_seq[c] + 1) % 256;
  endtask

  // Reset

  task automatic core_reset(int cycles);
    #2;
    rst = 1'b1;
    for (int c = 0; c < CHANNELS; c++) reset_channel(c);
    bus_rd = 1'b0;
    bus_wr = 1'b0;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    for (int pw = 0; pw < PSEUDOWIRES; pw++) restart(pw);
    for (int c = 0; c < CHANNELS; c++) begin
      unsent_expected[c]  = 0;
      dropped_expected[c] = 0;
    end
    threshold   = 50;
    snapshot_pw = -1;
  endtask

  // Tests

  task automatic test_reset_values();
    logic [31:0] value;
    int waited;
    logic [15:0] reserved [7] = '{16'h9200, 16'h93FF, 16'h9806, 16'h9807, 16'h9817, 16'h9818, 16'h9FFF};
    logic [15:0] outside [6] = '{16'h0000, 16'h0D00, 16'h8100, 16'h8FFF, 16'hA000, 16'hFFFF};

    for (int pw = 0; pw < PSEUDOWIRES; pw++) begin
      logic [31:0] expected [8] = '{0, 'hFFFF, 0, 0, 0, 0, 0, 0};
      for (int word = 0; word < 8; word++) begin
        expect_register(entry_address(pw, word), expected[word], $sformatf("reset pw %0d word %0d", pw, word));
      end
    end
    expect_register(THRESHOLD_REG, 50, "reset THRESHOLD");
    expect_register(CLEAR_ALL_REG, 0, "reset CLEAR_ALL");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(DROPPED_REG + 16'(c), 0, $sformatf("reset DROPPED%0d", c));
      expect_register(UNSENT_REG + 16'(c), 0, $sformatf("reset UNSENT%0d", c));
    end
    foreach (reserved[k]) expect_register(reserved[k], 0, "reserved word");
    foreach (outside[k]) begin
      bus_access(1'b0, outside[k], '0, value, waited);
      check(waited == 0, $sformatf("read of 0x%04h outside the window acknowledged", outside[k]));
      bus_access(1'b1, outside[k], 32'h1, value, waited);
      check(waited == 0, $sformatf("write of 0x%04h outside the window acknowledged", outside[k]));
    end
  endtask

  task automatic test_registers();
    write_threshold(32'h1234_ABCD);
    expect_register(THRESHOLD_REG, 32'h0000_ABCD, "THRESHOLD after a write");
    write_threshold(50);

    // frames on pw 1 to see that writes to the read-only words and CLEAR without bit 0 leave it alone
    one_frame(0, 1, 16'd1000, 16'd1060);
    one_frame(0, 1, 16'd2000, 16'd2010);
    settle_cycles(100);
    for (int word = 0; word < 7; word++) bus_write(entry_address(1, word), 32'hFFFF_FFFF);
    bus_write(entry_address(1, 7), 32'hFFFF_FFFE);
    for (int c = 0; c < CHANNELS; c++) begin
      bus_write(DROPPED_REG + 16'(c), 32'h5);
      bus_write(UNSENT_REG + 16'(c), 32'h5);
    end
    bus_write(16'h9806, 32'h7);
    bus_write(16'h9400, 32'h7);
    bus_write(CLEAR_ALL_REG, 32'hFFFF_FFFE);
    check_entry(1, 1'b0, 1'b1, "entry after RO writes, CLEAR and CLEAR_ALL without bit 0");
    check_counters("counters after RO writes");
    expect_register(entry_address(1, 7), 0, "word 7");
    expect_register(CLEAR_ALL_REG, 0, "CLEAR_ALL after a write");

    // The snapshot of CLEAR keeps both frames for words 1 to 6, and the entry starts again from
    // the reset values. A read of FRAMES then replaces the snapshot.
    check_entry(1, 1'b1, 1'b1, "snapshot of CLEAR");
    check(snapshot.frames == 2, $sformatf("snapshot of CLEAR holds %0d frames, expected 2", snapshot.frames));
    check_entry(1, 1'b0, 1'b1, "entry after CLEAR");
    check(snapshot.frames == 0 && snapshot.min == 'hFFFF,
          $sformatf("entry after CLEAR reads %s, expected the reset values", show(snapshot)));
    one_frame(1, 1, 16'd3000, 16'd3021);
    settle_cycles(100);
    check_entry(1, 1'b0, 1'b1, "entry updated after CLEAR");
    check(snapshot.frames == 1 && snapshot.min == 21 && snapshot.max == 21,
          $sformatf("entry updated after CLEAR reads %s, expected one frame of 21 us", show(snapshot)));

    // CLEAR of one pseudowire leaves the others alone
    one_frame(0, 2, 16'd100, 16'd107);
    settle_cycles(100);
    check_entry(1, 1'b1, 1'b1, "CLEAR beside another entry");
    check_entry(2, 1'b0, 1'b1, "entry beside a CLEAR");
    check_entry(1, 1'b0, 1'b1, "entry after a second CLEAR");

    // CLEAR_ALL leaves no snapshot, so words 1 to 6 of pw 2 load its cleared entry
    check_entry(2, 1'b0, 1'b1, "entry before CLEAR_ALL");
    clear_all();
    check_words(2, 1, 6, "words 1 to 6 after CLEAR_ALL");
    check(same(words_read, reset_stats()),
          $sformatf("pw 2 words 1 to 6 after CLEAR_ALL read %s, expected the reset values", show(words_read)));
    check_entry(1, 1'b0, 1'b1, "entry after CLEAR_ALL");
    one_frame(1, 1, 16'd500, 16'd530);
    settle_cycles(100);
    check_entry(1, 1'b0, 1'b1, "entry updated after CLEAR_ALL");
  endtask

  task automatic settle_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic test_latency_arithmetic();
    logic [15:0] pairs [14][2] = '{
      '{16'd100, 16'd100}, '{16'd100, 16'd101}, '{16'hFFFF, 16'h0000}, '{16'hFFF0, 16'h0010},
      '{16'd0, 16'd32766}, '{16'd0, 16'd32767}, '{16'd0, 16'd32768}, '{16'd0, 16'hFFFF}, '{16'd1000, 16'd999},
      '{16'd40000, 16'd7232}, '{16'd40000, 16'd7231}, '{16'd5, 16'd54}, '{16'd5, 16'd55}, '{16'd5, 16'd56}
    };
    clear_all();
    foreach (pairs[k]) one_frame(k % 2, 8 + k, pairs[k][0], pairs[k][1]);

    // min and max of one pseudowire, on both channels
    one_frame(0, 30, 16'd10, 16'd30);
    one_frame(1, 30, 16'd10, 16'd25);
    one_frame(0, 30, 16'd10, 16'd90);
    one_frame(1, 30, 16'd10, 16'd11);
    one_frame(0, 30, 16'd10, 16'd50);
    settle_cycles(100);
    check_all_entries("latency arithmetic");

    // threshold edges, with the saturated latency compared
    for (int k = 0; k < 5; k++) begin
      int values [5] = '{0, 1, 32766, 32767, 65535};
      write_threshold(values[k]);
      one_frame(0, 40 + k, 16'd0, 16'(values[k] == 65535 ? 60000 : values[k]));
      one_frame(0, 40 + k, 16'd0, 16'(values[k] + 1));
      one_frame(1, 40 + k, 16'd0, 16'(values[k] - 1));
      one_frame(1, 40 + k, 16'd50, 16'd40050);
    end
    settle_cycles(100);
    check_all_entries("threshold edges");
    write_threshold(50);
  endtask

  task automatic test_matching();
    // codewords 10 to 13 of channel 1, one of them without frames
    send_frames(1, 10, 2, 16'd100, 3);
    send_frames(1, 11, 3, 16'd200, 2);
    send_frames(1, 13, 4, 16'd300, 1);
    send_departure(1, 10, 1, 16'd150);
    send_departure(1, 13, 3, 16'd333);

    // codeword 20 never leaves, its records count in UNSENT at the departure of 21
    send_frames(1, 20, 5, 16'd0, 2);
    send_frames(1, 21, 5, 16'd0, 1);
    send_departure(1, 21, 1, 16'd77);

    // the 8-bit seq wraps, 254 never leaves
    send_frames(0, 254, 6, 16'd10, 1);
    send_frames(0, 255, 6, 16'd10, 1);
    send_frames(0, 0, 6, 16'd10, 1);
    send_pair(0, 1, 6, 16'd10, 7, 16'd20);
    send_departure(0, 1, 3, 16'd70);

    // a departure of codewords without records, then records of the next
    send_departure(0, 4, 3, 16'd500);
    send_frames(0, 5, 7, 16'd100, 2);
    send_departure(0, 5, 1, 16'd171);

    // a departure exactly eight cycles after its last record
    frame_end[0]    = 2'b01;
    frame_tag[0][0] = {6'd9, 16'd1000};
    frame_seq[0]    = 8'd6;
    waiting[0].push_back('{seq: 8'd6, pw: 6'd9, start: 16'd1000});
    next_cycle();
    frame_end[0] = '0;
    repeat (RECORD_MARGIN - 2) next_cycle();
    now_us = 16'd1044;
    next_cycle();
    cw_done[0]     = 2'd1;
    cw_done_seq[0] = 8'd6;
    depart(0, 8'd6, 1, 16'd1044);
    next_cycle();
    cw_done[0] = '0;

    // both channels in the same cycles, on the same pseudowire
    for (int n = 0; n < 4; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        frame_end[c]    = n == 3 ? 2'b11 : 2'b01;
        frame_tag[c][0] = {6'd11, 16'(1000 + 10 * n + c)};
        frame_tag[c][1] = {6'd12, 16'(900 + c)};
        frame_seq[c]    = 8'(40 + c);
        waiting[c].push_back('{seq: 8'(40 + c), pw: 6'd11, start: 16'(1000 + 10 * n + c)});
        if (n == 3) waiting[c].push_back('{seq: 8'(40 + c), pw: 6'd12, start: 16'(900 + c)});
      end
      record_gap();
    end
    repeat (RECORD_MARGIN - 1) next_cycle();
    now_us = 16'd1100;
    next_cycle();
    for (int c = 0; c < CHANNELS; c++) begin
      cw_done[c]     = 2'd1;
      cw_done_seq[c] = 8'(40 + c);
      depart(c, 8'(40 + c), 1, 16'd1100);
    end
    next_cycle();
    cw_done = '0;
    directed_seq[0] = 50;
    directed_seq[1] = 50;

    settle_cycles(200);
    check_all_entries("matching");
    check_counters("matching");
  endtask

  // D is now_us of the cycle before cw_done, so neither the value two cycles before nor that of the
  // cw_done cycle may count
  task automatic test_departure_time();
    send_frames(0, directed_seq[0], 50, 16'd1000, 1);
    now_us = 16'd990;
    repeat (RECORD_MARGIN) next_cycle();
    now_us = 16'd1005;
    next_cycle();
    now_us         = 16'd1030;
    cw_done[0]     = 2'd1;
    cw_done_seq[0] = 8'(directed_seq[0]);
    depart(0, 8'(directed_seq[0]), 1, 16'd1005);
    next_cycle();
    cw_done[0] = '0;
    now_us     = 16'd1090;
    directed_seq[0] = (directed_seq[0] + 1) % 256;
    settle_cycles(100);
    check_entry(50, 1'b1, 1'b1, "departure stamp from the cycle before cw_done");
  endtask

  // Records beyond the FIFO are dropped, the first ones are kept
  task automatic test_fifo_full();
    logic [31:0] value;
    int total = 600;
    int kept;
    record_t records [$];
    for (int n = 0; n < total; n++) begin
      records.push_back('{seq: 8'(directed_seq[0]), pw: 6'(n % 64), start: 16'(n)});
      send_frames(0, directed_seq[0], n % 64, 16'(n), 1, 1'b0);
    end
    send_departure(0, directed_seq[0], 1, 16'd3000, 1'b0);
    settle_cycles(SETTLE);
    bus_read(DROPPED_REG, value);
    kept = total - int'(value);
    $display("record FIFO kept %0d of %0d records with no departure", kept, total);
    check(kept >= 512 && kept <= 518, $sformatf("record FIFO kept %0d records, between 512 and 518 expected", kept));
    for (int n = 0; n < total; n++) begin
      if (n < kept) waiting[0].push_back(records[n]);
      else dropped_expected[0]++;
    end
    depart(0, 8'(directed_seq[0]), 1, 16'd3000);
    directed_seq[0] = (directed_seq[0] + 1) % 256;
    check_all_entries("record FIFO full");
    check_counters("record FIFO full");
  endtask

  // Two frame ends every cycle overrun the input stage. Frames lost there count in DROPPED.
  task automatic test_stage_overrun();
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    stats_t value;
    int burst = 10;
    check_entry(60, 1'b1, 1'b1, "before the input stage overrun");
    bus_read(DROPPED_REG + 16'd1, dropped_before);
    for (int n = 0; n < burst; n++) begin
      frame_end[1]    = 2'b11;
      frame_tag[1][0] = {6'd60, 16'd100};
      frame_tag[1][1] = {6'd60, 16'd100};
      frame_seq[1]    = 8'(directed_seq[1]);
      next_cycle();
    end
    frame_end[1] = '0;
    directed_record[1] = cycle;
    send_departure(1, directed_seq[1], 1, 16'd140, 1'b0);
    directed_seq[1] = (directed_seq[1] + 1) % 256;
    settle_cycles(SETTLE);
    bus_read(DROPPED_REG + 16'd1, dropped_after);
    clear_and_read(60, value);
    $display("input stage: %0d of %0d frame ends measured, %0d dropped", value.frames, 2 * burst,
             dropped_after - dropped_before);
    check(value.frames + longint'(dropped_after - dropped_before) == 2 * burst && value.sum == 40 * value.frames &&
          value.min == 40 && value.max == 40,
          $sformatf("input stage overrun: %s with %0d dropped, %0d frame ends sent", show(value),
                    dropped_after - dropped_before, 2 * burst));
    check(dropped_after != dropped_before, "input stage overrun of two ends a cycle for 10 cycles dropped nothing");
    dropped_expected[1] += dropped_after - dropped_before;
    restart(60);
  endtask

  // Departures beyond the 16-entry queue are lost while the head departure drains a long backlog
  task automatic test_departure_queue();
    int first = directed_seq[1];
    for (int n = 0; n < 400; n++) begin
      frame_end[1]    = 2'b01;
      frame_tag[1][0] = {6'(n % 8), 16'(n)};
      frame_seq[1]    = 8'(first);
      waiting[1].push_back('{seq: 8'(first), pw: 6'(n % 8), start: 16'(n)});
      next_cycle();
      frame_end[1] = '0;
      repeat (3) next_cycle();
    end
    for (int k = 1; k <= 20; k++) send_frames(1, first + k, 20 + k, 16'(k), 1);
    directed_record[1] = cycle;
    repeat (RECORD_MARGIN - 1) next_cycle();
    for (int k = 0; k <= 20; k++) begin
      now_us = 16'(4000 + k);
      next_cycle();
      cw_done[1]     = 2'd1;
      cw_done_seq[1] = 8'(first + k);
      if (k < 16) depart(1, 8'(first + k), 1, now_us);
      next_cycle();
      cw_done[1] = '0;
      repeat (5) next_cycle();
    end
    settle_cycles(SETTLE);
    send_frames(1, first + 21, 42, 16'd0, 1);
    send_departure(1, first + 21, 1, 16'd5000);
    directed_seq[1] = (first + 22) % 256;
    settle_cycles(SETTLE);
    check_all_entries("departure queue full");
    check_counters("departure queue full");
  endtask

  // Both channels queue three codewords of frames on the first pseudowires, then leave at once, so
  // the monitor drains about one frame a cycle for the next 900 cycles.
  task automatic backlog(int pw_count, int per_channel);
    int seq [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) seq[c] = directed_seq[c];
    for (int n = 0; n < per_channel; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        record_t record;
        record.seq   = 8'(seq[c] + 3 * n / per_channel);
        record.pw    = 6'(random_below(pw_count));
        record.start = 16'(random_below(200));
        start_record(c, record);
      end
      record_gap();
    end
    repeat (RECORD_MARGIN - 1 + random_below(4)) next_cycle();
    now_us = 16'(200 + random_below(100));
    next_cycle();
    depart_three(seq);
  endtask

  // Host reads meet a long backlog of updates of the same pseudowires
  task automatic test_reads_meet_updates(int rounds);
    for (int round = 0; round < rounds; round++) begin
      backlog(4, 450);
      last_request = cycle - REQUEST_SPACING + random_below(40);
      for (int k = 0; k < 3; k++) check_entry(random_below(4), random_below(2), 1'b0, "read during a backlog");
      settle_cycles(SETTLE);
      for (int pw = 0; pw < 4; pw++) check_entry(pw, 1'b0, 1'b1, "after a backlog");
    end
    check_counters("after backlogs");
  endtask

  // Reads of words 0 to 5, and of all eight words, during a backlog of the same pseudowires. No read
  // may change an entry, so FRAMES never falls from one read to the next and the entries hold every
  // frame at the end.
  task automatic test_reads_keep_entries(int rounds);
    for (int round = 0; round < rounds; round++) begin
      longint seen [4] = '{0, 0, 0, 0};
      backlog(4, 450);
      last_request = cycle - REQUEST_SPACING + random_below(40);
      for (int k = 0; k < 4; k++) begin
        int pw = random_below(4);
        if (k % 2 == 0) check_entry(pw, 1'b0, 1'b0, "words 0 to 5 read during a backlog");
        else check_words(pw, 0, 7, "all eight words read during a backlog");
        check(words_read.frames >= seen[pw],
              $sformatf("pw %0d FRAMES fell from %0d to %0d between two reads", pw, seen[pw], words_read.frames));
        seen[pw] = words_read.frames;
      end
      settle_cycles(SETTLE);
      for (int pw = 0; pw < 4; pw++) check_entry(pw, 1'b0, 1'b1, "after reads during a backlog");
    end
  endtask

  // CLEAR meets updates of its own pseudowire. Both channels' codewords leave in one cycle, placed
  // from 20 cycles before the write to 4 after it. The frames in the snapshot must be a prefix of
  // each channel's frames, no more of them when the departure comes later, and none when cw_done
  // comes in the write's cycle or after, since a frame ready in the same cycle as the request comes
  // after it. Channel 1 also carries a frame of another pseudowire, which the clear must not touch.
  task automatic test_clear_meets_updates();
    int    pw        = 33;
    int    other     = 34;
    int    earliest  = -20;
    int    ahead_was = 1 << 30;
    string ahead_list = "";
    clear_all();
    for (int offset = earliest; offset <= 4; offset++) begin
      int     from_a = latencies[pw][0].size();
      int     from_b = latencies[pw][1].size();
      int     ahead  = -1;
      longint request;

      now_us = 16'd2000;
      send_pair(0, directed_seq[0], pw, 16'd1899, pw, 16'd1898);
      send_frames(0, directed_seq[0], pw, 16'd1896, 1);
      send_pair(1, directed_seq[1], pw, 16'd1892, other, 16'd1950);
      send_frames(1, directed_seq[1], pw, 16'd1884, 1);

      request = last_request + REQUEST_SPACING;
      if (request < cycle - earliest + RECORD_MARGIN) request = cycle - earliest + RECORD_MARGIN;
      for (int c = 0; c < CHANNELS; c++) planned_last[c] = directed_seq[c];
      planned_cycle = request + offset;
      while (cycle < request) next_cycle();
      check_entry(pw, 1'b1, 1'b0, $sformatf("CLEAR with cw_done %0d cycles from the write", offset));
      planned_cycle = -1;

      if (found_a.size() > 0) ahead = found_a[0] - from_a + found_b[0] - from_b;
      ahead_list = {ahead_list, $sformatf(" %0d", ahead)};
      check(ahead <= ahead_was,
            $sformatf("CLEAR with cw_done %0d cycles from the write holds %0d frames, more than %0d a cycle earlier",
                      offset, ahead, ahead_was));
      check(offset < 0 || ahead == 0,
            $sformatf("CLEAR with cw_done %0d cycles from the write holds %0d frames, expected none", offset, ahead));
      check(offset != earliest || ahead == 5,
            $sformatf("CLEAR with cw_done %0d cycles before the write holds %0d frames, expected all 5", -offset,
                      ahead));
      ahead_was = ahead;

      check_entry(pw, 1'b0, 1'b1, $sformatf("entry after a CLEAR with cw_done %0d cycles from the write", offset));
      check_entry(other, 1'b0, 1'b1, "other pseudowire beside a CLEAR");
      for (int c = 0; c < CHANNELS; c++) directed_seq[c] = (directed_seq[c] + 1) % 256;
    end
    $display("CLEAR against cw_done from %0d to 4 cycles after the write, frames in the snapshot:%s", earliest,
             ahead_list);
  endtask

  function automatic stats_t span(int pw, int c, int from, int to);
    stats_t value = reset_stats();
    for (int i = from; i < to; i++) add_frame(value, latencies[pw][c][i], overs[pw][c][i]);
    return value;
  endfunction

  int over_at [16][CHANNELS][$];
  int split_b [16][$];

  // CLEAR_ALL in the middle of a backlog. Each channel's frames pass the pipeline in order, so the
  // clear must fall between two frames of each channel and hold for every pseudowire at once.
  task automatic test_clear_all_meets_updates(int rounds);
    int pw_count = 16;
    for (int round = 0; round < rounds; round++) begin
      longint first [CHANNELS];
      longint last [CHANNELS];
      stats_t value [16];
      int fitting_splits = 0;
      longint k0_found = -1;
      longint k1_found = -1;

      for (int c = 0; c < CHANNELS; c++) first[c] = channel_measured[c];
      backlog(pw_count, 450);
      for (int c = 0; c < CHANNELS; c++) last[c] = channel_measured[c];
      last_request = cycle - REQUEST_SPACING + random_below(800);
      bus_write(CLEAR_ALL_REG, 32'h1);
      snapshot_pw = -1;
      settle_cycles(SETTLE);
      for (int pw = 0; pw < pw_count; pw++) read_words(pw, 0, 5, value[pw]);

      for (int pw = 0; pw < pw_count; pw++) begin
        split_b[pw].delete();
        for (longint k1 = first[1]; k1 <= last[1]; k1++) split_b[pw].push_back(position(pw, 1, k1));
      end
      for (longint k0 = first[0]; k0 <= last[0]; k0++) begin
        int from_a [16];
        for (int pw = 0; pw < pw_count; pw++) from_a[pw] = position(pw, 0, k0);
        for (longint k1 = first[1]; k1 <= last[1]; k1++) begin
          bit fits = 1'b1;
          for (int pw = 0; pw < pw_count && fits; pw++) begin
            int from_b = split_b[pw][k1 - first[1]];
            longint frames = latencies[pw][0].size() - from_a[pw] + latencies[pw][1].size() - from_b;
            if (frames != value[pw].frames) fits = 1'b0;
            else fits = same(merge(span(pw, 0, from_a[pw], latencies[pw][0].size()),
                                   span(pw, 1, from_b, latencies[pw][1].size())), value[pw]);
          end
          if (fits) begin
            fitting_splits++;
            if (k0_found < 0) begin
              k0_found = k0;
              k1_found = k1;
            end
          end
        end
      end
      check(fitting_splits > 0, $sformatf("CLEAR_ALL during a backlog: no split of the two channels fits the %0d entries",
                                          pw_count));
      if (k0_found >= 0) begin
        $display("CLEAR_ALL during a backlog fell after frame %0d of %0d on channel 0 and %0d of %0d on channel 1",
                 k0_found - first[0], last[0] - first[0], k1_found - first[1], last[1] - first[1]);
        for (int pw = 0; pw < pw_count; pw++) begin
          base_a[pw].delete();
          base_b[pw].delete();
          base_a[pw].push_back(position(pw, 0, k0_found));
          base_b[pw].push_back(position(pw, 1, k1_found));
        end
      end else begin
        for (int pw = 0; pw < pw_count; pw++) restart(pw);
      end
      for (int pw = pw_count; pw < PSEUDOWIRES; pw++) restart(pw);
      check_all_entries("after CLEAR_ALL during a backlog");
    end
  endtask

  // THRESHOLD written in the middle of a backlog: frames before a split of each channel count with
  // the old value, frames after it with the new one
  task automatic test_threshold_meets_updates(int rounds);
    int pw_count = 16;
    for (int round = 0; round < rounds; round++) begin
      longint first [CHANNELS];
      longint last [CHANNELS];
      stats_t value [16];
      int old_threshold = 150;
      int new_threshold = 40;
      int fitting_splits = 0;
      longint k0_found = -1;
      longint k1_found = -1;

      write_threshold(old_threshold);
      clear_all();
      for (int c = 0; c < CHANNELS; c++) first[c] = channel_measured[c];
      backlog(pw_count, 450);
      for (int c = 0; c < CHANNELS; c++) last[c] = channel_measured[c];
      last_request = cycle - REQUEST_SPACING + random_below(800);
      bus_write(THRESHOLD_REG, 32'(new_threshold));
      threshold = new_threshold;
      settle_cycles(SETTLE);
      for (int pw = 0; pw < pw_count; pw++) read_words(pw, 0, 5, value[pw]);

      // over counts of each channel with the split at every list position
      for (int pw = 0; pw < pw_count; pw++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int base = c == 0 ? base_a[pw][0] : base_b[pw][0];
          int size = latencies[pw][c].size();
          int old_count = 0;
          int new_after = 0;
          for (int i = base; i < size; i++) new_after += latencies[pw][c][i] > new_threshold;
          over_at[pw][c].delete();
          for (int i = 0; i < base; i++) over_at[pw][c].push_back(-1);
          for (int i = base; i <= size; i++) begin
            over_at[pw][c].push_back(old_count + new_after);
            if (i < size) begin
              old_count += latencies[pw][c][i] > old_threshold;
              new_after -= latencies[pw][c][i] > new_threshold;
            end
          end
        end
      end
      for (int pw = 0; pw < pw_count; pw++) begin
        split_b[pw].delete();
        for (longint k1 = first[1]; k1 <= last[1]; k1++) split_b[pw].push_back(position(pw, 1, k1));
      end

      for (longint k0 = first[0]; k0 <= last[0]; k0++) begin
        int split_a [16];
        for (int pw = 0; pw < pw_count; pw++) split_a[pw] = position(pw, 0, k0);
        for (int k1 = 0; k1 <= int'(last[1] - first[1]); k1++) begin
          bit fits = 1'b1;
          for (int pw = 0; pw < pw_count && fits; pw++) begin
            fits = over_at[pw][0][split_a[pw]] + over_at[pw][1][split_b[pw][k1]] == value[pw].over;
          end
          if (fits) begin
            fitting_splits++;
            if (k0_found < 0) begin
              k0_found = k0;
              k1_found = first[1] + k1;
            end
          end
        end
      end
      check(fitting_splits > 0, "THRESHOLD written during a backlog: no split of the two channels fits the OVER counts");
      if (k0_found >= 0) begin
        $display("THRESHOLD write during a backlog fell after frame %0d of %0d on channel 0 and %0d of %0d on channel 1",
                 k0_found - first[0], last[0] - first[0], k1_found - first[1], last[1] - first[1]);
      end
      for (int pw = 0; pw < pw_count; pw++) begin
        int split [CHANNELS];
        split[0] = k0_found >= 0 ? position(pw, 0, k0_found) : latencies[pw][0].size();
        split[1] = k1_found >= 0 ? position(pw, 1, k1_found) : latencies[pw][1].size();
        for (int c = 0; c < CHANNELS; c++) begin
          for (int i = split[c]; i < latencies[pw][c].size(); i++) overs[pw][c][i] = latencies[pw][c][i] > new_threshold;
        end
      end
      check_all_entries("after THRESHOLD written during a backlog");
    end
    write_threshold(50);
  endtask

  // A read of the given words, whose snapshot must be a prefix of the frames measured
  task automatic check_words(int pw, int first_word, int last_word, string label);
    stats_t value;
    read_words(pw, first_word, last_word, value);
    bound_in_time(pw);
    find_cuts(pw, value, 1'b0);
    check(found_a.size() > 0, $sformatf("%s: pw %0d reads %s, no prefix fits, whole remainder %s", label, pw,
                                        show(value), show(remainder(pw))));
  endtask

  // Random traffic over all pseudowires and both channels, with host requests running beside it
  task automatic host_activity(longint end_cycle);
    while (cycle < end_cycle) begin
      int choice = random_below(100);
      int pw     = random_below(PSEUDOWIRES);
      if (choice < 30) begin
        check_entry(pw, 1'b0, 1'b0, "words 0 to 5 read during traffic");
      end else if (choice < 50) begin
        check_entry(pw, 1'b1, 1'b0, "CLEAR during traffic");
      end else if (choice < 62) begin
        if (pw == snapshot_pw) pw = (pw + 1) % PSEUDOWIRES;
        check_words(pw, 1, 6, "words 1 to 6 of another pseudowire during traffic");
      end else if (choice < 75) begin
        if (snapshot_pw >= 0) begin
          stats_t kept = snapshot;
          bit known = snapshot_known;
          stats_t value;
          read_words(snapshot_pw, 1, 6, value);
          check(value.frames == kept.frames && (!known || same(value, kept)),
                $sformatf("pw %0d words 1 to 6 read again give %s, snapshot was %s%s", snapshot_pw, show(value),
                          show(kept), known ? "" : " (frames only known)"));
        end
      end else if (choice < 85) begin
        check_words(pw, 0, 7, "all eight words read during traffic");
      end else begin
        logic [31:0] value;
        int c = random_below(CHANNELS);
        bus_read(UNSENT_REG + 16'(c), value);
        check(value <= 32'(unsent_expected[c]), $sformatf("UNSENT%0d reads %0d during traffic, only %0d so far", c,
                                                           value, unsent_expected[c]));
        bus_read(DROPPED_REG + 16'(c), value);
        check(value == 32'(dropped_expected[c]), $sformatf("DROPPED%0d reads %0d during traffic, expected %0d", c,
                                                            value, dropped_expected[c]));
      end
    end
  endtask

  task automatic random_phase(string label, int cycles, int pw_count, int lost, int old, int jump);
    time_mode     = TIME_FAST;
    jump_permille = jump;
    set_traffic(0, 60, 25, 20, 5, lost, 0, pw_count - 1, 0, old);
    set_traffic(1, 60, 25, 20, 5, lost, 0, pw_count - 1, 0, old);
    host_activity(cycle + cycles);
    drain();
    time_mode = TIME_HELD;
    check_all_entries(label);
    check_counters(label);
  endtask

  // Many saturated latencies carry the sum past 32 bits
  task automatic test_long_sum(int frames_per_channel);
    longint start_cycle = cycle;
    stats_t value;
    clear_all();
    time_mode = TIME_REAL;
    set_traffic(0, 100, 0, 30, 0, 0, 63, 63, 40000, 40000);
    set_traffic(1, 100, 0, 30, 0, 0, 63, 63, 40000, 40000);
    while (latencies[63][0].size() - base_a[63][0] + latencies[63][1].size() - base_b[63][0] <
           2 * frames_per_channel) begin
      repeat (50000) next_cycle();
      check_entry(63, 1'b0, 1'b0, "FRAMES read during the long run");
    end
    drain();
    time_mode = TIME_HELD;
    check_entry(63, 1'b0, 1'b1, "after the long run");
    read_words(63, 0, 5, value);
    $display("long run: %0d cycles, pw 63 %s (SUM_HIGH %0d)", cycle - start_cycle, show(value), value.sum >> 32);
    check(value.sum >> 32 != 0, "long run did not carry the sum past 32 bits");
  endtask

  // Core reset in mid-traffic, with a request in the first cycle after it
  task automatic test_reset(int variant);
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    int waited;
    bit write = 1'b0;
    longint request;
    int pw = random_below(4);

    // a snapshot of the same pseudowire from before the reset, which must not answer after it
    if (variant / 2 != 2 && variant / 2 != 3) check_entry(pw, 1'b0, 1'b1, "read before a core reset");

    // even variants reset in random traffic, odd ones while a backlog drains
    write_threshold(7);
    if (variant % 2 == 0) begin
      time_mode = TIME_FAST;
      jump_permille = 0;
      set_traffic(0, 80, 30, 10, 0, 5, 0, 3, 0, 100);
      set_traffic(1, 80, 30, 10, 0, 5, 0, 3, 0, 100);
      repeat (3000 + random_below(500)) next_cycle();
      traffic_on[0] = 1'b0;
      traffic_on[1] = 1'b0;
    end else begin
      backlog(4, 450);
      repeat (random_below(800)) next_cycle();
    end
    case (variant / 2)
      0: begin address = entry_address(pw, 0); expected = 0; end
      1: begin address = entry_address(pw, 1); expected = 'hFFFF; end
      2: begin address = THRESHOLD_REG; expected = 50; end
      3: begin address = UNSENT_REG + 16'(random_below(2)); expected = 0; end
      4: begin address = entry_address(pw, 6); expected = 0; end
      default: begin address = entry_address(pw, 7); expected = 0; write = 1'b1; end
    endcase

    // asserted between clock edges, released with the request in the first cycle after it
    @(negedge clk);
    core_reset(3 + random_below(10));
    request = cycle;
    request_after_reset(write, address, $sformatf("core reset %0d", variant), value, waited);
    check(waited == 0 || value == expected,
          $sformatf("%s of 0x%04h in the first cycle after reset gives 0x%08h, expected 0x%08h",
                    write ? "write" : "read", address, value, expected));
    if (address < 16'h9200) begin
      snapshot_pw      = pw;
      snapshot         = reset_stats();
      snapshot_known   = 1'b1;
      snapshot_request = request;
      snapshot_answer  = request + longint'(waited);
    end

    // nothing from before the reset reaches the entries, and traffic after it starts from reset values
    time_mode = TIME_FAST;
    set_traffic(0, 60, 25, 20, 5, 5, 0, 7, 0, 100);
    set_traffic(1, 60, 25, 20, 5, 5, 0, 7, 0, 100);
    repeat (4000) next_cycle();
    drain();
    time_mode = TIME_HELD;
    check_all_entries($sformatf("after core reset %0d", variant));
    check_counters($sformatf("after core reset %0d", variant));
  endtask

  // A reset pulse that falls between two clock edges
  task automatic test_reset_pulse();
    write_threshold(9);
    @(negedge clk);
    #1;
    rst = 1'b1;
    #2;
    rst = 1'b0;
    for (int pw = 0; pw < PSEUDOWIRES; pw++) restart(pw);
    for (int c = 0; c < CHANNELS; c++) begin
      unsent_expected[c]  = 0;
      dropped_expected[c] = 0;
    end
    threshold   = 50;
    snapshot_pw = -1;
    next_cycle();
    expect_register(THRESHOLD_REG, 50, "THRESHOLD after a reset pulse between clock edges");
  endtask

  // Run

  initial begin
    int long_frames = 150000;
    int rounds = 6;
    start_run();
    void'($value$plusargs("long_frames=%d", long_frames));
    void'($value$plusargs("rounds=%d", rounds));
    for (int pw = 0; pw < PSEUDOWIRES; pw++) restart(pw);
    for (int c = 0; c < CHANNELS; c++) begin
      dropped_expected[c] = 0;
      directed_record[c]  = 0;
    end

    release_reset();

    test_reset_values();
    test_registers();
    test_latency_arithmetic();
    test_matching();
    test_departure_time();
    test_fifo_full();
    test_stage_overrun();
    test_departure_queue();
    test_reads_meet_updates(rounds);
    test_reads_keep_entries(rounds);
    test_clear_meets_updates();
    test_clear_all_meets_updates(rounds);
    test_threshold_meets_updates(rounds);
    clear_all();
    random_phase("random traffic, 64 pseudowires", 200000, 64, 3, 120, 0);
    write_threshold(random_below(200));
    random_phase("random traffic, 8 pseudowires, time jumps", 200000, 8, 10, 3000, 5);
    clear_all();
    write_threshold(50);
    random_phase("random traffic after CLEAR_ALL", 100000, 64, 0, 60, 1);
    test_long_sum(long_frames);
    for (int variant = 0; variant < 12; variant++) test_reset(variant);
    test_reset_pulse();

    check_bus_quiet();
    $display("%0d requests, slowest acknowledge %0d cycles, %0d frames measured, %0d cycles", requests, ack_worst,
             measured_total, cycle);
    $display("%0d snapshots taken during traffic held only part of the frames measured by then", partial_snapshots);
    finish_run("latency monitor");
  end

endmodule
