// Smoke testbench of one channel's codeword builder
`timescale 1ns / 1ps

module tb_builder;
  import rphy_pkg::*;

  localparam int SUBCARRIER_COUNT = 3800;
  localparam int PERIOD           = 1570;    // core cycles per symbol
  localparam int LEAD             = 2;
  localparam int MESSAGE_CYCLES   = 96;      // 1.28 us return message
  localparam int FLUSH_CYCLES     = 300;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #6.667 clk = !clk;

  // design ports
  logic [15:0]               now_us;
  logic [PROFILES-1:0][16:0] q_bytes;
  logic [PROFILES-1:0][15:0] q_time;
  logic [PROFILES-1:0]       q_frame_start;
  logic                      cmd_valid, cmd_ready;
  logic [3:0]                cmd_prof;
  logic [10:0]               cmd_bytes;
  logic [7:0]                cmd_limit;
  logic                      fill_wanted;
  logic                      qd_valid, qd_ready, qd_last;
  logic [63:0]               qd_data;
  logic [3:0]                qd_cnt;
  logic [7:0]                qd_fs, qd_fe;
  logic [15:0]               qd_arrival;
  logic [8:0]                pool_pages_used;
  logic [PROFILES-1:0]       profile_active;
  logic                      chan_down;
  logic                      fw_valid, fw_ready;
  fw_word_t                  fw;
  logic                      timing_locked, symbol_tick, flush_done;
  logic [7:0]                symbol, consumed;
  logic [15:0]               bus_addr;
  logic [31:0]               bus_wdata, bus_rdata;
  logic                      bus_wr, bus_rd, bus_ack;

  codeword_builder dut (
    .core_clk (clk), .core_reset_n (reset_n), .now_us (now_us),
    .q_bytes (q_bytes), .q_time (q_time), .q_frame_start (q_frame_start),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_prof (cmd_prof), .cmd_bytes (cmd_bytes),
    .qd_valid (qd_valid), .qd_ready (qd_ready), .qd_data (qd_data), .qd_cnt (qd_cnt),
    .qd_fs (qd_fs), .qd_fe (qd_fe), .qd_last (qd_last), .qd_arrival (qd_arrival),
    .pool_pages_used (pool_pages_used), .profile_active (profile_active), .chan_down (chan_down),
    .fill_wanted (fill_wanted), .cmd_limit (cmd_limit),
    .fw_valid (fw_valid), .fw_ready (fw_ready), .fw (fw),
    .timing_locked (timing_locked), .symbol_tick (symbol_tick), .symbol (symbol),
    .consumed (consumed), .flush_done (flush_done),
    .bus_addr (bus_addr), .bus_wdata (bus_wdata), .bus_wr (bus_wr), .bus_rd (bus_rd),
    .bus_rdata (bus_rdata), .bus_ack (bus_ack)
  );

  // results
  int passed = 0;
  int failed = 0;
  int shown  = 0;

  // After the first 40, a failure is shown only when no failure of its kind (its text without
  // the digits) has been shown, so that every kind appears in the log
  bit shown_kind [string];

  function automatic string kind_of(input string what);
    string result;
    result = "";
    for (int i = 0; i < what.len(); i++)
      if (what[i] < "0" || what[i] > "9") result = {result, what.substr(i, i)};
    return result;
  endfunction

  task automatic check(input bit condition, input string what);
    string kind;
    if (condition) begin
      passed++;
    end else begin
      failed++;
      kind = kind_of(what);
      if (shown < 40 || !shown_kind.exists(kind)) $display("FAIL at %0t: %s", $time, what);
      shown_kind[kind] = 1'b1;
      shown++;
    end
  endtask

  // time base
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 75 == 74) now_us <= now_us + 16'd1;
  end
  initial now_us = 16'd100;

  // register bus
  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data);
    int waited;
    @(posedge clk);
    bus_addr <= addr; bus_wdata <= data; bus_wr <= 1'b1;
    @(posedge clk);
    bus_wr <= 1'b0;
    waited = 0;
    while (!bus_ack && waited < 32) begin @(posedge clk); waited++; end
    check(waited < 17, $sformatf("write ack at %04h within 16 cycles (%0d)", addr, waited));
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    int waited;
    @(posedge clk);
    bus_addr <= addr; bus_rd <= 1'b1;
    @(posedge clk);
    bus_rd <= 1'b0;
    waited = 0;
    while (!bus_ack && waited < 32) begin @(posedge clk); waited++; end
    check(waited < 17, $sformatf("read ack at %04h within 16 cycles (%0d)", addr, waited));
    data = bus_rdata;
  endtask

  logic [7:0] consumed_last = 8'd0;

  // bit-loading maps, as the reference walk sees them
  int ref_load [PROFILES][4096];
  bit bad_map;

  // N_sc and the symbol period in force, changed only while the channel is down
  int subcarriers   = SUBCARRIER_COUNT;
  int symbol_cycles = PERIOD;

  function automatic int clamp(input int value);
    return value > 12 ? 12 : value;
  endfunction

  task automatic write_map(input int profile);
    int words;
    words = subcarriers / 8 + 1 > 512 ? 512 : subcarriers / 8 + 1;
    for (int k = 0; k < words; k++) begin
      logic [31:0] word;
      for (int j = 0; j < 8; j++) word[4*j +: 4] = 4'(ref_load[profile][8*k+j]);
      bus_write(16'h4000 + 16'(512 * profile + k), word);
      for (int j = 0; j < 8; j++) ref_load[profile][8*k+j] = clamp(ref_load[profile][8*k+j]);
    end
  endtask

  // profile buffer model
  typedef struct packed {
    logic [7:0]  data;
    logic        fs;
    logic        fe;
    logic [15:0] arrival;
  } queued_t;

  queued_t queue [PROFILES][$];
  queued_t given [PROFILES][$];
  int      command_bytes [$];
  int      command_profile [$];
  int      command_pick [$];
  int      command_acked [$];
  int      command_limit [$];
  int      command_read_end [$];
  int      pool_override = -1;
  int      frames_added [PROFILES];
  int      total_queued;

  task automatic add_frame(input int profile, input int length, input int age = 0);
    for (int i = 0; i < length; i++) begin
      queued_t entry;
      entry.data    = 8'($urandom);
      entry.fs      = i == 0;
      entry.fe      = i == length - 1;
      entry.arrival = now_us - 16'(age);
      queue[profile].push_back(entry);
    end
    frames_added[profile]++;
  endtask

  always_comb begin
    total_queued = 0;
    for (int p = 0; p < PROFILES; p++) begin
      q_bytes[p]       = 17'(queue[p].size());
      q_time[p]        = queue[p].size() != 0 ? queue[p][0].arrival : 16'd0;
      q_frame_start[p] = queue[p].size() != 0 ? queue[p][0].fs : 1'b0;
      total_queued    += queue[p].size();
    end
    pool_pages_used = pool_override >= 0 ? 9'(pool_override) : 9'((total_queued + 255) / 256);
  end

  int stream_profile;
  int stream_left;

  // Slow read-in: the armed profile's next command gets a beat every fourth cycle until
  // fill_wanted rises, or 24 cycles after the consumed count changes, whichever is first
  localparam int SLOW_PROFILE = 9;
  bit slow_armed = 1'b0;
  bit slow_active = 1'b0;
  int slow_release;
  int slow_from [$];
  int slow_to [$];

  always @(posedge clk) begin
    if (chan_down) begin
      for (int p = 0; p < PROFILES; p++) begin
        queue[p].delete();
        given[p].delete();
      end
      command_bytes.delete();
      command_profile.delete();
      command_pick.delete();
      command_acked.delete();
      command_limit.delete();
      command_read_end.delete();
      slow_armed  = 1'b0;
      slow_active <= 1'b0;
      stream_left <= 0;
      qd_valid    <= 1'b0;
      cmd_ready   <= 1'b0;
    end else begin
      cmd_ready <= stream_left == 0 && !cmd_valid ? 1'b1 : cmd_ready;
      if (cmd_valid && cmd_ready) begin
        check(int'(cmd_bytes) >= 1 && int'(cmd_bytes) <= int'(q_bytes[cmd_prof]) && cmd_bytes <= 11'd1777,
              $sformatf("command of %0d bytes against %0d queued", cmd_bytes, q_bytes[cmd_prof]));
        stream_profile <= int'(cmd_prof);
        stream_left    <= int'(cmd_bytes);
        command_bytes.push_back(int'(cmd_bytes));
        command_profile.push_back(int'(cmd_prof));
        command_limit.push_back(int'(cmd_limit));
        cmd_ready      <= 1'b0;
        if (slow_armed && int'(cmd_prof) == SLOW_PROFILE) begin
          slow_armed   = 1'b0;
          slow_active  <= 1'b1;
          slow_release <= 32'h7FFF_FFFF;
          slow_from.push_back(cycle);
        end
      end
      if (slow_active && consumed != consumed_last && cycle + 24 < slow_release) slow_release <= cycle + 24;
      if (!qd_valid || qd_ready) begin
        qd_valid <= 1'b0;
        if (stream_left > 0 && $urandom_range(0, 9) != 0
            && (!slow_active || fill_wanted || cycle >= slow_release || cycle % 4 == 0)) begin
          int count;
          logic [63:0] data;
          logic [7:0] starts, ends;
          logic [15:0] arrival;
          count = stream_left > 8 ? 8 : stream_left;
          data = '1; starts = '0; ends = '0; arrival = '0;
          for (int k = 0; k < count; k++) begin
            queued_t entry;
            entry = queue[stream_profile].pop_front();
            given[stream_profile].push_back(entry);
            data[8*k +: 8] = entry.data;
            starts[k] = entry.fs;
            ends[k] = entry.fe;
            if (entry.fe) arrival = entry.arrival;
          end
          qd_valid    <= 1'b1;
          qd_data     <= data;
          qd_cnt      <= 4'(count);
          qd_fs       <= starts;
          qd_fe       <= ends;
          qd_arrival  <= arrival;
          qd_last     <= count == stream_left;
          stream_left <= stream_left - count;
          if (count == stream_left) command_read_end.push_back(cycle);
          if (slow_active && count == stream_left) begin
            slow_active <= 1'b0;
            slow_to.push_back(cycle);
          end
        end
      end
    end
  end

  // ASIC timing and credit
  logic       asic_alive = 1'b0;
  int         tick_timer = 0;
  logic [7:0] asic_symbol = 8'd37;
  int         asic_consumed = 0;
  int         message_value = 0;
  int         flush_timer = -1;
  int         flushes_seen = 0;

  always @(posedge clk) begin
    symbol_tick <= 1'b0;
    flush_done  <= 1'b0;
    if (asic_alive) begin
      tick_timer <= tick_timer + 1;
      if (tick_timer >= symbol_cycles - 1) begin
        tick_timer  <= 0;
        asic_symbol <= asic_symbol + 8'd1;
        symbol      <= asic_symbol + 8'd1;
        symbol_tick <= 1'b1;
      end
    end
    if (cycle % MESSAGE_CYCLES == 0) begin
      consumed      <= 8'(message_value);
      message_value <= asic_consumed;
    end
    if (flush_timer > 0) flush_timer <= flush_timer - 1;
    if (flush_timer == 1) begin
      flush_done    <= 1'b1;
      consumed      <= 8'(asic_consumed);
      message_value <= asic_consumed;
    end
  end

  // reference walk and ASIC queue
  typedef struct packed {
    logic [7:0]  symbol;
    logic        has_first;
    logic [12:0] subcarrier;
    logic [15:0] seq;
  } descriptor_t;

  descriptor_t expected_desc [$];
  descriptor_t received_desc [$];
  int          walk_symbol;
  int          walk_sc;
  bit          walk_first_valid;
  descriptor_t walk_first;
  longint      walk_abs;
  longint      cw_end [$];
  longint      cw_start [$];
  bit          cw_complete [$];
  int          cw_span [$];
  bit          cw_shortened [$];
  int          cw_count_since_flush;
  int          consumed_base;
  bit          playing;
  int          play_symbol;
  longint      load_abs;
  longint      load_acc;
  int          underruns = 0;
  bit          idle_expected = 1'b0;
  int          max_outstanding = 0;
  bit          restart_pending = 1'b0;

  // last codeword named by a descriptor since the flush, which must come before the codeword
  int          named_seq = -1;
  int          named_checks = 0;

  // descriptors, expected descriptors and codeword places recorded for the directed cases
  bit          record_walk = 1'b0;
  descriptor_t recorded_desc [$];
  descriptor_t recorded_expected [$];
  int          recorded_start [$];
  int          recorded_end [$];
  int          recorded_seq [$];
  bit          recorded_full [$];
  bit          recorded_fill [$];
  int          restart_walk_symbol = -1;

  // what the framer saw since the last flush
  descriptor_t flush_desc [$];
  int          flush_cw_seq = -1;

  task automatic reference_walk(input int profile, input int bits, input int seq);
    int sum;
    if (!walk_first_valid) begin
      walk_first_valid      = 1'b1;
      walk_first.subcarrier = 13'(walk_sc);
      walk_first.seq        = 16'(seq);
    end
    cw_start.push_back(walk_abs);
    sum = 0;
    forever begin
      sum += ref_load[profile][walk_sc] + (bad_map && profile == 1 && walk_sc >= 100 && walk_sc < 200 ? 4 : 0);
      walk_sc++;
      walk_abs++;
      if (walk_sc == subcarriers) begin
        descriptor_t closed;
        closed.symbol     = 8'(walk_symbol);
        closed.has_first  = walk_first_valid;
        closed.subcarrier = walk_first_valid ? walk_first.subcarrier : 13'd0;
        closed.seq        = walk_first_valid ? walk_first.seq : 16'd0;
        expected_desc.push_back(closed);
        if (record_walk) recorded_expected.push_back(closed);
        walk_first_valid = 1'b0;
        walk_symbol++;
        walk_sc = 0;
      end
      if (sum >= bits) break;
    end
    cw_end.push_back(walk_abs);
    cw_complete.push_back(1'b0);
  endtask

  task automatic compare_descriptors();
    while (expected_desc.size() != 0 && received_desc.size() != 0) begin
      descriptor_t want, got;
      want = expected_desc.pop_front();
      got  = received_desc.pop_front();
      check(want == got, $sformatf("descriptor: symbol %0d first %0d sc %0d seq %0d, expected %0d %0d %0d %0d",
            got.symbol, got.has_first, got.subcarrier, got.seq,
            want.symbol, want.has_first, want.subcarrier, want.seq));
    end
  endtask

  // ASIC loads subcarriers evenly over the symbol before the one that carries them
  always @(posedge clk) begin
    if (!timing_locked) playing = 1'b0;
    if (playing) begin
      load_acc = load_acc + subcarriers;
      while (load_acc >= symbol_cycles) begin
        load_acc -= symbol_cycles;
        load_abs++;
        if (cw_end.size() == 0 || !cw_complete[0]) begin
          if (!idle_expected) begin
            underruns++;
            check(1'b0, $sformatf("ASIC ran dry at subcarrier %0d", load_abs));
          end
          playing = 1'b0;
          break;
        end
        if (load_abs >= cw_end[0]) begin
          void'(cw_end.pop_front());
          void'(cw_start.pop_front());
          void'(cw_complete.pop_front());
          void'(cw_span.pop_front());
          void'(cw_shortened.pop_front());
          asic_consumed++;
        end
      end
    end
    if (!playing && restart_pending && symbol_tick && int'(symbol) == (play_symbol + 255) % 256) begin
      playing = 1'b1;
      restart_pending = 1'b0;
      load_acc = 0;
      load_abs = 0;
    end
  end

  // framer model: 2.0 Gb/s, five words in twelve cycles
  int          data_left = 0;
  fw_cw_t      current_cw;
  logic [7:0]  cw_bytes [$];
  int          received_cw = 0;
  int          received_fill = 0;
  int          received_stuffed = 0;
  int          received_short = 0;
  int          expect_seq = -1;
  bit          expect_flush = 1'b1;
  int          protocol_errors = 0;

  // The stall holds the framer full from a chosen codeword on, so that a descriptor queued at
  // the next pick waits behind it
  bit          framer_stalled = 1'b0;
  bit          stall_armed = 1'b0;
  int          stalled_seq = -1;

  assign fw_ready = !timing_locked || (!framer_stalled && cycle % 12 < 5);

  // cover window as seen from the framer
  localparam int CREDIT     = 6;
  localparam int LEAST_LOAD = 12;      // bits a subcarrier can hold, for a codeword's least span
  localparam int FULL_LEAST_SPAN = (CW_CODED_BITS + LEAST_LOAD - 1) / LEAST_LOAD;
  localparam int FILL_LAG   = 1200;    // cycles a fill can wait behind the codewords ahead of it

  int threshold_value = -1;
  int threshold_first = 1080 * SUBCARRIER_COUNT / PERIOD;
  int uniform_load [PROFILES];
  int stuffed_checked = 0;
  int stuffed_over = 0;
  int most_short_queued;

  // Every codeword since the flush by index, with its span from the reference walk, and every
  // command with the consumed count that the ASIC model had reported two cycles before its pick.
  // The pick is two cycles ahead of cmd_valid, and a count reported earlier than two cycles
  // before it has been taken by the builder, or the settling would have held the pick back.
  logic [7:0] consumed_past [4];
  logic       command_seen = 1'b0;
  int         seen_span [$];
  bit         seen_shortened [$];
  bit         seen_full [$];
  int         seen_profile [$];
  int         seen_earliest [$];
  int         seen_ahead [$];
  int         seen_window [$];
  int         seen_held [$];
  int         last_arrival = 0;

  // threshold changes made by the bench, from the first register write to the THRESHOLD
  // read-back, and whether every profile was disabled with nothing outstanding meanwhile
  int change_start [$];
  int change_end [$];
  int change_from [$];
  int change_to [$];
  bit change_stopped [$];

  bit window_case = 1'b0;
  int window_checked = 0;
  int cover_checked = 0;
  int cover_exempt = 0;
  int cover_exempt_below = 0;
  int fit_checked = 0;
  int fill_seen = 0;

  int         consumed_changed = 0;

  always @(posedge clk) begin
    if (consumed != consumed_last) consumed_changed = cycle;
    consumed_last <= consumed;
  end

  always @(posedge clk) begin
    if (!chan_down && cmd_valid && !command_seen) begin
      command_pick.push_back(cycle - 2);
      command_acked.push_back(int'(consumed_past[3]));
    end
    command_seen <= cmd_valid;
    consumed_past[0] <= consumed;
    for (int k = 1; k < 4; k++) consumed_past[k] <= consumed_past[k-1];
  end

  // Inside a change the builder may still use either value, so each check takes the one that
  // cannot fail it wrongly
  function automatic int threshold_at(input int at, input bit high);
    int value;
    value = threshold_first;
    for (int k = 0; k < change_start.size(); k++)
      if (at >= change_start[k]) begin
        if (at > change_end[k]) value = change_to[k];
        else if (high) value = change_from[k] > change_to[k] ? change_from[k] : change_to[k];
        else value = change_from[k] < change_to[k] ? change_from[k] : change_to[k];
      end
    return value;
  endfunction

  function automatic bit threshold_settled(input int at);
    for (int k = 0; k < change_start.size(); k++)
      if (at >= change_start[k] && at <= change_end[k] + 64) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int span_of(input int info_len, input int load);
    return (8 * info_len + CW_PARITY_BITS + load - 1) / load;
  endfunction

  // A term counts at most half the threshold or a full codeword's least span, whichever is less
  function automatic int window_cap(input int threshold);
    return threshold / 2 < FULL_LEAST_SPAN ? threshold / 2 : FULL_LEAST_SPAN;
  endfunction

  function automatic int capped(input int span, input int cap);
    return span < cap ? span : cap;
  endfunction

  // The five newest credits after a pick of codeword `index` with `ahead` codewords outstanding
  // before it. With six outstanding after the pick the oldest leaves the window, and with fewer
  // the free credits count the cap each. Every earlier walk has ended by the pick.
  function automatic int window_after(input int index, input int ahead, input int newest, input int threshold);
    int total, first, cap;
    cap   = window_cap(threshold);
    total = capped(newest, cap);
    first = ahead == CREDIT - 1 ? index - (CREDIT - 2) : index - ahead;
    for (int j = first; j < index; j++) total += capped(seen_span[j], cap);
    if (ahead < CREDIT - 1) total += (CREDIT - 2 - ahead) * cap;
    return total;
  endfunction

  task automatic judge_pick();
    int index, span, pick_at, earliest, acked_count, ahead, threshold, data_bytes, window, held;
    bit fill, shortened, stuffed, exempt;
    fill      = current_cw.fill;
    shortened = !fill && current_cw.info_len < 11'(CW_INFO_BYTES);
    index     = seen_span.size();
    span      = int'(cw_end[$] - cw_start[$]);
    if (fill) begin
      pick_at     = cycle;
      earliest    = cycle - FILL_LAG;
      acked_count = int'(consumed);
      data_bytes  = 0;
    end else begin
      pick_at     = command_pick.size() != 0 ? command_pick[0] : cycle;
      earliest    = command_pick.size() != 0 ? pick_at : cycle - FILL_LAG;
      acked_count = command_acked.size() != 0 ? command_acked[0] : int'(consumed);
      data_bytes  = command_bytes.size() != 0 ? command_bytes[0] : 0;
    end
    stuffed   = !fill && !shortened && data_bytes < CW_DATA_BYTES;
    ahead     = (index - acked_count + consumed_base) & 255;
    seen_span.push_back(span);
    seen_shortened.push_back(shortened);
    seen_full.push_back(!shortened);
    seen_profile.push_back(int'(current_cw.profile));
    seen_earliest.push_back(earliest);
    seen_ahead.push_back(ahead);
    seen_window.push_back(-1);
    seen_held.push_back(-1);
    last_arrival = cycle;
    if (fill) fill_seen++;
    check(ahead >= 0 && ahead < CREDIT,
          $sformatf("credit: seq %0d picked with %0d codewords outstanding", current_cw.seq, ahead));
    if (ahead < 0 || ahead >= CREDIT) return;

    // a shortened pick leaves a window that reaches the threshold
    threshold = threshold_at(pick_at, 1'b0);
    if (shortened) begin
      window = window_after(index, ahead, span_of(int'(current_cw.info_len), LEAST_LOAD), threshold);
      seen_window[index] = window;
      window_checked++;
      check(window >= threshold,
            $sformatf("cover window: shortened seq %0d of profile %0d (%0d bytes) picked with %0d outstanding and a window of %0d, threshold %0d",
                      current_cw.seq, current_cw.profile, current_cw.info_len, ahead, window, threshold));
    end

    // where every frame may shorten, a stuffed codeword is one whose shortened form did not fit
    if (stuffed && window_case) begin
      threshold = threshold_at(pick_at, 1'b1);
      window = window_after(index, ahead, span_of(data_bytes + 2, LEAST_LOAD), threshold);
      fit_checked++;
      check(window < threshold,
            $sformatf("cover window: stuffed seq %0d of profile %0d (%0d data bytes) would have fit with a window of %0d, threshold %0d",
                      current_cw.seq, current_cw.profile, data_bytes, window, threshold));
    end

    // Six outstanding: the five newest span the threshold. A rise in mid-traffic changes the
    // threshold under codewords already held, which none of the window's steps covers, so a
    // state is not judged until its five newest were all picked after the new threshold had
    // taken effect. A rise made the host's way, with the channel stopped, leaves nothing out.
    if (ahead == CREDIT - 1) begin
      held = 0;
      for (int j = index - (CREDIT - 2); j <= index; j++) held += seen_span[j];
      seen_held[index] = held;
      threshold = threshold_at(earliest, 1'b0);
      if (threshold_at(pick_at, 1'b0) < threshold) threshold = threshold_at(pick_at, 1'b0);
      exempt = 1'b0;
      for (int k = 0; k < change_start.size(); k++)
        if (!change_stopped[k] && change_to[k] > change_from[k] && change_start[k] <= pick_at)
          for (int j = index - (CREDIT - 2); j <= index; j++)
            if (seen_earliest[j] <= change_end[k]) exempt = 1'b1;
      if (exempt) begin
        cover_exempt++;
        if (held < threshold) cover_exempt_below++;
      end else begin
        cover_checked++;
        check(held >= threshold,
              $sformatf("cover window: six outstanding after seq %0d with %0d subcarriers held, threshold %0d",
                        current_cw.seq, held, threshold));
      end
    end
  endtask

  // A stuffed codeword is picked only while the held span is below the threshold. The codewords
  // the ASIC still holds at its arrival are a tail of those outstanding at its pick, so their
  // held span can only be smaller.
  task automatic check_stuffed_pick();
    longint held;
    if (current_cw.fill || current_cw.info_len != 11'(CW_INFO_BYTES) || command_bytes.size() == 0
        || command_bytes[0] >= CW_DATA_BYTES)
      return;
    held = 0;
    for (int i = 1; i < cw_span.size(); i++) held += cw_span[i];
    stuffed_checked++;
    if (threshold_value <= 0 || held >= threshold_value) begin
      stuffed_over++;
      if (stuffed_over <= 5)
        $display("stuffed codeword seq %0d of profile %0d at %0.3f us arrived with %0d subcarriers held, threshold %0d",
                 current_cw.seq, current_cw.profile, $realtime / 1000.0, held, threshold_value);
    end
  endtask

  task automatic note_queued_span();
    int span, short, load;
    bit is_shortened;
    span = int'(cw_end[$] - cw_start[$]);
    is_shortened = !current_cw.fill && current_cw.info_len < 11'(CW_INFO_BYTES);
    cw_span.push_back(span);
    cw_shortened.push_back(is_shortened);

    load = uniform_load[current_cw.profile];
    if (load > 0)
      check(span == span_of(int'(current_cw.info_len), load),
            $sformatf("cover window: span %0d of a %0d-byte codeword on a uniform %0d-bit map, expected %0d",
                      span, current_cw.info_len, load, span_of(int'(current_cw.info_len), load)));
    short = 0;
    for (int i = 0; i < cw_span.size(); i++)
      if (cw_shortened[i] && 2 * cw_span[i] < threshold_value) short++;
    if (short > most_short_queued) most_short_queued = short;
  endtask

  // The read-in limit goes with every command: 210 cycles, or floor(L / 4) + 23 for L
  // information bytes where that is less
  int limit_checked = 0;
  int limit_below = 0;
  int limit_stuffed = 0;

  task automatic check_limit(input int limit, input int info_len, input int data_bytes);
    int expected;
    expected = info_len / 4 + 23 < 210 ? info_len / 4 + 23 : 210;
    limit_checked++;
    if (expected < 210) limit_below++;
    if (info_len == CW_INFO_BYTES && data_bytes < CW_DATA_BYTES) limit_stuffed++;
    check(limit == expected, $sformatf("cmd_limit %0d with the command of seq %0d (%0d data bytes, %0d information bytes), expected %0d",
                                       limit, current_cw.seq, data_bytes, info_len, expected));
  endtask

  task automatic codeword_end();
    int length, profile, header, first, expected_header, expected_length, arrival_lane;
    bit fill, stuffed;
    logic [15:0] expected_arrival;
    fill    = current_cw.fill;
    profile = int'(current_cw.profile);
    length  = int'(current_cw.info_len);
    header  = {cw_bytes[0], cw_bytes[1]};
    if (fill) begin
      received_fill++;
      check(length == CW_INFO_BYTES && header == 0, "fill codeword length and header");
      for (int i = 2; i < cw_bytes.size(); i++)
        if (cw_bytes[i] != 8'hFF) begin check(1'b0, "fill byte is not 0xFF"); break; end
    end else begin
      check(command_bytes.size() != 0, "codeword without a command");
      expected_length = command_bytes.pop_front();
      check(command_profile.pop_front() == profile, "codeword profile matches its command");
      void'(command_pick.pop_front());
      void'(command_acked.pop_front());
      check_limit(command_limit.size() != 0 ? command_limit.pop_front() : -1, length, expected_length);
      void'(command_read_end.pop_front());
      stuffed = expected_length < CW_DATA_BYTES && length == CW_INFO_BYTES;
      if (stuffed) received_stuffed++;
      else if (expected_length < CW_DATA_BYTES) received_short++;
      check(stuffed || length == expected_length + 2,
            $sformatf("info_len %0d for %0d data bytes", length, expected_length));
      first = -1;
      expected_arrival = 16'd0;
      arrival_lane = -1;
      for (int i = 0; i < expected_length; i++) begin
        queued_t entry;
        entry = given[profile].pop_front();
        if (cw_bytes[i + 2] != entry.data) begin
          check(1'b0, $sformatf("data byte %0d of profile %0d codeword %0d", i, profile, current_cw.seq));
          break;
        end
        if (entry.fs && first < 0) first = i;
        if (entry.fe && (arrival_lane < 0 || i / 8 == arrival_lane)) begin
          arrival_lane = i / 8;
          expected_arrival = entry.arrival;
        end
      end
      for (int i = expected_length + 2; i < cw_bytes.size(); i++)
        if (cw_bytes[i] != 8'hFF) begin check(1'b0, "stuffing or pad byte is not 0xFF"); break; end
      expected_header = first < 0 ? 0 : 32'h8000 | first;
      check(header == expected_header, $sformatf("header %04h, expected %04h", header, expected_header));
      if (arrival_lane >= 0)
        check(current_cw.arrival == expected_arrival, "arrival of the oldest frame end");
    end
    cw_complete[cw_complete.size() - 1] = 1'b1;
    if (wanted_epoch) pick_sent.push_back(cycle);
    received_cw++;
  endtask

  // fill_wanted against the bench's own held span less the newest pick. Every cycle from a flush
  // answer is recorded and judged later, once the spans of the picks it depends on have reached
  // the framer. A data pick is exact (two cycles before cmd_valid), and a fill pick lies between
  // its arrival and FILL_LAG cycles before it, or FILL_EMIT where the framer was idle, and after
  // the bounds that the packer sets (note_wanted_pick). The consumed count acts in steps at most
  // every other cycle. A cycle is compared only where every value in that uncertainty, over the
  // output's latency, gives the same answer.
  // The output follows this view three to four cycles late. Measured over the whole run, a fixed
  // delay of 3 or of 4 alone leaves about a hundred cycles wrong, and the window of both none.
  localparam int WANTED_EARLY = 3;
  localparam int WANTED_LATE  = 4;
  localparam int PACKER_SLACK = 4;
  localparam int FILL_EMIT    = 40;

  bit     wanted_epoch = 1'b0;
  bit     wanted_lost;
  int     wanted_start;
  int     wanted_to;
  bit     wanted_trace [$];
  bit     down_trace [$];
  byte    expect_trace [$];
  int     step_at [$];
  int     pick_lo [$];
  int     pick_hi [$];
  int     pick_ready [$];
  int     pick_sent [$];
  longint span_sum [$];
  int     consumed_first;
  int     consumed_steps;
  int     step_next, lo_next, hi_next;
  int     wanted_compared = 0;
  int     wanted_skipped = 0;
  int     wanted_wrong = 0;
  string  wanted_first_wrong;

  // per slow read-in: cycles expected low and high, the first expected high and the first rise
  int     slow_judged = 0;
  int     slow_expect_low [$];
  int     slow_expect_high [$];
  int     slow_first_high [$];
  int     slow_rise [$];

  task automatic note_wanted_pick();
    int lo, hi, index;
    if (!wanted_epoch) return;
    index = pick_lo.size();
    if (!current_cw.fill && command_pick.size() != 0 && command_read_end.size() != 0) begin
      lo = command_pick[0];
      hi = lo;
      pick_ready.push_back(command_read_end[0]);
    end else begin
      lo = cycle - FILL_LAG;
      hi = cycle;
      pick_ready.push_back(-1);
    end

    // A pick waits for the read-in before it and for a free packer slot, so the codeword two
    // picks back has left for the framer
    if (index > 0 && lo <= pick_lo[index - 1]) lo = pick_lo[index - 1] + 1;
    if (index > 0 && lo <= pick_ready[index - 1]) lo = pick_ready[index - 1] + 1;
    if (index > 1 && lo < pick_sent[index - 2] - PACKER_SLACK) lo = pick_sent[index - 2] - PACKER_SLACK;

    // A fill that found the framer idle left within the settling and emit pipeline and the
    // framer's pacing
    if (current_cw.fill && index > 0 && cycle - pick_sent[index - 1] > FILL_EMIT && lo < cycle - FILL_EMIT)
      lo = cycle - FILL_EMIT;
    if (pick_ready[index] < lo) pick_ready[index] = lo;
    pick_lo.push_back(lo);
    pick_hi.push_back(hi);
    for (int j = pick_hi.size() - 2; j >= 0 && pick_hi[j] >= pick_hi[j + 1]; j--) pick_hi[j] = pick_hi[j + 1] - 1;
    span_sum.push_back(span_sum[$] + longint'(seen_span[$]));
  endtask

  task automatic judge_wanted(input int limit);
    for (int t = wanted_to; t < limit && t - wanted_start < wanted_trace.size(); t++) begin
      int index, consumes, least, most, low, high;
      byte possible, seen;
      bit unjudged;
      longint held;
      index = t - wanted_start;
      while (step_next < step_at.size() && step_at[step_next] <= t) step_next++;
      while (hi_next < pick_hi.size() && pick_hi[hi_next] <= t) hi_next++;
      while (lo_next < pick_lo.size() && pick_lo[lo_next] <= t) lo_next++;
      consumes = step_next;
      possible = 0;
      if (!down_trace[index]) begin
        low  = threshold_at(t, 1'b0);
        high = threshold_at(t, 1'b1);
        least = hi_next < consumes ? consumes : hi_next;
        most  = lo_next < least ? least : lo_next;
        for (int picks = least; picks <= most; picks++) begin
          held = picks - consumes >= 2 ? span_sum[picks - 1] - span_sum[consumes + 1] : 0;
          possible |= held < longint'(low) ? 8'd2 : 8'd1;
          possible |= held < longint'(high) ? 8'd2 : 8'd1;
        end
      end
      expect_trace.push_back(possible);
      wanted_to = t + 1;

      for (int k = 0; k < slow_from.size(); k++)
        if (t >= slow_from[k] && (k >= slow_to.size() || t <= slow_to[k])) begin
          while (slow_expect_low.size() <= k) begin
            slow_expect_low.push_back(0); slow_expect_high.push_back(0);
            slow_first_high.push_back(-1); slow_rise.push_back(-1);
          end
          if (possible == 1) slow_expect_low[k]++;
          if (possible == 2) begin
            slow_expect_high[k]++;
            if (slow_first_high[k] < 0 && slow_expect_low[k] != 0) slow_first_high[k] = t;
          end
          if (slow_rise[k] < 0 && wanted_trace[index] && index > 0 && !wanted_trace[index - 1] && slow_expect_low[k] != 0)
            slow_rise[k] = t;
        end

      // the output may show any expectation within its latency
      if (index < WANTED_LATE) continue;
      seen = 0;
      unjudged = 1'b0;
      for (int d = WANTED_EARLY; d <= WANTED_LATE; d++) begin
        if (expect_trace[index - d] == 0) unjudged = 1'b1;
        seen |= expect_trace[index - d];
      end
      if (unjudged) continue;
      if (seen == 3) begin
        wanted_skipped++;
      end else begin
        wanted_compared++;
        if (seen != (wanted_trace[index] ? 8'd2 : 8'd1)) begin
          if (wanted_wrong == 0)
            wanted_first_wrong = $sformatf("%0d at %0.3f us, expected %0d, held less the newest %0d",
                                           wanted_trace[index], t * 13.334 / 1000.0, seen == 2, held);
          if (wanted_wrong < 5)
            $display("fill_wanted %0d at %0.3f us, expected %0d with %0d consumes and %0d to %0d picks, held less the newest %0d, threshold %0d",
                     wanted_trace[index], t * 13.334 / 1000.0, seen == 2, consumes, least, most, held, low);
          wanted_wrong++;
        end
      end
    end
  endtask

  // an epoch runs from a flush answer to the next. After a timing loss, or at the end, a pick
  // that never reached the framer may follow the last one seen, so it is judged up to that pick.
  function automatic int wanted_limit(input bit whole);
    if (whole && !wanted_lost) return cycle;
    return pick_lo.size() != 0 ? pick_lo[$] : wanted_start;
  endfunction

  always @(posedge clk) begin
    int relative;
    if (flush_done) begin
      if (wanted_epoch) judge_wanted(wanted_limit(1'b1));
      wanted_epoch = 1'b1;
      wanted_lost = 1'b0;
      wanted_start = cycle + 1;
      wanted_to = wanted_start;
      wanted_trace.delete(); down_trace.delete(); expect_trace.delete();
      step_at.delete(); pick_lo.delete(); pick_hi.delete(); pick_ready.delete(); pick_sent.delete();
      span_sum.delete();
      span_sum.push_back(0);
      consumed_first = int'(consumed);
      consumed_steps = 0;
      step_next = 0; lo_next = 0; hi_next = 0;
    end else if (wanted_epoch) begin
      wanted_trace.push_back(fill_wanted);
      down_trace.push_back(chan_down || wanted_lost);
      relative = (int'(consumed) - consumed_first) & 255;
      if (relative != (consumed_steps & 255)) begin
        for (int k = 0; k < ((relative - consumed_steps) & 255); k++) step_at.push_back(cycle + 2 * k);
        consumed_steps += (relative - consumed_steps) & 255;
      end
      if (!timing_locked) wanted_lost = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!timing_locked) begin
      data_left <= 0;
      expect_flush <= 1'b1;
    end else if (fw_valid && fw_ready) begin
      case (fw.kind)
        FW_FLUSH: begin
          check(data_left == 0, "flush inside a codeword");
          flushes_seen++;
          expect_flush <= 1'b0;
          expect_seq = -1;
          flush_timer  <= FLUSH_CYCLES;
          cw_end.delete(); cw_start.delete(); cw_complete.delete();
          cw_span.delete(); cw_shortened.delete();
          playing = 1'b0;
          expected_desc.delete();
          received_desc.delete();
          named_seq = -1;
          restart_pending = 1'b0;
          flush_desc.delete();
          flush_cw_seq = -1;
        end
        FW_SYMBOL: begin
          descriptor_t got;
          fw_symbol_t body;
          body = fw_symbol_t'(fw.body);
          check(!expect_flush && data_left == 0, "descriptor before the flush or inside a codeword");
          got.symbol = body.symbol; got.has_first = body.has_first;
          got.subcarrier = body.subcarrier; got.seq = body.seq;
          if (body.has_first) named_seq = int'(body.seq);
          received_desc.push_back(got);
          flush_desc.push_back(got);
          if (record_walk) recorded_desc.push_back(got);
          compare_descriptors();
        end
        FW_CW: begin
          current_cw = fw_cw_t'(fw.body);
          check(!expect_flush && data_left == 0, "codeword before the flush or inside a codeword");
          if (expect_seq >= 0)
            check(int'(current_cw.seq) == expect_seq, $sformatf("seq %0d, expected %0d", current_cw.seq, expect_seq));
          expect_seq = (int'(current_cw.seq) + 1) % 65536;
          data_left <= (int'(current_cw.info_len) + 7) / 8;
          cw_bytes.delete();
          check_stuffed_pick();
          if (!walk_first_valid) begin
            named_checks++;
            check(named_seq == int'(current_cw.seq),
                  $sformatf("seq %0d starts symbol %0d before its descriptor", current_cw.seq, walk_symbol & 255));
          end
          if (flush_cw_seq < 0) flush_cw_seq = int'(current_cw.seq);
          if (record_walk) begin
            recorded_start.push_back(walk_sc);
            recorded_seq.push_back(int'(current_cw.seq));
            recorded_full.push_back(current_cw.info_len == 11'(CW_INFO_BYTES));
            recorded_fill.push_back(current_cw.fill);
          end
          reference_walk(int'(current_cw.profile), 8 * int'(current_cw.info_len) + CW_PARITY_BITS,
                         int'(current_cw.seq));
          if (record_walk) recorded_end.push_back(walk_sc);

          // a full-length codeword after which the next one starts a symbol
          if (stall_armed && current_cw.info_len == 11'(CW_INFO_BYTES) && !walk_first_valid) begin
            stall_armed = 1'b0;
            stalled_seq = int'(current_cw.seq);
            framer_stalled <= 1'b1;
          end
          judge_pick();
          note_wanted_pick();
          note_queued_span();
          compare_descriptors();
          cw_count_since_flush++;
          if (cw_count_since_flush - (asic_consumed - consumed_base) > max_outstanding)
            max_outstanding = cw_count_since_flush - (asic_consumed - consumed_base);
        end
        FW_DATA: begin
          check(data_left > 0, "data word outside a codeword");
          for (int k = 0; k < 8; k++)
            if (cw_bytes.size() < int'(current_cw.info_len)) cw_bytes.push_back(fw.body[8*k +: 8]);
            else check(fw.body[8*k +: 8] == 8'hFF, "pad lane after the information bytes");
          data_left <= data_left - 1;
          if (data_left == 1) codeword_end();
        end
        default: ;
      endcase
    end
  end

  // restart bookkeeping: the channel comes up in the cycle after the first tick that follows
  // the flush answer with a profile enabled, and the symbol of that tick is still presented
  bit waiting_restart = 1'b0;
  always @(posedge clk) begin
    if (flush_done) begin
      waiting_restart <= 1'b1;
      consumed_base = asic_consumed;
      cw_count_since_flush = 0;
      seen_span.delete(); seen_shortened.delete(); seen_full.delete(); seen_profile.delete();
      seen_earliest.delete(); seen_ahead.delete(); seen_window.delete(); seen_held.delete();
    end
    if (waiting_restart && !flush_done && !chan_down) begin
      waiting_restart  <= 1'b0;
      walk_symbol      = (int'(symbol) + LEAD) % 256;
      walk_sc          = 0;
      walk_abs         = 0;
      walk_first_valid = 1'b0;
      play_symbol      = walk_symbol;
      restart_pending  = 1'b1;
      restart_walk_symbol = walk_symbol;
    end
  end

  task automatic wait_us(input int us);
    repeat (us * 75) @(posedge clk);
  endtask

  task automatic read_counter(input int index, output int value);
    logic [31:0] data;
    bus_read(16'h2010 + 16'(index), data);
    value = int'(data);
  endtask

  // STATUS against the bench's own count. The builder's view lags the framer's, so the two are
  // compared only while the consumed count has been steady for a while, every pick has reached
  // the framer, the newest walk is surely over and no threshold change is in progress.
  task automatic watch_status(input string label, input int us, output int most_outstanding,
                              output int most_short, output int readings);
    logic [31:0] data;
    int stop, count, short, threshold, wrong;
    string first_wrong;
    most_outstanding = 0;
    most_short = 0;
    readings = 0;
    wrong = 0;
    stop = cycle + us * 75;
    while (cycle < stop) begin
      bus_read(16'h2009, data);
      if (int'(data[11:8]) > most_outstanding) most_outstanding = int'(data[11:8]);
      if (int'(data[14:12]) > most_short) most_short = int'(data[14:12]);
      count = (seen_span.size() - int'(consumed) + consumed_base) & 255;
      if (cycle - consumed_changed > 32 && int'(data[11:8]) == count && threshold_settled(cycle)
          && (seen_span.size() == 0 || cycle - last_arrival > seen_span[$] / 9 + 64)) begin
        threshold = threshold_at(cycle, 1'b0);
        short = 0;
        for (int j = seen_span.size() - count; j < seen_span.size(); j++)
          if (seen_shortened[j] && 2 * seen_span[j] < threshold) short++;
        readings++;
        if (int'(data[14:12]) != short) begin
          if (wrong == 0)
            first_wrong = $sformatf("STATUS short %0d with %0d outstanding at %0.3f us, expected %0d (threshold %0d)",
                                    data[14:12], count, $realtime / 1000.0, short, threshold);
          wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("STATUS short count, %s: %0d of %0d steady readings wrong, first %s",
                                label, wrong, readings, first_wrong));
  endtask

  // Shortened codewords outstanding as the builder counts them
  function automatic int shortened_outstanding(input int first);
    int count, result;
    count = (seen_span.size() - int'(consumed) + consumed_base) & 255;
    result = 0;
    for (int j = seen_span.size() - count; j < seen_span.size(); j++)
      if (j >= first && seen_shortened[j]) result++;
    return result;
  endfunction

  // uniform maps on profiles 8 to 15, written while they are disabled, profile 15 on its own load
  task automatic uniform_maps(input int load, input int last_load);
    int rejected, rejected_after;
    bus_write(16'h2000, 32'h0000_00FF);
    wait_us(60);
    read_counter(6, rejected);
    for (int p = 8; p < PROFILES; p++) begin
      for (int s = 0; s < 4096; s++) ref_load[p][s] = p == PROFILES - 1 ? last_load : load;
      write_map(p);
      uniform_load[p] = p == PROFILES - 1 ? last_load : load;
    end
    read_counter(6, rejected_after);
    check(rejected_after == rejected, $sformatf("cover window: %0d-bit maps of disabled profiles written", load));
    bus_write(16'h2000, 32'h0000_FFFF);
    wait_us(60);
  endtask

  // The registers behind the threshold, each written only when it changes. N_sc and the
  // symbol period are changed only while the channel is down, since the reference walk and
  // the ASIC model take them at once.
  int fill_cycles = 1080;

  task automatic set_threshold(input int fill_value, input int subcarrier_value, input int period_value,
                               input bit stopped);
    logic [31:0] data;
    int target, stop;
    target = fill_value * subcarrier_value / period_value;
    change_from.push_back(change_to.size() != 0 ? change_to[$] : threshold_first);
    change_to.push_back(target);
    change_start.push_back(cycle);
    change_end.push_back(32'h7FFF_FFFF);
    change_stopped.push_back(stopped);
    if (fill_value != fill_cycles) bus_write(16'h2006, fill_value);
    if (subcarrier_value != subcarriers) bus_write(16'h2004, subcarrier_value);
    if (period_value != symbol_cycles) bus_write(16'h2005, period_value);
    fill_cycles = fill_value;
    subcarriers = subcarrier_value;
    symbol_cycles = period_value;
    stop = cycle + 5 * 75;
    do bus_read(16'h200A, data); while (int'(data) != target && cycle < stop);
    change_end[change_end.size() - 1] = cycle;
    check(int'(data) == target,
          $sformatf("cover window: THRESHOLD %0d after FILL_TIME %0d, N_sc %0d and %0d cycles a symbol, expected %0d",
                    data, fill_value, subcarrier_value, period_value, target));
  endtask

  task automatic set_fill_time(input int value, input bit stopped = 1'b0);
    set_threshold(value, subcarriers, symbol_cycles, stopped);
  endtask

  // The host's stop before a rise of the threshold: every profile disabled, nothing
  // outstanding, and the builder back at its flush and waiting for an enable
  task automatic stop_channel(input string label, input int us = 300);
    logic [31:0] data;
    int stop;
    idle_expected = 1'b1;
    bus_write(16'h2000, 32'h0000_0000);
    stop = cycle + us * 75;
    do bus_read(16'h2009, data); while ((data[11:8] != 4'd0 || data[2:0] != 3'd3) && cycle < stop);
    check(data[11:8] == 4'd0 && data[2:0] == 3'd3 && chan_down,
          $sformatf("%s: state %0d with %0d outstanding after every profile was disabled, expected the wait for an enable with none",
                    label, data[2:0], data[11:8]));
  endtask

  // The ASIC model is stopped from the flush until the symbol the new walk names, so the
  // underrun check is back on as soon as the channel is up
  task automatic start_channel(input logic [15:0] enables, input string label);
    int stop;
    bus_write(16'h2000, 32'(enables));
    stop = cycle + 100 * 75;
    while (chan_down && cycle < stop) @(posedge clk);
    idle_expected = 1'b0;
    check(!chan_down, $sformatf("%s: channel up after the enable", label));
  endtask

  // One round of the band case. The channel is started on profiles 8 to 15, and the frames
  // are queued as soon as the first fill reaches the framer, so the next five picks are three
  // 200-byte frames, the closely sized one and the full codeword of profile 13, all made before
  // the ASIC model starts to use the fill.
  task automatic band_round(input int tight, input int threshold);
    int fills, first, stop, short_span, window;
    bit fits;
    string label, went, expected;
    label = $sformatf("cover window, 12-bit band, %0d bytes", tight);
    fills = fill_seen;
    start_channel(16'hFF00, label);
    stop = cycle + 50 * 75;
    while (fill_seen == fills && cycle < stop) @(posedge clk);
    first = seen_span.size() - 1;
    for (int p = 9; p < 12; p++) add_frame(p, 200, 24 - p);
    add_frame(12, tight, 12);
    add_frame(13, CW_DATA_BYTES, 11);
    check(fill_seen != fills && first == 0 && seen_profile[0] == 8,
          $sformatf("%s: the first pick after the restart is a fill on profile 8", label));
    stop = cycle + 60 * 75;
    while (seen_span.size() < first + 6 && cycle < stop) @(posedge clk);
    check(seen_span.size() >= first + 6, $sformatf("%s: six codewords picked", label));
    if (first < 0 || seen_span.size() < first + 6) return;

    short_span = span_of(202, LEAST_LOAD);
    for (int j = first + 1; j < first + 4; j++)
      check(seen_shortened[j] && seen_profile[j] == j - first + 8 && seen_span[j] == short_span,
            $sformatf("%s: codeword %0d is a shortened one of profile %0d spanning %0d, expected profile %0d and %0d",
                      label, j - first, seen_profile[j], seen_span[j], j - first + 8, short_span));

    // The closely sized frame goes shortened only where the window at the section's cap
    // reaches the threshold, and stuffed otherwise, since the held span is below it
    window = window_cap(threshold) + 3 * short_span + span_of(tight + 2, LEAST_LOAD);
    fits = window >= threshold;
    went = seen_shortened[first + 4] ? "shortened" : "full length";
    expected = fits ? "shortened" : "stuffed";
    check(seen_profile[first + 4] == 12 && seen_shortened[first + 4] == fits,
          $sformatf("%s: the closely sized codeword went %s, expected %s with a window of %0d, threshold %0d",
                    label, went, expected, window, threshold));
    check(seen_profile[first + 5] == 13 && seen_full[first + 5] && seen_ahead[first + 5] == CREDIT - 1
          && seen_span[first + 5] == FULL_LEAST_SPAN,
          $sformatf("%s: full codeword of profile %0d picked with %0d outstanding and a span of %0d, expected profile 13, five and %0d",
                    label, seen_profile[first + 5], seen_ahead[first + 5], seen_span[first + 5], FULL_LEAST_SPAN));
    check(seen_held[first + 5] >= threshold,
          $sformatf("%s: six outstanding with %0d subcarriers held, threshold %0d", label, seen_held[first + 5], threshold));
    $display("%s: windows %0d, %0d and %0d, the closely sized codeword %s with a window of %0d, held %0d with six outstanding, threshold %0d",
             label, seen_window[first + 1], seen_window[first + 2], seen_window[first + 3], went, window,
             seen_held[first + 5], threshold);
  endtask

  // Timing loss with a descriptor queued behind a codeword on its way. The framer is held full
  // from a full-length codeword after which the next codeword starts a symbol, so the
  // descriptor that the next pick queues cannot leave, and timing drops `delay` cycles after
  // that pick. The first descriptor after the flush must name S + restart lead.
  task automatic loss_round(input int delay);
    int stop, pick_cycle, picked_seq, down_cycle, words_left, flushes_before;
    bit picked;
    string label;
    if (delay == 1) label = "timing loss 1 cycle after a pick";
    else            label = $sformatf("timing loss %0d cycles after a pick", delay);
    for (int p = 9; p < 13; p++) add_frame(p, CW_DATA_BYTES);
    stall_armed = 1'b1;
    stop = cycle + 200 * 75;
    while (!framer_stalled && cycle < stop) @(posedge clk);
    check(framer_stalled, $sformatf("%s: a full-length codeword ends before a symbol start", label));
    if (!framer_stalled) begin
      stall_armed = 1'b0;
      return;
    end
    idle_expected = 1'b1;

    // The pick strobe is sampled between edges, where the design's registers are steady
    stop = cycle + 40 * 75;
    picked = 1'b0;
    while (!picked && cycle < stop) begin
      @(negedge clk);
      picked = dut.job_valid;
    end
    pick_cycle = cycle;
    picked_seq = int'(dut.job_seq);
    check(picked && picked_seq == (stalled_seq + 1) % 65536,
          $sformatf("%s: seq %0d picked behind the held seq %0d", label, picked_seq, stalled_seq));
    repeat (delay) @(negedge clk);
    check(dut.placement.queue_count != 4'd0, $sformatf("%s: a descriptor waits in the builder as timing drops", label));
    timing_locked = 1'b0;
    asic_alive = 1'b0;
    words_left = data_left;
    flushes_before = flushes_seen;
    while (!chan_down && cycle < pick_cycle + delay + 8) @(negedge clk);
    down_cycle = cycle;
    check(chan_down && down_cycle == pick_cycle + delay + 1 && words_left > 0,
          $sformatf("%s: chan_down %0d cycles after the pick with %0d words of seq %0d still to send",
                    label, down_cycle - pick_cycle, words_left, stalled_seq));

    wait_us(20);
    framer_stalled <= 1'b0;
    asic_alive = 1'b1;
    timing_locked = 1'b1;
    stop = cycle + 150 * 75;
    while ((flushes_seen == flushes_before || flush_cw_seq < 0 || flush_desc.size() == 0) && cycle < stop)
      @(posedge clk);
    idle_expected = 1'b0;
    check(flushes_seen == flushes_before + 1 && flush_desc.size() != 0 && flush_cw_seq >= 0,
          $sformatf("%s: one flush, then a descriptor and a codeword", label));
    if (flushes_seen == flushes_before || flush_desc.size() == 0 || flush_cw_seq < 0) return;
    check(int'(flush_desc[0].symbol) == restart_walk_symbol && flush_desc[0].has_first
          && flush_desc[0].subcarrier == 13'd0 && int'(flush_desc[0].seq) == flush_cw_seq,
          $sformatf("%s: first descriptor after the flush symbol %0d first %0d sc %0d seq %0d, expected %0d 1 0 %0d",
                    label, flush_desc[0].symbol, flush_desc[0].has_first, flush_desc[0].subcarrier,
                    flush_desc[0].seq, restart_walk_symbol, flush_cw_seq));
    check(flush_cw_seq == (picked_seq + 1) % 65536,
          $sformatf("%s: seq %0d after the flush, expected %0d", label, flush_cw_seq, (picked_seq + 1) % 65536));
    $display("%s: seq %0d held with %0d words to send, seq %0d picked, chan_down %0d cycles later, first after the flush symbol %0d seq %0d",
             label, stalled_seq, words_left, picked_seq, down_cycle - pick_cycle, flush_desc[0].symbol, flush_desc[0].seq);
    wait_us(100);
  endtask

  // Full codewords that end exactly on the last subcarrier of a symbol in which none starts. The
  // channel runs the one profile with a uniform map at N_sc subcarriers, and the span of a full
  // codeword is a whole number of symbols, so every symbol gets exactly one descriptor, in order,
  // with has_first set only on the symbols where a codeword starts at subcarrier 0.
  task automatic boundary_round(input int profile, input int load, input int subcarrier_value,
                                input int codewords);
    int span, per_codeword, stop, needed, count, data_codewords, wrong, uniform_before, added;
    bit uniform;
    string label, first_wrong;
    label = $sformatf("symbol end, %0d subcarriers at %0d bits", subcarrier_value, load);
    span = CW_CODED_BITS / load;
    per_codeword = span / subcarrier_value;
    check(CW_CODED_BITS % load == 0 && span % subcarrier_value == 0 && per_codeword >= 2,
          $sformatf("%s: a full codeword spans %0d subcarriers, a whole number of symbols", label, span));
    uniform = 1'b1;
    for (int s = 0; s < subcarrier_value; s++) uniform = uniform && ref_load[profile][s] == load;
    check(uniform, $sformatf("%s: profile %0d has a uniform map", label, profile));
    needed = codewords * per_codeword;

    stop_channel(label);
    set_threshold(fill_cycles, subcarrier_value, symbol_cycles, 1'b1);
    threshold_value = fill_cycles * subcarrier_value / symbol_cycles;
    bus_write(16'h2007, profile);
    uniform_before = uniform_load[profile];
    uniform_load[profile] = load;
    recorded_desc.delete(); recorded_expected.delete(); recorded_start.delete(); recorded_end.delete();
    recorded_seq.delete(); recorded_full.delete(); recorded_fill.delete();
    record_walk = 1'b1;
    start_channel(16'(1 << profile), label);

    // two data codewords among the fill
    stop = cycle + (needed + 8) * symbol_cycles;
    added = 0;
    while (recorded_desc.size() < needed && cycle < stop) begin
      if (added < 2 && recorded_seq.size() > added * codewords / 2) begin
        add_frame(profile, CW_DATA_BYTES);
        added++;
      end
      wait_us(5);
    end
    record_walk = 1'b0;

    // every codeword full length, from subcarrier 0 to the last subcarrier of a symbol
    count = recorded_desc.size();
    check(count >= needed, $sformatf("%s: %0d descriptors, expected %0d", label, count, needed));
    data_codewords = 0;
    for (int j = 0; j < recorded_seq.size(); j++) begin
      if (!recorded_fill[j]) data_codewords++;
      check(recorded_full[j] && recorded_start[j] == 0 && recorded_end[j] == 0,
            $sformatf("%s: seq %0d full %0d from subcarrier %0d, ending before subcarrier %0d",
                      label, recorded_seq[j], recorded_full[j], recorded_start[j], recorded_end[j]));
    end
    check(data_codewords > 0, $sformatf("%s: a data codeword among the %0d", label, recorded_seq.size()));

    // one descriptor a symbol from S + restart lead, has_first on every per_codeword-th
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      descriptor_t want;
      want.symbol     = 8'(restart_walk_symbol + i);
      want.has_first  = i % per_codeword == 0;
      want.subcarrier = 13'd0;
      want.seq        = '0;
      if (want.has_first && i / per_codeword < recorded_seq.size()) want.seq = 16'(recorded_seq[i / per_codeword]);
      if (recorded_desc[i] != want) begin
        if (wrong == 0)
          first_wrong = $sformatf("descriptor %0d symbol %0d first %0d sc %0d seq %0d, expected %0d %0d 0 %0d", i,
                                  recorded_desc[i].symbol, recorded_desc[i].has_first, recorded_desc[i].subcarrier,
                                  recorded_desc[i].seq, want.symbol, want.has_first, want.seq);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d descriptors out of place, first %s", label, wrong, count, first_wrong));

    // the reference walk gives the same list
    wrong = 0;
    for (int i = 0; i < count && i < recorded_expected.size(); i++)
      if (recorded_desc[i] != recorded_expected[i]) wrong++;
    check(recorded_expected.size() >= needed && wrong == 0,
          $sformatf("%s: reference walk closed %0d symbols, %0d differ", label, recorded_expected.size(), wrong));
    $display("%s: %0d codewords (%0d data) of %0d symbols each, %0d descriptors from symbol %0d, %0d from the reference walk",
             label, recorded_seq.size(), data_codewords, per_codeword, count, restart_walk_symbol, recorded_expected.size());

    // the ASIC holds up to six codewords of per_codeword symbols each
    stop_channel(label, 300 + 6 * per_codeword * symbol_cycles / 75);
    uniform_load[profile] = uniform_before;
    set_threshold(fill_cycles, SUBCARRIER_COUNT, symbol_cycles, 1'b1);
    threshold_value = threshold_first;
    bus_write(16'h2007, 0);
    start_channel(16'hFFFF, label);
    wait_us(100);
  endtask

  // scenario
  initial begin
    logic [31:0] data;
    int value, count_before, shortened_before, seen_before;
    int long_min, over_min, cover_min, short_max, half, cap, least, full_span, rise_threshold;
    int stuffed_before, underruns_before, most_outstanding, most_short, readings;
    int count, first, stop, exempt_before, least_held, least_window, band_threshold;
    int loss_delays [4] = '{1, 2, 3, 6};
    bit found;
    bad_map = $test$plusargs("bad_map");
    bus_addr = '0; bus_wdata = '0; bus_wr = 1'b0; bus_rd = 1'b0;
    timing_locked = 1'b0; symbol = 8'd0; consumed = 8'd0; symbol_tick = 1'b0; flush_done = 1'b0;
    qd_valid = 1'b0; cmd_ready = 1'b0; stream_left = 0;
    repeat (5) @(posedge clk);
    reset_n <= 1'b1;
    repeat (5) @(posedge clk);

    // maps: a dense fill profile, random ones, one sparse profile, out-of-range loads clamped
    for (int p = 0; p < PROFILES; p++)
      for (int s = 0; s < 4096; s++)
        case (p)
          0:       ref_load[p][s] = 12;
          3:       ref_load[p][s] = s % 4 == 1 ? 4 : 0;
          default: ref_load[p][s] = $urandom_range(0, 15);
        endcase
    for (int p = 0; p < PROFILES; p++) write_map(p);
    for (int k = 0; k < 40; k++) begin
      int p, w;
      logic [31:0] want;
      p = $urandom_range(0, 15);
      w = $urandom_range(0, 474);
      for (int j = 0; j < 8; j++) want[4*j +: 4] = 4'(ref_load[p][8*w+j]);
      bus_read(16'h4000 + 16'(512 * p + w), data);
      check(data == want, $sformatf("map readback profile %0d word %0d: %08h, expected %08h", p, w, data, want));
    end

    bus_write(16'h2004, SUBCARRIER_COUNT);
    bus_write(16'h2005, PERIOD);
    bus_read(16'h2004, data);
    check(data == SUBCARRIER_COUNT, "N_sc register");

    // bring-up with every profile disabled: flush, then wait for an enable without sending
    asic_alive = 1'b1;
    timing_locked = 1'b1;
    wait_us(150);
    check(flushes_seen == 1, "one flush at bring-up");
    check(chan_down && received_cw == 0, "no codeword and channel down while no profile is enabled");
    bus_read(16'h2009, data);
    check(data[2:0] == 3'd3, $sformatf("state waits for a symbol with a profile enabled (%0d)", data[2:0]));

    // the walk starts two symbols after the tick that takes the enable, then fill only
    bus_write(16'h2000, 32'h0000_FFFF);
    wait_us(150);
    check(flushes_seen == 1, "no further flush when a profile is enabled");
    check(!chan_down, "channel up once a profile is enabled");
    bus_read(16'h200A, data);
    check(data == 32'(1080 * SUBCARRIER_COUNT / PERIOD), $sformatf("fill threshold %0d subcarriers", data));
    threshold_value = int'(data);
    check(received_fill > 3 && received_cw == received_fill, "idle channel sends fill only");

    // a write to an enabled profile's map is dropped
    read_counter(6, count_before);
    bus_write(16'h4000 + 16'(512 * 2), 32'h1234_5678);
    read_counter(6, value);
    check(value == count_before + 1, "map write to an enabled profile rejected");
    bus_read(16'h4000 + 16'(512 * 2), data);
    check(data[3:0] == 4'(ref_load[2][0]), "rejected write left the map alone");

    // traffic on several profiles, full and timed-out codewords
    for (int t = 0; t < 150; t++) begin
      int p;
      p = $urandom_range(1, 5);
      add_frame(p == 3 ? 6 : p, $urandom_range(6, 1500));
      if (t % 30 == 0) add_frame(3, $urandom_range(40, 300));
      wait_us(8);
    end
    wait_us(400);
    for (int p = 0; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("profile %0d drained (%0d left)", p, queue[p].size()));
    check(received_short > 0, "timed-out profiles sent shortened codewords");

    // many profiles with partial codewords above the watermark
    pool_override = 200;
    read_counter(1, shortened_before);
    for (int p = 1; p < PROFILES; p++) begin
      add_frame(p, 500);
      add_frame(p, 550);
    end
    wait_us(400);
    for (int p = 1; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("partial profile %0d sent above the watermark", p));

    // one busy profile above the watermark, a lone frame elsewhere past the age limit
    for (int t = 0; t < 20; t++) begin
      add_frame(1, 1500);
      if (t == 2) add_frame(9, 64);
      wait_us(15);
      if (t == 6) check(queue[9].size() == 0, "lone frame sent after its age limit");
    end
    pool_override = -1;
    wait_us(300);

    // tiny frames on many profiles against the dense fill map
    for (int t = 0; t < 300; t++) begin
      add_frame($urandom_range(4, 15), $urandom_range(6, 70));
      wait_us(1);
    end
    wait_us(300);
    read_counter(2, value);
    $display("stuffed codewords: %0d (design), %0d (seen)", value, received_stuffed);
    check(received_stuffed == value, "stuffed count matches the counter");

    // every profile disabled: the ASIC drains, the builder flushes and waits, and an enable
    // starts a new walk
    seen_before = flushes_seen;
    idle_expected = 1'b1;
    bus_write(16'h2000, 32'h0000_0000);
    wait_us(200);
    check(flushes_seen == seen_before + 1, "flush once the ASIC holds nothing with every profile disabled");
    check(chan_down, "channel down while every profile is disabled");
    read_counter(0, count_before);
    wait_us(60);
    read_counter(0, value);
    check(value == count_before, "nothing picked while every profile is disabled");
    bus_write(16'h2000, 32'h0000_FFFF);
    wait_us(60);
    idle_expected = 1'b0;
    check(!chan_down && flushes_seen == seen_before + 1, "channel up again after the enable");
    for (int t = 0; t < 30; t++) begin add_frame($urandom_range(1, 6), $urandom_range(6, 1500)); wait_us(8); end
    wait_us(300);
    for (int p = 0; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("profile %0d drained after the re-enable", p));

    // timing loss in mid-traffic and regain
    for (int t = 0; t < 20; t++) begin add_frame($urandom_range(4, 6), 1200); wait_us(1); end
    seen_before = flushes_seen;
    timing_locked = 1'b0;
    asic_alive = 1'b0;
    repeat (4) @(posedge clk);
    check(chan_down, "channel down on timing loss");
    wait_us(30);
    check(!fw_valid || chan_down, "nothing sent while down");
    asic_alive = 1'b1;
    timing_locked = 1'b1;
    wait_us(100);
    check(flushes_seen == seen_before + 1, "flush after regain");
    check(!chan_down, "channel up after regain");
    for (int t = 0; t < 60; t++) begin add_frame($urandom_range(4, 6), $urandom_range(6, 1500)); wait_us(8); end
    wait_us(300);

    // Cover window. Profiles 8 to 14 get uniform 12-bit maps, the densest a subcarrier holds,
    // so that a shortened codeword spans exactly its least span, and profile 15 an 8-bit map.
    // Every frame below carries an arrival stamp 12 us old, past the close timeout, so that all
    // of them may shorten at once and none goes as stuffing in place of fill for its age.
    uniform_maps(12, 8);
    window_case = 1'b1;
    half = threshold_value / 2;
    cap = window_cap(threshold_value);
    cover_min = CW_DATA_BYTES;
    short_max = 0;
    for (int bytes = CW_DATA_BYTES - 1; bytes > 0; bytes--) begin
      if ((CREDIT - 1) * span_of(bytes + 2, 12) >= threshold_value) cover_min = bytes;
      if (short_max == 0 && span_of(bytes + 2, 8) < half) short_max = bytes;
    end
    $display("cover window: threshold %0d, four short codewords and a new one cover it from %0d data bytes, short up to %0d",
             threshold_value, cover_min, short_max);
    check(cover_min + 300 < short_max, "cover window: short codewords that cover the threshold can be made");

    // Short codewords that cover the threshold together all go shortened, more than three held
    most_short_queued = 0;
    stuffed_before = received_stuffed;
    shortened_before = received_short;
    underruns_before = underruns;
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, $urandom_range(cover_min, cover_min + 300), 12);
    watch_status("covering", 150, most_outstanding, most_short, readings);
    for (int p = 8; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("cover window, covering: profile %0d drained", p));
    check(received_short - shortened_before == 8 && received_stuffed == stuffed_before,
          $sformatf("cover window, covering: %0d of 8 sent shortened and %0d stuffed",
                    received_short - shortened_before, received_stuffed - stuffed_before));
    check(most_short_queued > 3,
          $sformatf("cover window, covering: at most %0d short codewords held, expected more than three", most_short_queued));
    check(most_short > 3,
          $sformatf("cover window, covering: STATUS showed at most %0d short, expected more than three", most_short));
    check(readings > 0, "cover window, covering: a steady STATUS reading");
    check(most_outstanding <= 6,
          $sformatf("cover window, covering: STATUS showed %0d outstanding", most_outstanding));
    check(underruns == underruns_before, "cover window, covering: no underrun");
    $display("cover window, covering: %0d short held at most, STATUS outstanding %0d and short %0d at most, %0d steady readings",
             most_short_queued, most_outstanding, most_short, readings);

    // Tiny codewords fill the window with little span, so once it cannot reach the threshold
    // the rest go stuffed
    stuffed_before = received_stuffed;
    shortened_before = received_short;
    underruns_before = underruns;
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, $urandom_range(6, 70), 12);
    watch_status("tiny", 150, most_outstanding, most_short, readings);
    for (int p = 8; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("cover window, tiny: profile %0d drained", p));
    check(received_short - shortened_before + received_stuffed - stuffed_before == 8,
          "cover window, tiny: every profile sent one codeword");
    check(received_stuffed > stuffed_before, "cover window, tiny: no tiny codeword went stuffed");
    check(readings > 0, "cover window, tiny: a steady STATUS reading");
    check(most_outstanding <= 6, $sformatf("cover window, tiny: STATUS showed %0d outstanding", most_outstanding));
    check(underruns == underruns_before, "cover window, tiny: no underrun");
    $display("cover window, tiny: %0d shortened and %0d stuffed, STATUS outstanding %0d and short %0d at most",
             received_short - shortened_before, received_stuffed - stuffed_before, most_outstanding, most_short);

    // The worked example: three full codewords held and three profiles with one 70-byte frame
    // each on the 12-bit map. On the densest map a full codeword's transfer (540 cycles) takes
    // about as long as the ASIC takes to use it (558), and the second pick waits for the fill's
    // packer slot, so here the next consume came before it. Fill goes on the 8-bit profile 15
    // instead (837 cycles), which leaves the windows as they are, since every full codeword
    // counts the cap, and changes only the held span. The frames are queued as a fill
    // codeword reaches the framer, when the idle channel holds three.
    bus_write(16'h2007, PROFILES - 1);
    wait_us(100);
    underruns_before = underruns;
    count = fill_seen;
    stop = cycle + 100 * 75;
    while (fill_seen == count && cycle < stop) @(posedge clk);
    check(fill_seen != count, "cover window, example: a fill codeword while idle");
    first = seen_span.size();
    for (int p = 8; p < 11; p++) add_frame(p, 70, 12);
    wait_us(60);
    bus_write(16'h2007, 0);
    least = span_of(72, LEAST_LOAD);
    full_span = span_of(CW_INFO_BYTES, 8);
    check(seen_span.size() > first + 3, "cover window, example: four codewords picked");
    if (seen_span.size() > first + 3) begin
      found = seen_ahead[first] == 3;
      for (int j = first - 3; j < first; j++) found = found && j >= 0 && seen_full[j] && seen_span[j] == full_span;
      check(found, $sformatf("cover window, example: three full codewords held at the first pick (%0d outstanding)",
                             seen_ahead[first]));
      for (int k = 0; k < 3; k++) begin
        value = (4 - k) * cap + (k + 1) * least;
        check(seen_shortened[first + k] && seen_profile[first + k] >= 8 && seen_profile[first + k] < 11,
              $sformatf("cover window, example: codeword %0d went shortened", k + 1));
        check(seen_window[first + k] == value,
              $sformatf("cover window, example: window %0d after codeword %0d, expected %0d",
                        seen_window[first + k], k + 1, value));
      end
      check(seen_held[first + 2] == 2 * full_span + 3 * least,
            $sformatf("cover window, example: %0d subcarriers held with six outstanding, expected %0d",
                      seen_held[first + 2], 2 * full_span + 3 * least));

      // the next codeword is full length, picked at the consume that takes the held span below
      // the threshold
      value = 0;
      for (int consumes = 1; consumes < CREDIT && value == 0; consumes++) begin
        count = 0;
        for (int j = first - 2 + consumes; j <= first + 2; j++) count += seen_span[j];
        if (count < threshold_value) value = CREDIT - consumes;
      end
      check(seen_full[first + 3] && seen_ahead[first + 3] == value,
            $sformatf("cover window, example: next codeword full length %0d, picked with %0d outstanding, expected %0d",
                      seen_full[first + 3], seen_ahead[first + 3], value));
      $display("cover window, example: windows %0d, %0d and %0d, held %0d, threshold %0d",
               seen_window[first], seen_window[first + 1], seen_window[first + 2], seen_held[first + 2],
               threshold_value);
    end
    check(underruns == underruns_before, "cover window, example: no underrun");

    // Fill on the sparse profile 3 spans about 16,200 subcarriers, far more than the cap.
    // Counted at the cap, it lets three tiny codewords through, and the fourth waits
    // until the first fill is used and then goes stuffed.
    bus_write(16'h2007, 3);
    wait_us(250);
    stuffed_before = received_stuffed;
    shortened_before = received_short;
    underruns_before = underruns;
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, $urandom_range(6, 70), 12);
    watch_status("sparse fill", 250, most_outstanding, most_short, readings);
    for (int p = 8; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("cover window, sparse fill: profile %0d drained", p));
    check(received_stuffed > stuffed_before, "cover window, sparse fill: no tiny codeword went stuffed");
    check(most_outstanding <= 6, $sformatf("cover window, sparse fill: STATUS showed %0d outstanding", most_outstanding));
    check(underruns == underruns_before, "cover window, sparse fill: no underrun");
    $display("cover window, sparse fill: %0d shortened and %0d stuffed, STATUS outstanding %0d and short %0d at most",
             received_short - shortened_before, received_stuffed - stuffed_before, most_outstanding, most_short);
    bus_write(16'h2007, 0);
    wait_us(250);

    // Threshold rise and restore in mid-traffic. FILL_TIME is doubled (28.8 us), above the
    // 14.5 us the window's full-length step allows on the densest map, so this part runs on
    // uniform 6-bit maps with profile 8 as the fill profile, where a full codeword spans 2,700
    // subcarriers, at least half the doubled threshold.
    uniform_maps(6, 6);
    bus_write(16'h2007, 8);
    wait_us(100);
    rise_threshold = 2 * 1080 * subcarriers / symbol_cycles;
    long_min = CW_DATA_BYTES;
    over_min = CW_DATA_BYTES;
    for (int bytes = CW_DATA_BYTES - 1; bytes > 0; bytes--) begin
      if (2 * span_of(bytes + 2, 6) >= threshold_value) long_min = bytes;
      if (2 * span_of(bytes + 2, 6) >= rise_threshold) over_min = bytes;
    end
    $display("cover window, rise: threshold %0d then %0d, shortened codewords of %0d and %0d data bytes span half of each",
             threshold_value, rise_threshold, long_min, over_min);
    check(2 * span_of(CW_INFO_BYTES, 6) >= rise_threshold && long_min < over_min && over_min < CW_DATA_BYTES - 20,
          "cover window, rise: the 6-bit map gives spans on both sides of half the doubled threshold");

    // Every codeword of the first set is long against the default threshold, and those of
    // profiles 8 to 11 against the doubled one as well
    stuffed_before = received_stuffed;
    shortened_before = received_short;
    underruns_before = underruns;
    first = seen_span.size();
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, p < 12 ? $urandom_range(over_min, CW_DATA_BYTES - 1) : $urandom_range(long_min, over_min - 1), 12);
    stop = cycle + 100 * 75;
    while (shortened_outstanding(first) < 4 && cycle < stop) @(posedge clk);
    check(shortened_outstanding(first) >= 4,
          $sformatf("cover window, rise: %0d shortened outstanding before the rise, expected four or more",
                    shortened_outstanding(first)));
    watch_status("before the rise", 5, most_outstanding, most_short, readings);
    set_fill_time(2 * 1080);
    threshold_value = rise_threshold;
    watch_status("after the rise", 20, most_outstanding, most_short, readings);
    check(readings > 0, "cover window, after the rise: a steady STATUS reading");
    stop = cycle + 100 * 75;
    found = 1'b0;
    while (!found && cycle < stop) begin
      @(posedge clk);
      found = 1'b1;
      for (int p = 8; p < PROFILES; p++) found = found && queue[p].size() == 0;
    end
    check(found, "cover window, doubled threshold: the first set drained");

    // second set at the doubled threshold
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, $urandom_range(long_min, CW_DATA_BYTES - 1), 12);
    watch_status("doubled threshold", 150, most_outstanding, most_short, readings);
    for (int p = 8; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("cover window, doubled threshold: profile %0d drained", p));
    check(received_short - shortened_before + received_stuffed - stuffed_before == 16,
          "cover window, doubled threshold: every frame sent in a codeword of its own");
    check(most_outstanding <= 6,
          $sformatf("cover window, doubled threshold: STATUS showed %0d outstanding", most_outstanding));

    // Third set, short against the doubled threshold and long against the default, still held
    // when FILL_TIME is restored
    first = seen_span.size();
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, $urandom_range(long_min, over_min - 1), 12);
    stop = cycle + 100 * 75;
    while (shortened_outstanding(first) < 4 && cycle < stop) @(posedge clk);
    check(shortened_outstanding(first) >= 4,
          $sformatf("cover window, restore: %0d shortened outstanding before the restore, expected four or more",
                    shortened_outstanding(first)));
    set_fill_time(1080);
    watch_status("after the restore", 20, most_outstanding, most_short, readings);
    check(readings > 0, "cover window, after the restore: a steady STATUS reading");

    // Stuffing is judged by the higher threshold until the codewords picked under it have gone
    watch_status("restored", 130, most_outstanding, most_short, readings);
    threshold_value = 1080 * subcarriers / symbol_cycles;
    for (int p = 8; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("cover window, restore: profile %0d drained", p));
    check(received_short - shortened_before + received_stuffed - stuffed_before == 24,
          "cover window, restore: every frame sent in a codeword of its own");
    check(underruns == underruns_before, "cover window, rise and restore: no underrun");
    $display("cover window, rise and restore: %0d shortened and %0d stuffed, STATUS outstanding %0d at most",
             received_short - shortened_before, received_stuffed - stuffed_before, most_outstanding);

    // The host's sequence for the same rise: every profile disabled, nothing outstanding,
    // FILL_TIME doubled, the profiles enabled again and the first set queued at once. Every
    // pick from the first on is judged against the doubled threshold, and no state is left out.
    stop_channel("cover window, stopped rise");
    set_fill_time(2 * 1080, 1'b1);
    threshold_value = rise_threshold;
    wait_us(30);
    stuffed_before = received_stuffed;
    shortened_before = received_short;
    underruns_before = underruns;
    exempt_before = cover_exempt;
    first = seen_span.size();
    start_channel(16'hFFFF, "cover window, stopped rise");
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, p < 12 ? $urandom_range(over_min, CW_DATA_BYTES - 1) : $urandom_range(long_min, over_min - 1), 12);
    watch_status("stopped rise", 100, most_outstanding, most_short, readings);
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, $urandom_range(long_min, CW_DATA_BYTES - 1), 12);
    watch_status("stopped rise", 100, most_outstanding, most_short, readings);
    for (int p = 8; p < PROFILES; p++)
      add_frame(p, $urandom_range(long_min, over_min - 1), 12);
    watch_status("stopped rise", 150, most_outstanding, most_short, readings);
    for (int p = 8; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("cover window, stopped rise: profile %0d drained", p));
    check(received_short - shortened_before + received_stuffed - stuffed_before == 24,
          "cover window, stopped rise: every frame sent in a codeword of its own");
    check(first == 0 && seen_span.size() > 24, "cover window, stopped rise: every pick since the restart seen");
    count = 0;
    value = 0;
    least_held = 1 << 30;
    least_window = 1 << 30;
    for (int j = first; j < seen_span.size(); j++) begin
      if (seen_ahead[j] == CREDIT - 1) begin
        count++;
        if (seen_held[j] < least_held) least_held = seen_held[j];
        check(seen_held[j] >= rise_threshold,
              $sformatf("cover window, stopped rise: pick %0d left six outstanding with %0d held, threshold %0d",
                        j, seen_held[j], rise_threshold));
      end
      if (seen_shortened[j]) begin
        value++;
        if (seen_window[j] < least_window) least_window = seen_window[j];
        check(seen_window[j] >= rise_threshold,
              $sformatf("cover window, stopped rise: shortened pick %0d with a window of %0d, threshold %0d",
                        j, seen_window[j], rise_threshold));
      end
    end
    check(count > 0 && value > 0,
          $sformatf("cover window, stopped rise: %0d states of six outstanding and %0d shortened picks judged", count, value));
    check(cover_exempt == exempt_before,
          $sformatf("cover window, stopped rise: %0d states of six outstanding left out", cover_exempt - exempt_before));
    check(underruns == underruns_before, "cover window, stopped rise: no underrun");
    $display("cover window, stopped rise: %0d shortened and %0d stuffed, threshold %0d from the first pick, %0d states of six outstanding with %0d held at least, %0d shortened picks with a window of %0d at least",
             received_short - shortened_before, received_stuffed - stuffed_before, rise_threshold, count, least_held,
             value, least_window);

    // a fall needs no stop
    set_fill_time(1080);
    watch_status("after the fall", 130, most_outstanding, most_short, readings);
    threshold_value = 1080 * subcarriers / symbol_cycles;

    // Where half the threshold is above 1,350, a full codeword on a run of 12-bit subcarriers
    // spans less than half. The channel is taken to 4,096 subcarriers and 1,500 cycles a
    // symbol (threshold 2,949) the host's way. Profile 8 keeps its 6-bit map and carries the
    // fill (2,700 subcarriers), 9 to 12, 14 and 15 get 12-bit maps, and 13 a band of 12-bit
    // subcarriers from 0 to 2,399 with 9 bits on the rest, wide enough for the full codeword
    // wherever the round's closely sized codeword leaves it. The first round's frame of 805
    // bytes fits the window exactly at the cap of 1,350, and the second's of 619 bytes fits
    // only at half the threshold (1,474).
    stop_channel("cover window, 12-bit band");
    set_threshold(1080, 4096, 1500, 1'b1);
    band_threshold = 1080 * 4096 / 1500;
    threshold_value = band_threshold;
    read_counter(6, count_before);
    for (int p = 8; p < PROFILES; p++) begin
      for (int s = 0; s < 4096; s++) ref_load[p][s] = p == 8 ? 6 : p != 13 || s < 2400 ? 12 : 9;
      uniform_load[p] = p == 8 ? 6 : p == 13 ? 0 : 12;
      write_map(p);
    end
    read_counter(6, value);
    check(value == count_before, "cover window, 12-bit band: maps of the disabled profiles written");
    wait_us(30);
    underruns_before = underruns;
    stuffed_before = received_stuffed;
    band_round(805, band_threshold);
    wait_us(150);
    stop_channel("cover window, 12-bit band");
    band_round(619, band_threshold);
    wait_us(150);
    check(underruns == underruns_before, "cover window, 12-bit band: no underrun");
    check(received_stuffed == stuffed_before + 1, $sformatf("cover window, 12-bit band: %0d stuffed, expected one",
                                                            received_stuffed - stuffed_before));

    // back to the bring-up's N_sc and symbol period, the host's way again
    stop_channel("cover window, 12-bit band");
    set_threshold(1080, SUBCARRIER_COUNT, PERIOD, 1'b1);
    threshold_value = threshold_first;
    wait_us(30);
    start_channel(16'hFFFF, "cover window, 12-bit band");
    bus_write(16'h2007, 0);
    window_case = 1'b0;
    wait_us(100);

    // Slow read-in. On the idle channel a consume brings a fill pick that leaves three
    // outstanding, and a full codeword for the 12-bit profile 9 queued just after it is picked
    // with their span less its own at the threshold or above. Its beats then come slowly until
    // the next consume takes that span below the threshold, where fill_wanted must rise.
    underruns_before = underruns;
    for (int round = 0; round < 3; round++) begin
      value = int'(consumed);
      stop = cycle + 20 * 75;
      while (int'(consumed) == value && cycle < stop) @(posedge clk);
      repeat (60) @(posedge clk);
      slow_armed = 1'b1;
      add_frame(SLOW_PROFILE, CW_DATA_BYTES);
      stop = cycle + 40 * 75;
      while ((slow_armed || slow_active) && cycle < stop) @(posedge clk);
      check(!slow_armed && !slow_active && queue[SLOW_PROFILE].size() == 0,
            $sformatf("fill_wanted, slow read-in %0d: the codeword was read in", round));
      wait_us(30);
    end
    judge_wanted(wanted_limit(1'b0));
    count = 0;
    for (int k = 0; k < slow_to.size(); k++) begin
      bit rose;
      if (k >= slow_expect_low.size()) break;
      rose = slow_first_high[k] >= 0 && slow_rise[k] >= 0 && slow_rise[k] <= slow_first_high[k] + WANTED_LATE
             && slow_rise[k] >= slow_first_high[k] + WANTED_EARLY;
      $display("fill_wanted, slow read-in %0d: %0d cycles, %0d expected low and %0d high, below the threshold from %0d and fill_wanted up from %0d cycles in",
               k, slow_to[k] - slow_from[k], slow_expect_low[k], slow_expect_high[k],
               slow_first_high[k] < 0 ? -1 : slow_first_high[k] - slow_from[k], slow_rise[k] < 0 ? -1 : slow_rise[k] - slow_from[k]);
      if (slow_expect_low[k] != 0 && slow_first_high[k] >= 0) begin
        count++;
        check(rose, $sformatf("fill_wanted, slow read-in %0d: rose %0d cycles after the held span less the codeword fell below the threshold",
                              k, slow_rise[k] < 0 ? -1 : slow_rise[k] - slow_first_high[k]));
      end
    end
    check(count >= 2, $sformatf("fill_wanted, slow read-in: %0d of %0d read-ins saw the held span less the codeword fall below the threshold",
                                count, slow_to.size()));
    check(underruns == underruns_before, "fill_wanted, slow read-in: no underrun");

    // timing loss with a descriptor waiting, and codewords that end on a symbol's last subcarrier
    foreach (loss_delays[k]) loss_round(loss_delays[k]);
    boundary_round(8, 6, 1350, 6);
    boundary_round(0, 12, 150, 3);

    $display("cover window: %0d shortened picks, %0d stuffed picks and %0d states of six outstanding judged, %0d left out after the rise in mid-traffic, %0d of those below the threshold",
             window_checked, fit_checked, cover_checked, cover_exempt, cover_exempt_below);
    check(window_checked > 0 && fit_checked > 0 && cover_checked > 0, "cover window: every check was reached");

    read_counter(0, value);
    check(value >= received_cw, "codeword counter");
    read_counter(4, value);
    $display("codewords %0d, fill %0d, shortened %0d, stuffed %0d, symbol descriptors %0d, max outstanding %0d",
             received_cw, received_fill, received_short, received_stuffed, value, max_outstanding);
    check(max_outstanding <= 6, "at most six codewords outstanding");
    $display("descriptors: %0d codewords that start a symbol judged", named_checks);
    check(named_checks > 0, "descriptors: a codeword that starts a symbol was judged");
    check(stuffed_checked > 0 && stuffed_over == 0,
          $sformatf("stuffing: %0d of %0d stuffed codewords arrived with the held span at or above the threshold",
                    stuffed_over, stuffed_checked));
    check(underruns == 0, "the ASIC never ran dry");

    judge_wanted(wanted_limit(1'b0));
    $display("fill_wanted: %0d cycles compared, %0d left out around a change, %0d wrong",
             wanted_compared, wanted_skipped, wanted_wrong);
    check(wanted_compared > 100000 && wanted_wrong == 0,
          $sformatf("fill_wanted: %0d of %0d compared cycles wrong, first %s", wanted_wrong, wanted_compared, wanted_first_wrong));
    $display("cmd_limit: %0d commands, %0d below 210 cycles, %0d stuffed", limit_checked, limit_below, limit_stuffed);
    check(limit_below > 0 && limit_stuffed > 0 && limit_checked > limit_below + limit_stuffed,
          $sformatf("cmd_limit: %0d commands, %0d below 210 cycles, %0d stuffed", limit_checked, limit_below, limit_stuffed));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
