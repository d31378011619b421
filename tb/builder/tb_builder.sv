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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (shown < 40) $display("FAIL at %0t: %s", $time, what);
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

  // bit-loading maps, as the reference walk sees them
  int ref_load [PROFILES][4096];
  bit bad_map;

  function automatic int clamp(input int value);
    return value > 12 ? 12 : value;
  endfunction

  task automatic write_map(input int profile);
    for (int k = 0; k < SUBCARRIER_COUNT / 8 + 1; k++) begin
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
  int      command_cycle [$];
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

  always @(posedge clk) begin
    if (chan_down) begin
      for (int p = 0; p < PROFILES; p++) begin
        queue[p].delete();
        given[p].delete();
      end
      command_bytes.delete();
      command_profile.delete();
      command_cycle.delete();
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
        command_cycle.push_back(cycle);
        cmd_ready      <= 1'b0;
      end
      if (!qd_valid || qd_ready) begin
        qd_valid <= 1'b0;
        if (stream_left > 0 && $urandom_range(0, 9) != 0) begin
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
      if (tick_timer == PERIOD - 1) begin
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
      if (walk_sc == SUBCARRIER_COUNT) begin
        descriptor_t closed;
        closed.symbol     = 8'(walk_symbol);
        closed.has_first  = walk_first_valid;
        closed.subcarrier = walk_first_valid ? walk_first.subcarrier : 13'd0;
        closed.seq        = walk_first_valid ? walk_first.seq : 16'd0;
        expected_desc.push_back(closed);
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
      load_acc = load_acc + SUBCARRIER_COUNT;
      while (load_acc >= PERIOD) begin
        load_acc -= PERIOD;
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

  assign fw_ready = !timing_locked || (cycle % 12 < 5);

  // short codeword rule as seen from the framer
  int threshold_value = -1;
  bit watch_short = 1'b0;
  int uniform_bits = 0;
  int uniform_first = PROFILES;
  int most_shortened_queued;
  int most_short_queued;
  int stuffed_checked = 0;
  int stuffed_over = 0;

  // threshold rise
  bit         cw_history [$];
  logic [7:0] consumed_last = 8'd0;
  int         consumed_changed = 0;
  bit         rise_watch = 1'b0;
  int         rise_threshold = 0;
  int         rise_after = 0;
  int         rise_checked = 0;

  always @(posedge clk) begin
    if (consumed != consumed_last) consumed_changed = cycle;
    consumed_last <= consumed;
  end

  // Codewords since the flush that the builder still counts as outstanding, going by the
  // consumed count it was given, and how many of them went shortened
  task automatic outstanding_model(output int count, output int shortened);
    count = (cw_count_since_flush - ((int'(consumed) - consumed_base) & 255)) & 255;
    shortened = 0;
    for (int i = cw_history.size() - count; i < cw_history.size(); i++)
      if (i >= 0 && cw_history[i]) shortened++;
  endtask

  // The builder's view lags the framer's, so the two only agree after the consumed count has
  // been steady for a while and with no codeword between its pick and the framer
  task automatic steady_status(input int us, output bit found, output logic [31:0] data,
                               output int count, output int shortened);
    int stop;
    found = 1'b0;
    stop = cycle + us * 75;
    while (!found && cycle < stop) begin
      bus_read(16'h2009, data);
      outstanding_model(count, shortened);
      found = cycle - consumed_changed > 32 && int'(data[11:8]) == count;
    end
  endtask

  // After the rise every shortened codeword on the uniform map is short, so one picked then may
  // only go while fewer than three are outstanding
  task automatic check_rise_pick();
    int short;
    longint held;
    if (!rise_watch || current_cw.fill || current_cw.info_len >= 11'(CW_INFO_BYTES)
        || command_cycle.size() == 0 || command_cycle[0] <= rise_after)
      return;
    short = 0;
    held = 0;
    for (int i = 0; i < cw_span.size(); i++) begin
      if (cw_shortened[i] && 2 * cw_span[i] < rise_threshold) short++;
      if (i > 0) held += cw_span[i];
    end
    rise_checked++;
    check(short < 3, $sformatf("short rule, threshold rise: shortened seq %0d sent with %0d short codewords and %0d subcarriers held, threshold %0d",
                               current_cw.seq, short, held, rise_threshold));
  endtask

  function automatic int span_of(input int info_len, input int bits);
    return (8 * info_len + 1968 + bits - 1) / bits;
  endfunction

  function automatic bit is_short(input int span);
    return 2 * span < threshold_value;
  endfunction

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
    int span, shortened, short;
    bit is_shortened;
    span = int'(cw_end[$] - cw_start[$]);
    is_shortened = !current_cw.fill && current_cw.info_len < 11'(CW_INFO_BYTES);
    cw_span.push_back(span);
    cw_shortened.push_back(is_shortened);
    cw_history.push_back(is_shortened);
    if (!watch_short) return;

    if (is_shortened && int'(current_cw.profile) >= uniform_first)
      check(span == span_of(int'(current_cw.info_len), uniform_bits),
            $sformatf("short rule: span %0d of a %0d-byte codeword, expected %0d", span, current_cw.info_len,
                      span_of(int'(current_cw.info_len), uniform_bits)));
    shortened = 0;
    short = 0;
    for (int i = 0; i < cw_span.size(); i++)
      if (cw_shortened[i]) begin
        shortened++;
        if (is_short(cw_span[i])) short++;
      end
    if (shortened > most_shortened_queued) most_shortened_queued = shortened;
    if (short > most_short_queued) most_short_queued = short;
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
      void'(command_cycle.pop_front());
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
    received_cw++;
  endtask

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
          restart_pending = 1'b0;
        end
        FW_SYMBOL: begin
          descriptor_t got;
          fw_symbol_t body;
          body = fw_symbol_t'(fw.body);
          check(!expect_flush && data_left == 0, "descriptor before the flush or inside a codeword");
          got.symbol = body.symbol; got.has_first = body.has_first;
          got.subcarrier = body.subcarrier; got.seq = body.seq;
          received_desc.push_back(got);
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
          check_rise_pick();
          reference_walk(int'(current_cw.profile), 8 * int'(current_cw.info_len) + CW_PARITY_BITS,
                         int'(current_cw.seq));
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
      cw_history.delete();
    end
    if (waiting_restart && !flush_done && !chan_down) begin
      waiting_restart  <= 1'b0;
      walk_symbol      = (int'(symbol) + LEAD) % 256;
      walk_sc          = 0;
      walk_abs         = 0;
      walk_first_valid = 1'b0;
      play_symbol      = walk_symbol;
      restart_pending  = 1'b1;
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

  task automatic watch_status(input int us, output int most_outstanding, output int most_short);
    logic [31:0] data;
    int stop;
    most_outstanding = 0;
    most_short = 0;
    stop = cycle + us * 75;
    while (cycle < stop) begin
      bus_read(16'h2009, data);
      if (int'(data[11:8]) > most_outstanding) most_outstanding = int'(data[11:8]);
      if (int'(data[14:12]) > most_short) most_short = int'(data[14:12]);
    end
  endtask

  // scenario
  initial begin
    logic [31:0] data;
    int value, count_before, shortened_before, seen_before;
    int long_min, stuffed_before, underruns_before, most_outstanding, most_short;
    int count, shortened_count, stop;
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

    // uniform 8-bit maps on profiles 8 to 15, so that a span follows from the length alone
    uniform_bits = 8;
    uniform_first = 8;
    bus_write(16'h2000, 32'h0000_00FF);
    wait_us(60);
    read_counter(6, count_before);
    for (int p = uniform_first; p < PROFILES; p++) begin
      for (int s = 0; s < 4096; s++) ref_load[p][s] = uniform_bits;
      write_map(p);
    end
    read_counter(6, value);
    check(value == count_before, "short rule: maps of disabled profiles written");
    bus_write(16'h2000, 32'h0000_FFFF);
    wait_us(60);

    long_min = CW_DATA_BYTES;
    for (int bytes = CW_DATA_BYTES - 1; bytes > 0; bytes--)
      if (2 * span_of(bytes + 2, uniform_bits) >= threshold_value) long_min = bytes;
    $display("short rule: threshold %0d subcarriers, shortened codewords of %0d data bytes span half of it",
             threshold_value, long_min);
    check(long_min > 100 && long_min < CW_DATA_BYTES, "short rule: both spans can be made on the uniform map");

    // Every frame below carries an arrival stamp 12 us old, past the close timeout, so that all
    // eight profiles may shorten at once and none goes early as stuffing in place of fill.
    // Shortened codewords that span half the threshold are never held back by the short limit.
    watch_short = 1'b1;
    most_shortened_queued = 0;
    most_short_queued = 0;
    stuffed_before = received_stuffed;
    shortened_before = received_short;
    underruns_before = underruns;
    for (int p = uniform_first; p < PROFILES; p++)
      add_frame(p, p < uniform_first + 4 ? long_min : $urandom_range(long_min, CW_DATA_BYTES - 1), 12);
    watch_status(150, most_outstanding, most_short);
    for (int p = uniform_first; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("short rule: long shortened profile %0d drained", p));
    check(received_short - shortened_before == 8 && received_stuffed == stuffed_before,
          $sformatf("short rule: long shortened codewords, %0d of 8 sent shortened and %0d stuffed",
                    received_short - shortened_before, received_stuffed - stuffed_before));
    check(most_shortened_queued > 3,
          $sformatf("short rule: at most %0d long shortened codewords held, expected more than three",
                    most_shortened_queued));
    check(most_short <= 1,
          $sformatf("short rule: STATUS showed %0d short codewords with only long shortened ones sent", most_short));
    check(most_outstanding <= 6,
          $sformatf("short rule: STATUS showed %0d outstanding with long shortened codewords", most_outstanding));
    check(underruns == underruns_before, "short rule: no underrun with long shortened codewords");
    $display("short rule, long: %0d shortened held at most, STATUS outstanding %0d and short %0d at most",
             most_shortened_queued, most_outstanding, most_short);

    // Shortened codewords below half the threshold: three at most, and the fourth waits while
    // the held span is at or above the threshold, then goes stuffed
    most_shortened_queued = 0;
    most_short_queued = 0;
    stuffed_before = received_stuffed;
    shortened_before = received_short;
    underruns_before = underruns;
    for (int p = uniform_first; p < PROFILES; p++)
      add_frame(p, p < uniform_first + 4 ? long_min - 1 : $urandom_range(100, long_min - 1), 12);
    watch_status(150, most_outstanding, most_short);
    for (int p = uniform_first; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("short rule: short profile %0d drained", p));
    check(received_short - shortened_before + received_stuffed - stuffed_before == 8,
          "short rule: every short profile sent one codeword");
    check(received_stuffed > stuffed_before, "short rule: no fourth short codeword stuffed");
    check(most_short_queued <= 3, $sformatf("short rule: %0d short codewords held", most_short_queued));
    check(most_short == 3, $sformatf("short rule: STATUS showed at most %0d short codewords, expected 3",
                                     most_short));
    check(most_outstanding <= 6,
          $sformatf("short rule: STATUS showed %0d outstanding with short codewords", most_outstanding));
    check(underruns == underruns_before, "short rule: no underrun with short codewords");
    $display("short rule, short: %0d shortened, %0d stuffed, %0d short held, STATUS outstanding %0d and short %0d at most",
             received_short - shortened_before, received_stuffed - stuffed_before, most_short_queued,
             most_outstanding, most_short);
    watch_short = 1'b0;

    // Threshold rise: with long shortened codewords outstanding, FILL_TIME is doubled so that
    // none of them spans half the new threshold, and every one must count as short again.
    // A second set of frames then finds three or more short codewords held.
    rise_threshold = 2 * 1080 * SUBCARRIER_COUNT / PERIOD;
    check(2 * span_of(CW_INFO_BYTES - 1, uniform_bits) < rise_threshold,
          "short rule, threshold rise: every shortened codeword is short against the new threshold");
    stuffed_before = received_stuffed;
    shortened_before = received_short;
    underruns_before = underruns;
    for (int p = uniform_first; p < PROFILES; p++)
      add_frame(p, $urandom_range(long_min, CW_DATA_BYTES - 1), 12);

    stop = cycle + 100 * 75;
    found = 1'b0;
    while (!found && cycle < stop) begin
      steady_status(10, found, data, count, shortened_count);
      found = found && shortened_count >= 4;
    end
    check(found, $sformatf("short rule, threshold rise: %0d shortened of %0d outstanding, expected four or more",
                           shortened_count, count));
    check(data[14:12] <= 3'd1 && data[11:8] > 4'(data[14:12]),
          $sformatf("short rule, threshold rise: STATUS showed %0d short of %0d outstanding before the rise",
                    data[14:12], data[11:8]));
    $display("short rule, threshold rise: %0d shortened of %0d outstanding and STATUS short %0d at %0.3f us",
             shortened_count, count, data[14:12], $realtime / 1000.0);

    bus_write(16'h2006, 2 * 1080);
    threshold_value = rise_threshold;
    stop = cycle + 5 * 75;
    do bus_read(16'h200A, data); while (int'(data) != rise_threshold && cycle < stop);
    check(int'(data) == rise_threshold,
          $sformatf("short rule, threshold rise: THRESHOLD %0d, expected %0d", data, rise_threshold));
    steady_status(20, found, data, count, shortened_count);
    check(found, "short rule, threshold rise: a steady STATUS reading after the write");
    check(int'(data[14:12]) == shortened_count,
          $sformatf("short rule, threshold rise: STATUS short %0d with %0d shortened of %0d outstanding at %0.3f us",
                    data[14:12], shortened_count, count, $realtime / 1000.0));
    $display("short rule, threshold rise: STATUS short %0d and outstanding %0d, %0d shortened outstanding at %0.3f us",
             data[14:12], data[11:8], shortened_count, $realtime / 1000.0);

    rise_after = cycle;
    rise_checked = 0;
    rise_watch = 1'b1;
    for (int p = uniform_first; p < PROFILES; p++)
      add_frame(p, $urandom_range(long_min, CW_DATA_BYTES - 1), 12);
    watch_status(150, most_outstanding, most_short);
    rise_watch = 1'b0;
    for (int p = uniform_first; p < PROFILES; p++)
      check(queue[p].size() == 0, $sformatf("short rule, threshold rise: profile %0d drained", p));
    check(received_short - shortened_before + received_stuffed - stuffed_before == 16,
          "short rule, threshold rise: every frame sent in a codeword of its own");
    check(most_outstanding <= 6,
          $sformatf("short rule, threshold rise: STATUS showed %0d outstanding", most_outstanding));
    check(underruns == underruns_before, "short rule, threshold rise: no underrun");
    $display("short rule, threshold rise: %0d shortened and %0d stuffed, %0d shortened picked after the rise, STATUS short %0d at most",
             received_short - shortened_before, received_stuffed - stuffed_before, rise_checked, most_short);

    // back to the default fill time, judging stuffing by the higher threshold until the
    // codewords picked under it have gone
    bus_write(16'h2006, 1080);
    stop = cycle + 5 * 75;
    do bus_read(16'h200A, data); while (int'(data) == rise_threshold && cycle < stop);
    check(data == 32'(1080 * SUBCARRIER_COUNT / PERIOD),
          $sformatf("short rule, threshold rise: THRESHOLD %0d after the restore", data));
    wait_us(30);
    threshold_value = int'(data);

    read_counter(0, value);
    check(value >= received_cw, "codeword counter");
    read_counter(4, value);
    $display("codewords %0d, fill %0d, shortened %0d, stuffed %0d, symbol descriptors %0d, max outstanding %0d",
             received_cw, received_fill, received_short, received_stuffed, value, max_outstanding);
    check(max_outstanding <= 6, "at most six codewords outstanding");
    check(stuffed_checked > 0 && stuffed_over == 0,
          $sformatf("short rule: %0d of %0d stuffed codewords arrived with the held span at or above the threshold",
                    stuffed_over, stuffed_checked));
    check(underruns == 0, "the ASIC never ran dry");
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
