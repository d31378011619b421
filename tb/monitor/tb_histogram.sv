// Unit testbench of the latency monitor's histograms

module tb_histogram #(
  parameter int BIN_WIDTH = 4
);
  import rphy_pkg::*;

  localparam logic [31:0] RANDOM_START = 32'h1B87_3593;
  localparam logic [15:0] START_US     = 16'd40000;
  localparam int          CLOSED_LIMIT = 12;
  localparam int          READY_SPREAD = 20;

  `include "monitor_bench.svh"

  localparam int     BOUNDS      = 15;
  localparam int     BOUND_LIMIT = 32766;
  localparam int     THRESHOLD   = 50;
  localparam longint BIN_LIMIT   = (64'd1 << BIN_WIDTH) - 1;

  // Reference model

  typedef struct {
    int     latency;
    int     bin;
    longint order;
    longint at;
  } frame_t;

  frame_t  frames [PSEUDOWIRES][CHANNELS][$];
  int      bounds [BOUNDS];

  // each channel's frames in measuring order, as pseudowire and place in its list
  int log_pw [CHANNELS][$];
  int log_index [CHANNELS][$];

  // The live bank of a pseudowire holds its frames from one of the cuts in base_a and base_b.
  // Frames and host requests pass the pipeline in an order the bench does not see, so a capture
  // can leave more than one cut that fits.
  longint captured [PSEUDOWIRES][BINS];
  bit     captured_known [PSEUDOWIRES];

  function automatic int bin_of(int latency, int set [BOUNDS]);
    int k = 0;
    for (int b = 0; b < BOUNDS; b++) if (set[b] < latency) k++;
    return k;
  endfunction

  function automatic longint shown(longint count);
    return count > BIN_LIMIT ? BIN_LIMIT : count;
  endfunction

  function automatic int clamp_bound(logic [31:0] value);
    return value > 32'(BOUND_LIMIT) ? BOUND_LIMIT : int'(value);
  endfunction

  function automatic void default_bounds();
    for (int b = 0; b < BOUNDS; b++) bounds[b] = 5 * (b + 1);
  endfunction

  function automatic void add_frame(inout stats_t value, input int latency);
    value.frames++;
    if (latency < value.min) value.min = latency;
    if (latency > value.max) value.max = latency;
    value.sum += latency;
    if (latency > THRESHOLD) value.over++;
  endfunction

  function automatic string show_bins(longint counts [BINS]);
    string text = "";
    for (int k = 0; k < BINS; k++) text = {text, $sformatf("%s%0d", k == 0 ? "" : " ", counts[k])};
    return {"[", text, "]"};
  endfunction

  function automatic void measure(int c, record_t record, logic [15:0] departure);
    frame_t      frame;
    logic [15:0] raw = departure - record.start;
    frame.latency = raw >= 16'h8000 ? 32767 : int'(raw);
    frame.bin     = bin_of(frame.latency, bounds);
    frame.order   = channel_measured[c];
    frame.at      = cycle;
    log_pw[c].push_back(int'(record.pw));
    log_index[c].push_back(frames[record.pw][c].size());
    frames[record.pw][c].push_back(frame);
  endfunction

  function automatic int frame_count(int pw, int c);
    return frames[pw][c].size();
  endfunction

  function automatic longint frame_order(int pw, int c, int index);
    return frames[pw][c][index].order;
  endfunction

  function automatic longint frame_at(int pw, int c, int index);
    return frames[pw][c][index].at;
  endfunction

  // CLEAR_ALL or a core reset with no frame in flight
  function automatic void empty_all();
    for (int pw = 0; pw < PSEUDOWIRES; pw++) begin
      restart(pw);
      for (int k = 0; k < BINS; k++) captured[pw][k] = 0;
      captured_known[pw] = 1'b1;
    end
  endfunction

  // Bounds

  task automatic write_bound(int k, logic [31:0] value);
    bus_write(BOUND_REG + 16'(k), value);
    bounds[k] = clamp_bound(value);
  endtask

  task automatic check_bounds(string label);
    for (int k = 0; k < BOUNDS; k++) expect_register(BOUND_REG + 16'(k), 32'(bounds[k]), $sformatf("%s: BOUND%0d", label, k));
  endtask

  task automatic clear_all_quiet();
    bus_write(CLEAR_ALL_REG, {31'(random_below(1 << 30)), 1'b1});
    empty_all();
  endtask

  // Bins and snapshot reads

  longint bins_read [BINS];
  stats_t snapshot_read;

  // One SPI frame of bins first to 15 of a pseudowire, with the port's read of the word after it,
  // which is bin 0 of the next pseudowire or, after pseudowire 63, THRESHOLD
  task automatic read_bins(int pw, int first, string label);
    logic [31:0] value;
    for (int k = first; k < BINS; k++) begin
      bus_read(bin_address(pw, k), value);
      bins_read[k] = longint'(value);
      check(longint'(value) <= BIN_LIMIT,
            $sformatf("%s: pw %0d bin %0d reads 0x%08h, wider than %0d bits", label, pw, k, value, BIN_WIDTH));
    end
    if (pw + 1 < PSEUDOWIRES) begin
      bus_read(bin_address(pw + 1, 0), value);
      check(!captured_known[pw + 1] || longint'(value) == shown(captured[pw + 1][0]),
            $sformatf("%s: read-ahead of pw %0d bin 0 reads %0d, expected %0d", label, pw + 1, value,
                      shown(captured[pw + 1][0])));
    end else begin
      bus_read(THRESHOLD_REG, value);
      check(value == THRESHOLD, $sformatf("%s: read-ahead of THRESHOLD reads %0d", label, value));
    end
  endtask

  // Bins first to 15 of the captured bank against the model
  task automatic check_captured(int pw, int first, string label);
    read_bins(pw, first, label);
    if (captured_known[pw]) begin
      bit ok = 1'b1;
      longint expected [BINS];
      for (int k = 0; k < BINS; k++) begin
        expected[k] = shown(captured[pw][k]);
        if (k >= first && bins_read[k] != expected[k]) ok = 1'b0;
        if (k < first) bins_read[k] = expected[k];
      end
      check(ok, $sformatf("%s: pw %0d captured bins from %0d read %s, expected %s", label, pw, first,
                          show_bins(bins_read), show_bins(expected)));
    end
  endtask

  // Words 1 to 6 of the snapshot in one SPI frame, with the read of word 7 after it
  task automatic read_snapshot(int pw, string label);
    logic [31:0] word [8];
    for (int k = 1; k <= 7; k++) bus_read(entry_address(pw, k), word[k]);
    check(word[7] == '0, $sformatf("%s: pw %0d word 7 reads 0x%08h", label, pw, word[7]));
    snapshot_read.frames = longint'(word[6]);
    snapshot_read.min    = word[1][15:0];
    snapshot_read.max    = word[2][15:0];
    snapshot_read.sum    = {word[4][15:0], word[3]};
    snapshot_read.over   = word[5];
  endtask

  // Captures

  longint held_bins [PSEUDOWIRES][BINS];
  stats_t held_snapshot [PSEUDOWIRES];
  longint held_request [PSEUDOWIRES];
  longint held_answer [PSEUDOWIRES];
  longint capture_count = 0;
  longint saturated_captures = 0;

  task automatic capture_write(int pw);
    bus_write(entry_address(pw, 7), {31'(random_below(1 << 30)), 1'b1});
    held_request[pw]   = last_request;
    held_answer[pw]    = answer_cycle;
    captured_known[pw] = 1'b0;
    capture_count++;
  endtask

  // Snapshot and bins in either order, since a bin read must not replace the snapshot
  task automatic capture_reads(int pw, string label);
    if (random_below(2) == 0) begin
      read_bins(pw, 0, label);
      read_snapshot(pw, label);
    end else begin
      read_snapshot(pw, label);
      read_bins(pw, 0, label);
    end
    held_snapshot[pw] = snapshot_read;
    for (int k = 0; k < BINS; k++) held_bins[pw][k] = bins_read[k];
  endtask

  task automatic capture(int pw, string label);
    capture_write(pw);
    capture_reads(pw, label);
  endtask

  int     fit_a [$];
  int     fit_b [$];
  longint fit_hist [BINS];

  // Cuts of a pseudowire's two channel lists, after one of its bases, whose frames give the held
  // snapshot and, with use_bins, the held bins
  function automatic void find_fits(int pw, bit use_bins, int low_a, int high_a, int low_b, int high_b);
    fit_a.delete();
    fit_b.delete();
    for (int n = 0; n < base_a[pw].size(); n++) begin
      int     a0 = base_a[pw][n];
      int     b0 = base_b[pw][n];
      int     size_a = frames[pw][0].size();
      int     size_b = frames[pw][1].size();
      stats_t prefix_b [$];
      longint hist_b [$];
      stats_t from_a = reset_stats();
      longint hist_a [BINS];
      longint both [BINS];

      foreach (hist_a[k]) hist_a[k] = 0;
      prefix_b.push_back(reset_stats());
      for (int k = 0; k < BINS; k++) hist_b.push_back(0);
      for (int j = b0; j < size_b; j++) begin
        stats_t next = prefix_b[prefix_b.size() - 1];
        int     row  = (j - b0) * BINS;
        add_frame(next, frames[pw][1][j].latency);
        prefix_b.push_back(next);
        for (int k = 0; k < BINS; k++) hist_b.push_back(hist_b[row + k] + longint'(frames[pw][1][j].bin == k));
      end

      for (int i = a0; i <= size_a; i++) begin
        longint j;
        int     row;
        stats_t value;
        bit     ok;
        if (i > a0) begin
          add_frame(from_a, frames[pw][0][i - 1].latency);
          hist_a[frames[pw][0][i - 1].bin]++;
        end
        j = held_snapshot[pw].frames - longint'(i - a0);
        if (i < low_a || i > high_a || j < 0 || j > longint'(size_b - b0)) continue;
        if (b0 + int'(j) < low_b || b0 + int'(j) > high_b) continue;
        value = merge(from_a, prefix_b[j]);
        if (!same(value, held_snapshot[pw])) continue;
        ok = 1'b1;
        row = int'(j) * BINS;
        for (int k = 0; k < BINS; k++) both[k] = hist_a[k] + hist_b[row + k];
        if (use_bins) begin
          for (int k = 0; k < BINS; k++) if (shown(both[k]) != held_bins[pw][k]) ok = 1'b0;
        end
        if (!ok) continue;
        if (fit_a.size() == 0) fit_hist = both;
        ok = 1'b1;
        foreach (fit_a[m]) if (fit_a[m] == i && fit_b[m] == b0 + int'(j)) ok = 1'b0;
        if (ok && fit_a.size() < 16) begin
          fit_a.push_back(i);
          fit_b.push_back(b0 + int'(j));
        end
      end
    end
  endfunction

  // Judge a held capture. With whole set nothing was in flight, so the capture holds every frame
  // measured so far. The bins must add up to SNAP_FRAMES unless one saturated, and some cut of the
  // frames must give both the snapshot and the bins. That cut starts the next live bank.
  function automatic bit judge(int pw, bit whole, string label);
    longint total = 0;
    bit     full  = 1'b0;
    int     low_a;
    int     high_a;
    int     low_b;
    int     high_b;
    longint shown_fit [BINS];

    for (int k = 0; k < BINS; k++) begin
      total += held_bins[pw][k];
      if (held_bins[pw][k] == BIN_LIMIT) full = 1'b1;
    end
    if (full) saturated_captures++;
    if (!full) begin
      check(total == held_snapshot[pw].frames,
            $sformatf("%s: pw %0d bins %s add up to %0d, SNAP_FRAMES is %0d", label, pw, show_bins(held_bins[pw]),
                      total, held_snapshot[pw].frames));
    end else begin
      check(total <= held_snapshot[pw].frames,
            $sformatf("%s: pw %0d saturated bins %s add up to %0d, more than SNAP_FRAMES %0d", label, pw,
                      show_bins(held_bins[pw]), total, held_snapshot[pw].frames));
    end

    if (whole) begin
      low_a  = frames[pw][0].size();
      high_a = low_a;
      low_b  = frames[pw][1].size();
      high_b = low_b;
    end else begin
      low_a  = left_by(pw, 0, held_request[pw] - STALE_LIMIT);
      high_a = left_by(pw, 0, held_answer[pw]);
      low_b  = left_by(pw, 1, held_request[pw] - STALE_LIMIT);
      high_b = left_by(pw, 1, held_answer[pw]);
    end

    find_fits(pw, 1'b1, low_a, high_a, low_b, high_b);
    if (fit_a.size() > 0) begin
      base_a[pw] = fit_a;
      base_b[pw] = fit_b;
      for (int k = 0; k < BINS; k++) captured[pw][k] = fit_hist[k];
      captured_known[pw] = 1'b1;
      return 1'b1;
    end

    // a failure names the bins of the cut that the snapshot alone gives
    find_fits(pw, 1'b0, low_a, high_a, low_b, high_b);
    for (int k = 0; k < BINS; k++) shown_fit[k] = shown(fit_hist[k]);
    if (fit_a.size() > 0) begin
      check(1'b0, $sformatf("%s: pw %0d bins read %s with SNAP_FRAMES %0d, the frames of the snapshot give %s",
                            label, pw, show_bins(held_bins[pw]), held_snapshot[pw].frames, show_bins(shown_fit)));
      base_a[pw] = fit_a;
      base_b[pw] = fit_b;
    end else begin
      check(1'b0, $sformatf("%s: pw %0d snapshot %s and bins %s fit no cut of the frames", label, pw,
                            show(held_snapshot[pw]), show_bins(held_bins[pw])));
      restart(pw);
    end
    for (int k = 0; k < BINS; k++) captured[pw][k] = held_bins[pw][k];
    captured_known[pw] = 1'b1;
    return 1'b0;
  endfunction

  task automatic capture_and_judge(int pw, bit whole, string label);
    capture(pw, label);
    void'(judge(pw, whole, label));
  endtask

  task automatic capture_range(int first, int last, string label);
    for (int pw = first; pw <= last; pw++) capture_and_judge(pw, 1'b1, label);
  endtask

  // Traffic

  typedef enum int {AGE_CHANNEL, AGE_SPREAD, AGE_WIDE} age_mode_t;

  age_mode_t age_mode = AGE_SPREAD;
  int        spread_count [PSEUDOWIRES][CHANNELS];

  // Latency inside bin k of the default bounds, with some saturated ones in bin 15
  function automatic int age_for_bin(int k);
    if (k == 0) return random_below(6);
    if (k < 15) return 5 * k + 1 + random_below(5);
    return random_below(8) == 0 ? 32768 + random_below(32768) : 76 + random_below(400);
  endfunction

  // AGE_CHANNEL keeps channel 0 in bins 0 to 7 and channel 1 in bins 8 to 15, so that each bin
  // belongs to one channel, and both spread modes fill the bins of a pseudowire in turn.
  function automatic int next_age(int c, int pw);
    case (age_mode)
      AGE_CHANNEL: return age_for_bin(8 * c + spread_count[pw][c]++ % 8);
      AGE_SPREAD:  return age_for_bin(spread_count[pw][0]++ % 16);
      default:     return random_below(50) == 0 ? 32768 + random_below(32768) : random_below(111);
    endcase
  endfunction

  int      traffic_pws [CHANNELS][$];

  function automatic int next_pw(int c);
    return traffic_pws[c][random_below(traffic_pws[c].size())];
  endfunction

  function automatic bit empty_codeword(int c);
    return 1'b0;
  endfunction

  function automatic bit lost_departure(int c);
    return 1'b0;
  endfunction

  function automatic void set_traffic(int c, int beat, int pair, int close, int low, int high);
    beat_percent[c]  = beat;
    pair_percent[c]  = pair;
    close_percent[c] = close;
    traffic_pws[c].delete();
    for (int pw = low; pw <= high; pw++) traffic_pws[c].push_back(pw);
    traffic_on[c]    = 1'b1;
    draining[c]      = 1'b0;
  endfunction

  always @(negedge clk) begin
    begin_cycle();
    step_traffic();
  end

  // The bin RAM is built without a collision bypass, so a read that meets the write of its own
  // address in the same cycle must take the forwarded count or be hidden when it reaches M2.
  longint collisions = 0;
  bit     collision_m2 = 1'b0;

  always @(posedge clk) begin
    if (collision_m2 && !rst) begin
      collisions++;
      check(dut.forward_m2 || dut.hidden_m2,
            $sformatf("pw %0d bin %0d takes the bin RAM data of a read during its own write", dut.bin_m2.pw,
                      dut.bin_m2.bin));
    end
    collision_m2 = !rst && dut.bin_m1.valid && dut.written_w2
                   && dut.address_w2 == {dut.bin_m1.bank, dut.bin_m1.pw, dut.bin_m1.bin};
  end

  // Planned records

  int plan_pw [CHANNELS][$];
  int plan_age [CHANNELS][$];

  function automatic void plan(int c, int pw, int age);
    plan_pw[c].push_back(pw);
    plan_age[c].push_back(age);
  endfunction

  // Each channel sends its planned records one every four cycles, both channels in the same cycles,
  // on three codewords that leave together. The monitor then takes about one record a cycle, in
  // turn from the two channels.
  task automatic send_plan();
    int seq [CHANNELS];
    int count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      seq[c] = directed_seq[c];
      if (plan_pw[c].size() > count) count = plan_pw[c].size();
    end
    for (int n = 0; n < count; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (n < plan_pw[c].size()) begin
          record_t record;
          record.seq   = 8'(seq[c] + 3 * n / count);
          record.pw    = 6'(plan_pw[c][n]);
          record.start = now_us - 16'(plan_age[c][n]);
          start_record(c, record);
          frame_tag[c][1] = 22'(random_below(1 << 22));
        end
      end
      record_gap();
    end
    repeat (RECORD_MARGIN - 1 + random_below(4)) next_cycle();
    for (int c = 0; c < CHANNELS; c++) begin
      plan_pw[c].delete();
      plan_age[c].delete();
    end
    depart_three(seq);
  endtask

  // Reset

  task automatic core_reset_model();
    empty_all();
    default_bounds();
    for (int c = 0; c < CHANNELS; c++) reset_channel(c);
  endtask

  // Latencies of one pseudowire on channel 0 and channel 1, captured with nothing in flight
  task automatic capture_latencies(int pw, int ages_0 [$], int ages_1 [$], string label);
    foreach (ages_0[n]) plan(0, pw, ages_0[n]);
    foreach (ages_1[n]) plan(1, pw, ages_1[n]);
    send_plan();
    repeat (200) next_cycle();
    capture_and_judge(pw, 1'b1, label);
  endtask

  // Tests

  task automatic test_reset_state();
    for (int pw = 0; pw < PSEUDOWIRES; pw++) check_captured(pw, 0, "after reset");
    check_bounds("after reset");
    expect_register(16'h9817, 0, "word after BOUND14");
    expect_register(16'h9806, 0, "word before BOUND0");
  endtask

  task automatic test_bound_registers();
    logic [31:0] values [12] = '{32'd0, 32'd1, 32'd75, 32'd32765, 32'd32766, 32'd32767, 32'd40000, 32'd65535,
                                 32'h0001_0005, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0000_7FFF};
    foreach (values[n]) begin
      int k = random_below(BOUNDS);
      write_bound(k, values[n]);
      expect_register(BOUND_REG + 16'(k), 32'(bounds[k]), $sformatf("BOUND%0d written as 0x%08h", k, values[n]));
    end
    check_bounds("after bound writes");
    for (int k = 0; k < BOUNDS; k++) write_bound(k, 32'(5 * (k + 1)));
    check_bounds("bounds written back to their defaults");
  endtask

  // Latencies on every bound of the default set and next to it, including saturated ones
  task automatic test_bin_rule();
    int ages [$];
    for (int b = 0; b < BOUNDS; b++) begin
      ages.push_back(5 * (b + 1));
      ages.push_back(5 * (b + 1) + 1);
    end
    ages.push_back(0);
    ages.push_back(1);
    ages.push_back(4);
    ages.push_back(32766);
    ages.push_back(32767);
    ages.push_back(32768);
    ages.push_back(40000);
    ages.push_back(65535);
    foreach (ages[n]) plan(n % 2, 1 + n % 3, ages[n]);
    send_plan();
    repeat (200) next_cycle();
    capture_range(1, 3, "bins at the default bounds");
  endtask

  // A bound written as 40,000 is held at 32,766, so a saturated latency stays above it
  task automatic test_saturated_latency();
    write_bound(14, 32'd40000);
    expect_register(BOUND_REG + 16'd14, 32'd32766, "BOUND14 written as 40,000");
    capture_latencies(4, {40000, 32767}, {65535, 32766, 100}, "saturated latency with BOUND14 written as 40,000");
    check(held_bins[4][15] == 3 && held_bins[4][14] == 2,
          $sformatf("latencies 32,767 (three) and 32,766, 100 with BOUND14 written as 40,000 give bin 14 %0d and bin 15 %0d, expected 2 and 3",
                    held_bins[4][14], held_bins[4][15]));

    // every bound at the limit
    for (int k = 0; k < BOUNDS; k++) write_bound(k, k % 2 == 0 ? 32'd32767 : 32'hFFFF_FFFF);
    check_bounds("every bound written above the limit");
    capture_latencies(5, {40000}, {32766, 0}, "every bound at 32,766");
    check(held_bins[5][15] == 1 && held_bins[5][0] == 2,
          $sformatf("with every bound at 32,766, bin 0 holds %0d and bin 15 %0d, expected 2 and 1", held_bins[5][0],
                    held_bins[5][15]));
    for (int k = 0; k < BOUNDS; k++) write_bound(k, 32'(5 * (k + 1)));
  endtask

  // Equal and unsorted bounds
  task automatic test_unsorted_bounds(int rounds);
    write_bound(4, 32'd20);
    capture_latencies(6, {20, 21}, {20, 25}, "BOUND3 and BOUND4 both 20");
    check(held_bins[6][3] == 2 && held_bins[6][4] == 0 && held_bins[6][5] == 2,
          $sformatf("BOUND3 and BOUND4 both 20: bins 3, 4 and 5 hold %0d %0d %0d, expected 2 0 2", held_bins[6][3],
                    held_bins[6][4], held_bins[6][5]));

    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < BOUNDS; k++) write_bound(k, 32'(random_below(4) == 0 ? 40 : random_below(120)));
      for (int n = 0; n < 100; n++) plan(n % 2, 20 + random_below(4), random_below(130));
      send_plan();
      repeat (300) next_cycle();
      capture_range(20, 23, $sformatf("unsorted bounds, round %0d", round));
    end
    for (int k = 0; k < BOUNDS; k++) write_bound(k, 32'(5 * (k + 1)));
  endtask

  // Counts at and past the limit, with back-to-back updates of the saturated bin
  task automatic test_saturation();
    int counts [4] = '{int'(BIN_LIMIT) - 1, int'(BIN_LIMIT), int'(BIN_LIMIT) + 1, int'(BIN_LIMIT) + 25};
    int order [$];
    for (int n = 0; n < 4; n++) repeat (counts[n]) order.push_back(2 + n);
    order.shuffle();
    foreach (order[n]) if (order[n] != 5) plan(n % 2, 10, age_for_bin(order[n]));
    repeat (counts[3]) plan(random_below(2), 10, age_for_bin(5));
    send_plan();
    repeat (300) next_cycle();
    capture_and_judge(10, 1'b1, "saturation");
    check(held_bins[10][2] == BIN_LIMIT - 1 && held_bins[10][3] == BIN_LIMIT && held_bins[10][4] == BIN_LIMIT &&
          held_bins[10][5] == BIN_LIMIT,
          $sformatf("bins 2 to 5 after %0d, %0d, %0d and %0d frames read %0d %0d %0d %0d, limit %0d", counts[0],
                    counts[1], counts[2], counts[3], held_bins[10][2], held_bins[10][3], held_bins[10][4],
                    held_bins[10][5], BIN_LIMIT));
    check(held_snapshot[10].frames == longint'(order.size()),
          $sformatf("SNAP_FRAMES of the saturation case reads %0d, expected %0d", held_snapshot[10].frames,
                    order.size()));

    // the saturated bank comes back empty
    capture_and_judge(10, 1'b1, "capture after the saturated one");
    repeat (3) plan(0, 10, age_for_bin(5));
    send_plan();
    repeat (200) next_cycle();
    capture_and_judge(10, 1'b1, "saturated bank live again");
    check(held_bins[10][5] == 3, $sformatf("bin 5 of the recycled bank reads %0d after 3 frames", held_bins[10][5]));
  endtask

  // Back-to-back updates of the same bin, or of the same pseudowire and bank, one to four picks
  // apart. Three apart is the last result that is forwarded, and four apart the first that the RAM
  // read must see. The picks alternate between the channels, so entry n of the sequence below is
  // picked n cycles after the first. Every address that repeats gets twelve updates in a row.
  task automatic test_forwarding();
    for (int variant = 0; variant < 8; variant++) begin
      int distance = 1 + variant % 4;
      bit same_bin = variant < 4;
      int total = 900;
      string label = $sformatf("forwarding, %s %0d picks apart", same_bin ? "same bin" : "same bank and pseudowire",
                               distance);
      if (variant == 0 || variant == 4) clear_all_quiet();
      for (int n = 0; n < total; n++) begin
        int pw;
        int bin;
        if (n % distance == 0) begin
          int hit = n / distance;
          int block = hit / 12;
          pw  = 32 + block % 16;
          bin = same_bin ? (3 + 5 * (block / 16)) % 16 : hit % 16;
        end else begin
          pw  = 48 + n % 14;
          bin = (n / 14) % 16;
        end
        plan(n % 2, pw, age_for_bin(bin));
      end
      send_plan();
      repeat (SETTLE) next_cycle();
      capture_range(32, 61, label);
    end
  endtask

  // Captures of pseudowire 7 under records at full rate on both channels. A record takes the pipeline
  // every second cycle, so every capture is picked within three cycles of records of pw 7. Every
  // capture's bins must add up to its SNAP_FRAMES, and all captures to every frame sent.
  task automatic test_capture_under_traffic(int rounds);
    int     pw = 7;
    longint bin_total = 0;
    longint snapshot_total = 0;
    int     first_a;
    int     first_b;
    longint sent;

    age_mode = AGE_CHANNEL;
    capture_and_judge(pw, 1'b1, "before captures under traffic");
    first_a = frames[pw][0].size();
    first_b = frames[pw][1].size();
    for (int round = 0; round < rounds; round++) begin
      string label = $sformatf("capture under full-rate records, round %0d", round);
      for (int c = 0; c < CHANNELS; c++) begin
        if (round % 3 == 2) set_traffic(c, 100, 0, 50, 6, 8);
        else set_traffic(c, 100, 0, 50, 7, 7);
      end
      next_beat[1] = cycle + 2 * (round % 2);
      repeat (40 + random_below(200)) next_cycle();
      capture_write(pw);
      repeat (1 + random_below(60)) next_cycle();
      for (int c = 0; c < CHANNELS; c++) draining[c] = 1'b1;
      capture_reads(pw, label);
      wait_drained();
      void'(judge(pw, 1'b0, label));
      for (int k = 0; k < BINS; k++) bin_total += held_bins[pw][k];
      snapshot_total += held_snapshot[pw].frames;
    end
    repeat (200) next_cycle();
    capture_and_judge(pw, 1'b1, "last capture after full-rate records");
    for (int k = 0; k < BINS; k++) bin_total += held_bins[pw][k];
    snapshot_total += held_snapshot[pw].frames;
    sent = longint'(frames[pw][0].size() - first_a + frames[pw][1].size() - first_b);
    check(bin_total == sent && snapshot_total == sent,
          $sformatf("captures under traffic: bins of %0d captures add up to %0d and SNAP_FRAMES to %0d, %0d frames sent",
                    rounds + 1, bin_total, snapshot_total, sent));
    age_mode = AGE_SPREAD;
  endtask

  // Records on random pseudowires below pw_count, with each channel's order of the first frame and of
  // the one after the last
  task automatic send_backlog(int records, int pw_count, output longint first [CHANNELS],
                              output longint last [CHANNELS]);
    for (int n = 0; n < records; n++) begin
      int pw = random_below(pw_count);
      plan(n % 2, pw, next_age(n % 2, pw));
    end
    for (int c = 0; c < CHANNELS; c++) first[c] = channel_measured[c];
    send_plan();
    for (int c = 0; c < CHANNELS; c++) last[c] = channel_measured[c];
  endtask

  // Counts per pseudowire of channel c's frames from channel order k to the end, with each frame's
  // bin under old bounds before the split and new ones after it
  int suffix [16][BINS];

  function automatic void fill_suffix(int c, longint first, longint last, int set [BOUNDS]);
    foreach (suffix[pw, k]) suffix[pw][k] = 0;
    for (longint order = first; order < last; order++) begin
      int pw = log_pw[c][order];
      suffix[pw][bin_of(frames[pw][c][log_index[c][order]].latency, set)]++;
    end
  endfunction

  // The frame at a channel order moves from its bin under the new bounds to its bin under the old
  function automatic void move_to_old(int c, longint order, int old_bounds [BOUNDS], int new_bounds [BOUNDS]);
    int pw = log_pw[c][order];
    int latency = frames[pw][c][log_index[c][order]].latency;
    suffix[pw][bin_of(latency, new_bounds)]--;
    suffix[pw][bin_of(latency, old_bounds)]++;
  endfunction

  // CLEAR_ALL in the middle of a backlog, with both banks of every pseudowire holding counts from
  // before. Channel 0 fills bins 0 to 7 and channel 1 bins 8 to 15, so each channel's split can be
  // found on its own and must hold for all pseudowires at once. Odd rounds put a short backlog on
  // two pseudowires, so that the updates next to the CLEAR_ALL often share a bank and pseudowire.
  task automatic test_clear_all_meets_updates(int rounds);
    age_mode = AGE_CHANNEL;
    for (int round = 0; round < rounds; round++) begin
      longint first [CHANNELS];
      longint last [CHANNELS];
      longint split [CHANNELS];
      int     pw_count = round % 2 == 0 ? 8 : 2;
      int     records  = round % 2 == 0 ? 900 : 200;
      string  label = $sformatf("CLEAR_ALL during a backlog, round %0d", round);

      // counts in both banks
      for (int n = 0; n < 80; n++) plan(n % 2, random_below(pw_count), next_age(n % 2, n % pw_count));
      send_plan();
      repeat (300) next_cycle();
      capture_range(0, pw_count - 1, "before CLEAR_ALL");
      for (int n = 0; n < 80; n++) plan(n % 2, random_below(pw_count), next_age(n % 2, n % pw_count));
      send_plan();
      repeat (300) next_cycle();

      send_backlog(records, pw_count, first, last);
      last_request = cycle - REQUEST_SPACING + random_below(records - 100);
      bus_write(CLEAR_ALL_REG, {31'(random_below(1 << 30)), 1'b1});
      repeat (SETTLE) next_cycle();

      // both banks read as zero, then every pseudowire is captured
      for (int pw = 0; pw < PSEUDOWIRES; pw++) begin
        for (int k = 0; k < BINS; k++) captured[pw][k] = 0;
        captured_known[pw] = 1'b1;
      end
      for (int pw = 0; pw < pw_count; pw++) check_captured(pw, 0, {label, ", captured bank"});
      for (int pw = 0; pw < pw_count; pw++) capture(pw, label);

      for (int c = 0; c < CHANNELS; c++) begin
        int fits = 0;
        split[c] = -1;
        foreach (suffix[pw, k]) suffix[pw][k] = 0;
        for (longint order = first[c]; order < last[c]; order++) begin
          int pw = log_pw[c][order];
          suffix[pw][frames[pw][c][log_index[c][order]].bin]++;
        end
        for (longint k = first[c]; k <= last[c]; k++) begin
          bit ok = 1'b1;
          if (k > first[c]) begin
            int pw = log_pw[c][k - 1];
            suffix[pw][frames[pw][c][log_index[c][k - 1]].bin]--;
          end
          for (int pw = 0; pw < pw_count && ok; pw++) begin
            for (int bin = 8 * c; bin < 8 * c + 8; bin++) if (shown(suffix[pw][bin]) != held_bins[pw][bin]) ok = 1'b0;
          end
          if (ok) begin
            fits++;
            if (split[c] < 0) split[c] = k;
          end
        end
        check(fits > 0, $sformatf("%s: no split of channel %0d fits bins %0d to %0d of the %0d pseudowires", label, c,
                                  8 * c, 8 * c + 7, pw_count));
        if (fits == 0) split[c] = last[c];
      end
      $display("%s: CLEAR_ALL fell after frame %0d of %0d on channel 0 and %0d of %0d on channel 1", label,
               split[0] - first[0], last[0] - first[0], split[1] - first[1], last[1] - first[1]);
      for (int pw = 0; pw < PSEUDOWIRES; pw++) begin
        base_a[pw].delete();
        base_b[pw].delete();
        base_a[pw].push_back(position(pw, 0, split[0]));
        base_b[pw].push_back(position(pw, 1, split[1]));
      end
      for (int pw = 0; pw < pw_count; pw++) void'(judge(pw, 1'b1, label));
    end
    age_mode = AGE_SPREAD;
  endtask

  // One bound written in the middle of a backlog. Every update picked before the write bins with the
  // old bounds and every one after it with the new, so one split of each channel must fit the bins
  // of every pseudowire.
  int split_b [$];

  task automatic test_bound_meets_updates(int rounds);
    int pw_count = 8;
    for (int round = 0; round < rounds; round++) begin
      longint first [CHANNELS];
      longint last [CHANNELS];
      int     old_bounds [BOUNDS];
      int     new_bounds [BOUNDS];
      int     which = random_below(BOUNDS);
      int     fits = 0;
      longint found0 = -1;
      longint found1 = -1;
      string  label = $sformatf("bound write during a backlog, round %0d", round);

      clear_all_quiet();
      old_bounds = bounds;
      new_bounds = bounds;
      while (new_bounds[which] == old_bounds[which]) new_bounds[which] = random_below(110);
      send_backlog(900, pw_count, first, last);
      last_request = cycle - REQUEST_SPACING + random_below(800);
      write_bound(which, 32'(new_bounds[which]));
      repeat (SETTLE) next_cycle();
      for (int pw = 0; pw < pw_count; pw++) capture(pw, label);

      // channel 1's counts for every split, then every split of channel 0 against them
      split_b.delete();
      fill_suffix(1, first[1], last[1], new_bounds);
      for (longint k = first[1]; k <= last[1]; k++) begin
        if (k > first[1]) move_to_old(1, k - 1, old_bounds, new_bounds);
        for (int pw = 0; pw < pw_count; pw++) for (int bin = 0; bin < BINS; bin++) split_b.push_back(suffix[pw][bin]);
      end
      fill_suffix(0, first[0], last[0], new_bounds);
      for (longint k0 = first[0]; k0 <= last[0]; k0++) begin
        if (k0 > first[0]) move_to_old(0, k0 - 1, old_bounds, new_bounds);
        for (int k1 = 0; k1 <= int'(last[1] - first[1]); k1++) begin
          bit ok = 1'b1;
          int row = k1 * pw_count * BINS;
          for (int pw = 0; pw < pw_count && ok; pw++) begin
            for (int bin = 0; bin < BINS && ok; bin++) begin
              if (shown(suffix[pw][bin] + split_b[row + pw * BINS + bin]) != held_bins[pw][bin]) ok = 1'b0;
            end
          end
          if (ok) begin
            fits++;
            if (found0 < 0) begin
              found0 = k0;
              found1 = first[1] + k1;
            end
          end
        end
      end
      check(fits > 0, $sformatf("%s: BOUND%0d from %0d to %0d, no split of the two channels fits the bins", label,
                                which, old_bounds[which], new_bounds[which]));
      if (fits > 0) begin
        $display("%s: BOUND%0d %0d to %0d fell after frame %0d of %0d on channel 0 and %0d of %0d on channel 1 (%0d splits fit)",
                 label, which, old_bounds[which], new_bounds[which], found0 - first[0], last[0] - first[0],
                 found1 - first[1], last[1] - first[1], fits);
        for (int c = 0; c < CHANNELS; c++) begin
          longint split = c == 0 ? found0 : found1;
          for (longint order = first[c]; order < last[c]; order++) begin
            int pw = log_pw[c][order];
            int index = log_index[c][order];
            if (order < split) frames[pw][c][index].bin = bin_of(frames[pw][c][index].latency, old_bounds);
            else frames[pw][c][index].bin = bin_of(frames[pw][c][index].latency, new_bounds);
          end
        end
      end
      for (int pw = 0; pw < pw_count; pw++) void'(judge(pw, 1'b1, label));
    end
    for (int k = 0; k < BOUNDS; k++) write_bound(k, 32'(5 * (k + 1)));
    age_mode = AGE_SPREAD;
  endtask

  // Core reset in mid-traffic, with counts in both banks and a request in the first cycle after it
  task automatic test_reset(int variant);
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    int     waited;
    bit     write = 1'b0;
    int     pw = random_below(4);
    int     kind = variant / 3 % 3;
    string  label = $sformatf("core reset %0d", variant);

    // counts in both banks of pws 0 to 3 and a bound away from its default
    for (int n = 0; n < 60; n++) plan(n % 2, n % 4, next_age(0, n % 4));
    send_plan();
    repeat (300) next_cycle();
    capture_range(0, 3, {label, ", before"});
    for (int n = 0; n < 60; n++) plan(n % 2, n % 4, next_age(0, n % 4));
    send_plan();
    write_bound(random_below(BOUNDS), 32'd1234);

    // frames in flight, and for variant 2 mod 3 a capture in flight too
    if (variant % 3 == 1) begin
      set_traffic(0, 80, 30, 20, 0, 3);
      set_traffic(1, 80, 30, 20, 0, 3);
      repeat (1000 + random_below(2000)) next_cycle();
      traffic_on[0] = 1'b0;
      traffic_on[1] = 1'b0;
    end else begin
      for (int n = 0; n < 900; n++) plan(n % 2, random_below(4), next_age(0, 0));
      send_plan();
      repeat (random_below(800)) next_cycle();
    end
    if (variant % 3 == 2) begin
      while (cycle < last_request + REQUEST_SPACING) next_cycle();
      bus_addr = entry_address(pw, 7);
      bus_wdata = 32'h1;
      bus_wr = 1'b1;
      bus_busy = 1'b1;
      next_cycle();
      bus_wr = 1'b0;
      repeat (random_below(6)) next_cycle();
    end

    case (kind)
      0: begin address = bin_address(pw, random_below(BINS)); expected = 0; end
      1: begin address = BOUND_REG + 16'(random_below(BOUNDS)); expected = 32'(5 * (address - BOUND_REG + 1)); end
      default: begin address = entry_address(pw, 7); expected = 0; write = 1'b1; end
    endcase

    // asserted between clock edges, released with the request in the first cycle after it
    @(negedge clk);
    #2;
    rst = 1'b1;
    core_reset_model();
    bus_rd = 1'b0;
    bus_wr = 1'b0;
    repeat (3 + random_below(10)) @(negedge clk);
    rst = 1'b0;
    request_after_reset(write, address, label, value, waited);
    check(waited == 0 || write || value == expected,
          $sformatf("%s: read of 0x%04h in the first cycle after reset gives 0x%08h, expected 0x%08h", label, address,
                    value, expected));

    // both banks of every pseudowire read as zero and the bounds are back at their defaults
    if (write) capture_reads(pw, {label, ", capture in the first cycle"});
    for (int p = 0; p < 4; p++) check_captured(p, 0, {label, ", captured bank after"});
    check_bounds({label, ", bounds after"});

    set_traffic(0, 60, 25, 20, 0, 3);
    set_traffic(1, 60, 25, 20, 0, 3);
    repeat (2000) next_cycle();
    drain();
    capture_range(0, 3, {label, ", after"});
    for (int p = 0; p < 4; p++) check_captured(p, 0, {label, ", read again"});
  endtask

  // Random traffic with captures, bin reads of the captured banks and entry reads beside it
  task automatic random_phase(string label, int cycles, int pw_count, age_mode_t mode);
    longint end_cycle = cycle + cycles;
    age_mode = mode;
    set_traffic(0, 60, 25, 20, 0, pw_count - 1);
    set_traffic(1, 60, 25, 20, 0, pw_count - 1);
    while (cycle < end_cycle) begin
      int choice = random_below(100);
      int pw = random_below(pw_count);
      if (choice < 35) begin
        capture(pw, {label, ", capture"});
        void'(judge(pw, 1'b0, {label, ", capture"}));
      end else if (choice < 75) begin
        check_captured(pw, random_below(2) == 0 ? 0 : random_below(BINS), {label, ", bins read"});
      end else begin
        logic [31:0] word [9];
        int last_word = choice < 88 ? 5 : 7;
        for (int k = 0; k <= last_word + 1; k++) bus_read(entry_address(pw, k), word[k]);
        if (last_word == 5) check(word[6] == word[0], $sformatf("%s: pw %0d SNAP_FRAMES reads %0d after FRAMES %0d",
                                                                label, pw, word[6], word[0]));
      end
    end
    drain();
    capture_range(0, pw_count - 1, {label, ", at the end"});
    age_mode = AGE_SPREAD;
  endtask

  // Run

  initial begin
    int rounds = 24;
    start_run();
    void'($value$plusargs("rounds=%d", rounds));
    default_bounds();
    foreach (spread_count[pw, c]) spread_count[pw][c] = random_below(16);
    empty_all();

    release_reset();

    test_reset_state();
    test_bound_registers();
    test_bin_rule();
    test_saturated_latency();
    test_unsorted_bounds(4);
    if (BIN_WIDTH <= 8) test_saturation();
    test_forwarding();
    test_capture_under_traffic(2 * rounds);
    test_clear_all_meets_updates(rounds);
    test_bound_meets_updates(rounds / 2);
    random_phase("random traffic, 8 pseudowires", 150000, 8, AGE_SPREAD);
    random_phase("random traffic, 64 pseudowires, wide latencies", 150000, 64, AGE_WIDE);
    for (int variant = 0; variant < 9; variant++) test_reset(variant);

    check_bus_quiet();
    check(collisions > 0, "no bin read met the write of its own address");
    $display("%0d bin reads met the write of their own address", collisions);
    $display("BIN_WIDTH %0d: %0d requests, slowest acknowledge %0d cycles for bins and %0d for other words",
             BIN_WIDTH, requests, bin_ack_worst, ack_worst);
    $display("%0d captures, %0d with a saturated bin, %0d frames measured, %0d cycles", capture_count,
             saturated_captures, measured_total, cycle);
    finish_run("latency monitor histogram");
  end

endmodule
