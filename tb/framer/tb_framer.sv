// Smoke bench of one ASIC link framer against the ASIC model
`timescale 1ns / 1ps

module tb_framer;
  import rphy_pkg::*;
  import framer_pkg::*;
  import asic_model_pkg::*;

  // scaled symbol timing keeps the run short
  localparam int SYMBOL_NS   = 5000;
  localparam int LOSS_CYCLES = 4 * SYMBOL_NS / 8;
  localparam int BASE        = 16'h8000;

  // clocks
  logic core_clk = 1'b0;
  logic link_eclk = 1'b0;
  logic link_sclk = 1'b0;

  always #6.667 core_clk = !core_clk;
  always #2.0 link_eclk = !link_eclk;
  always @(posedge link_eclk) link_sclk <= !link_sclk;

  // resets, asserted at once and released on the clock
  logic core_reset_request = 1'b1;
  logic link_reset_request = 1'b1;
  logic core_reset_n;
  logic link_reset_n;

  reset_sync core_reset (.clk(core_clk), .reset_n_in(!core_reset_request), .reset_n(core_reset_n));
  reset_sync link_reset (.clk(link_sclk), .reset_n_in(!link_reset_request), .reset_n(link_reset_n));

  // device
  logic        fw_valid = 1'b0;
  logic        fw_ready;
  fw_word_t    fw;
  logic        timing_locked;
  logic        symbol_tick;
  logic [7:0]  symbol;
  logic [7:0]  consumed;
  logic        flush_done;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_wr = 1'b0;
  logic        bus_rd = 1'b0;
  logic [31:0] bus_rdata;
  logic        bus_ack;
  logic        asic_reset_n;
  logic [3:0]  asic_lane;
  logic        asic_clk;
  logic        asic_ret;

  asic_framer #(
    .CHANNEL (0)
  ) dut (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .fw_valid      (fw_valid),
    .fw_ready      (fw_ready),
    .fw            (fw),
    .timing_locked (timing_locked),
    .symbol_tick   (symbol_tick),
    .symbol        (symbol),
    .consumed      (consumed),
    .flush_done    (flush_done),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_wr        (bus_wr),
    .bus_rd        (bus_rd),
    .bus_rdata     (bus_rdata),
    .bus_ack       (bus_ack),
    .asic_reset_n  (asic_reset_n),
    .link_eclk     (link_eclk),
    .link_sclk     (link_sclk),
    .link_reset_n  (link_reset_n),
    .asic_lane     (asic_lane),
    .asic_clk      (asic_clk),
    .asic_ret      (asic_ret)
  );

  // board: lane 2 lags by one bit, and +break flips lane 1 now and then
  logic [3:0] board_lane;
  logic       break_lane = 1'b0;
  logic       flip = 1'b0;
  int         flip_count = 0;

  initial break_lane = $test$plusargs("break");

  always @(asic_lane[1]) begin
    flip_count = flip_count + 1;
    flip = break_lane && (flip_count % 5003 == 0);
  end

  assign board_lane[0] = asic_lane[0];
  assign board_lane[1] = asic_lane[1] ^ flip;
  assign #2.0 board_lane[2] = asic_lane[2];
  assign board_lane[3] = asic_lane[3];

  asic_control_t control;
  asic_status_t  asic;

  initial begin
    control = '0;
    control.consume_ns = 7440;
    control.symbol_ns  = SYMBOL_NS;
    control.bit_ps     = 40000;
  end

  asic_model #(
    .LOG ("asic0.log")
  ) asic_rx (
    .lane     (board_lane),
    .lane_clk (asic_clk),
    .reset_n  (asic_reset_n),
    .ret      (asic_ret),
    .control  (control),
    .status   (asic)
  );

  // skid enable
  // The skid's output register loads on a flop that is formed a cycle early. It must
  // equal the enable it stands for on every link cycle outside reset.
  int enable_cycles     = 0;
  int enable_mismatches = 0;

  // +break_enable holds the register high, so the head is overwritten while it waits
  initial
    if ($test$plusargs("break_enable"))
      force dut.head.out_free = 1'b1;

  always @(posedge link_sclk)
    if (dut.link_side_reset_n) begin
      enable_cycles++;
      if (dut.head.out_free != (!dut.head.out_valid || dut.head.out_ready))
        enable_mismatches++;
    end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // register bus
  task automatic bus_write(input int offset, input logic [31:0] value);
    @(posedge core_clk);
    #1;
    bus_addr  <= 16'(BASE + offset);
    bus_wdata <= value;
    bus_wr    <= 1'b1;
    @(posedge core_clk);
    #1;
    bus_wr <= 1'b0;
    @(posedge core_clk);
    #1;
  endtask

  task automatic bus_read(input int offset, output logic [31:0] value);
    int wait_cycles;
    @(posedge core_clk);
    #1;
    bus_addr <= 16'(BASE + offset);
    bus_rd   <= 1'b1;
    @(posedge core_clk);
    #1;
    bus_rd <= 1'b0;
    wait_cycles = 0;
    while (!bus_ack && wait_cycles < 32) begin
      @(posedge core_clk);
      #1;
      wait_cycles++;
    end
    value = bus_ack ? bus_rdata : 32'hDEADBEEF;
  endtask

  // expected codewords
  int          expect_seq [$];
  logic [31:0] expect_crc [$];
  int          expect_len [$];
  int          skipped = 0;
  int          mismatches = 0;
  int          matched = 0;
  int          seen_codewords = 0;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  always @(asic.codewords) begin
    if (asic.codewords > seen_codewords) begin
      seen_codewords = asic.codewords;
      while (expect_seq.size() > 0 && expect_seq[0] != asic.last_seq) begin
        void'(expect_seq.pop_front());
        void'(expect_crc.pop_front());
        void'(expect_len.pop_front());
        skipped++;
      end
      if (expect_seq.size() == 0) begin
        mismatches++;
        $display("unexpected codeword %0d", asic.last_seq);
      end else begin
        if (expect_crc[0] != asic.last_info_crc || expect_len[0] != asic.last_info_len) begin
          mismatches++;
          $display("codeword %0d differs: length %0d against %0d, CRC %h against %h", asic.last_seq,
                   asic.last_info_len, expect_len[0], asic.last_info_crc, expect_crc[0]);
        end else begin
          matched++;
        end
        void'(expect_seq.pop_front());
        void'(expect_crc.pop_front());
        void'(expect_len.pop_front());
      end
    end
  end

  // builder stand-in
  int seq = 0;
  int written = 0;
  int flush_done_seen = 0;
  int ticks = 0;

  always @(posedge core_clk) begin
    if (flush_done) flush_done_seen++;
    if (symbol_tick) ticks++;
  end

  always @(posedge timing_locked) written = consumed;

  // Drives move 1 ns after the edge and ready is sampled at the falling edge, so
  // the bench never races the clock edge it hands over on.
  realtime last_push = -1.0;

  task automatic push(input fw_word_t word);
    logic ready;
    if ($realtime != last_push) begin
      @(posedge core_clk);
      #1;
    end
    fw       <= word;
    fw_valid <= 1'b1;
    forever begin
      @(negedge core_clk);
      ready = fw_ready;
      @(posedge core_clk);
      if (ready) break;
    end
    #1;
    fw_valid <= 1'b0;
    last_push = $realtime;
  endtask

  task automatic send_codeword(input int info_len, input logic fill);
    fw_word_t    word;
    fw_cw_t      head;
    logic [7:0]  bytes [];
    logic [31:0] crc;

    bytes = new[info_len];
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < info_len; i++) begin
      bytes[i] = 8'($urandom);
      crc = crc32_byte(crc, bytes[i]);
    end

    head          = '0;
    head.fill     = fill;
    head.profile  = 4'(seq % 16);
    head.seq      = 16'(seq);
    head.info_len = 11'(info_len);
    word          = '0;
    word.kind     = FW_CW;
    word.body     = head;
    expect_seq.push_back(seq);
    expect_crc.push_back(~crc);
    expect_len.push_back(info_len);
    seq++;
    written++;
    push(word);
    for (int w = 0; w < (info_len + 7) / 8; w++) begin
      logic [63:0] body;
      body = '0;
      for (int k = 0; k < 8; k++)
        if (8 * w + k < info_len)
          body[8*k +: 8] = bytes[8*w+k];
      word      = '0;
      word.kind = FW_DATA;
      word.body = body;
      push(word);
    end
  endtask

  task automatic send_symbol(input int number);
    fw_word_t   word;
    fw_symbol_t descriptor;
    descriptor            = '0;
    descriptor.symbol     = 8'(number);
    descriptor.has_first  = 1'b1;
    descriptor.subcarrier = 13'(number * 37);
    descriptor.seq        = 16'(seq);
    word      = '0;
    word.kind = FW_SYMBOL;
    word.body = descriptor;
    push(word);
  endtask

  task automatic send_flush();
    fw_word_t word;
    word      = '0;
    word.kind = FW_FLUSH;
    push(word);
  endtask

  // send under credit like the builder: keep at most six out
  task automatic traffic(input int count);
    int sent_here;
    sent_here = 0;
    while (sent_here < count) begin
      if (timing_locked && 8'(written - consumed) < 8'd6) begin
        case (sent_here % 4)
          0: send_codeword(1779, 1'b0);
          1: send_codeword(1 + ($urandom % 300), 1'b0);
          2: send_codeword(1779, 1'b1);
          default: send_codeword(2 + ($urandom % 1700), 1'b0);
        endcase
        if (sent_here % 3 == 0)
          send_symbol(sent_here);
        sent_here++;
      end else begin
        @(posedge core_clk);
      end
    end
  endtask

  task automatic wait_ns(input int ns);
    #(ns * 1.0);
  endtask

  task automatic wait_locked(input int limit_ns, output logic ok);
    int waited;
    waited = 0;
    while (!timing_locked && waited < limit_ns) begin
      #100;
      waited += 100;
    end
    ok = timing_locked;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expect_seq.size() > 0 && waited < 200000) begin
      #1000;
      waited += 1000;
    end
  endtask

  logic [31:0] value;
  logic [31:0] mark [16];
  logic        ok;
  int          base_errors;
  int          base_skipped;
  int          base_flushes;
  int          base_overflows;

  task automatic snapshot();
    logic [31:0] reading;
    for (int i = 0; i < 8; i++) begin
      bus_read(8 + i, reading);
      mark[8+i] = reading;
    end
  endtask

  function automatic int delta(input int index, input logic [31:0] now);
    return int'(now - mark[index]);
  endfunction

  initial begin
    #200;
    core_reset_request = 1'b0;
    link_reset_request = 1'b0;
    #200;

    // settings and lock
    bus_write(2, LOSS_CYCLES);
    bus_read(2, value);
    check("loss period readback", value == LOSS_CYCLES);
    wait_locked(60000, ok);
    check("timing locked after start", ok);
    check("ASIC saw the framer's flush", asic.flushes >= 1);
    bus_read(1, value);
    check("status shows lock", value[0] && value[2:1] == 2'd2);

    // traffic
    snapshot();
    traffic(40);
    drain();
    check("codewords through in order", matched == 40 && mismatches == 0 && skipped == 0);
    check("no burst CRC error at the ASIC", asic.crc_errors == 0);
    check("no overflow at the ASIC", asic.overflows == 0);
    check("symbol descriptors through", asic.symbols >= 14);
    check("symbol ticks reach the core", ticks > 10);
    check("lane 2 skew of one bit absorbed", asic.align_losses == 0);
    bus_read(8, value);
    check("codeword burst counter", delta(8, value) == 40);
    bus_read(9, value);
    check("symbol burst counter", delta(9, value) == 14);

    // return CRC errors
    snapshot();
    repeat (3) begin
      control.inject_crc = !control.inject_crc;
      wait_ns(6000);
    end
    bus_read(12, value);
    check("return CRC errors counted", delta(12, value) == 3);
    bus_read(14, value);
    check("no timing loss on CRC errors", delta(14, value) == 0 && timing_locked);

    // corrupt count with a good CRC
    snapshot();
    control.inject_count = !control.inject_count;
    wait_ns(6000);
    bus_read(13, value);
    check("corrupt count rejected", delta(13, value) == 1);
    wait_ns(3000);
    check("consumed follows the ASIC", 8'(asic.consumed) - consumed <= 8'd1);

    // flush from the builder
    base_flushes = asic.flushes;
    flush_done_seen = 0;
    send_flush();
    wait_ns(8000);
    check("builder flush reaches the ASIC", asic.flushes == base_flushes + 1);
    check("flush done reaches the core", flush_done_seen == 1);
    check("consumed after flush", consumed == 8'(asic.consumed) && asic.held == 0);

    // timing loss and regain
    snapshot();
    control.timing_off = 1'b1;
    wait_ns(4 * SYMBOL_NS + 3000);
    check("timing lost", !timing_locked);
    send_symbol(200);
    send_codeword(500, 1'b0);
    void'(expect_seq.pop_back());
    void'(expect_crc.pop_back());
    void'(expect_len.pop_back());
    wait_ns(5000);
    bus_read(14, value);
    check("timing loss counted", delta(14, value) == 1);
    bus_read(15, value);
    check("FIFO flushed while unlocked", delta(15, value) == 2);
    // a codeword the builder abandons at the loss: header and three data words
    begin
      fw_word_t word;
      fw_cw_t   head;
      head          = '0;
      head.info_len = 11'd1779;
      head.seq      = 16'hABCD;
      word          = '0;
      word.kind     = FW_CW;
      word.body     = head;
      push(word);
      word.kind = FW_DATA;
      repeat (3) push(word);
    end
    base_flushes = asic.flushes;
    control.timing_off = 1'b0;
    wait_locked(60000, ok);
    check("timing regained", ok && asic.flushes == base_flushes + 1);
    traffic(8);
    drain();
    check("traffic after regain", mismatches == 0 && skipped == 0 && asic.overflows == 0);
    check("abandoned codeword never sent", asic.last_seq != 16'hABCD && asic.crc_errors == 0);

    // a builder pause inside a codeword longer than the start level covers
    begin
      fw_word_t word;
      fw_cw_t   head;
      base_errors = asic.crc_errors;
      head          = '0;
      head.info_len = 11'd1779;
      head.seq      = 16'(seq);
      seq++;
      word          = '0;
      word.kind     = FW_CW;
      word.body     = head;
      push(word);
      word.kind = FW_DATA;
      repeat (40) push(word);
      wait_ns(3000);
      repeat (183) push(word);
    end
    wait_ns(10000);
    bus_read(1, value);
    check("underrun sends a bad CRC and is flagged", asic.crc_errors == base_errors + 1 && value[4]);
    bus_write(1, 32'h10);
    bus_read(1, value);
    check("underrun flag clears", !value[4]);
    traffic(4);
    drain();
    check("traffic after underrun", mismatches == 0 && asic.overflows == 0);

    // stall: credit stops
    control.stall = 1'b1;
    fork
      traffic(10);
    join_none
    wait_ns(80000);
    bus_read(1, value);
    check("stall holds six out", value[31:24] == 8'd6 && asic.held == 6 && asic.overflows == 0);

    // link-domain reset alone with a full ASIC
    link_reset_request = 1'b1;
    #100;
    check("no transfer while the link is in reset", !fw_ready);
    @(posedge link_sclk);
    link_reset_request = 1'b0;
    while (!link_reset_n) @(posedge link_sclk);
    @(posedge core_clk);
    check("not ready in the first cycle after link reset", !fw_ready || !timing_locked);
    control.stall = 1'b0;
    wait_locked(80000, ok);
    check("relock after link reset", ok);
    wait fork;
    base_overflows = asic.overflows;
    traffic(12);
    drain();
    check("no overflow after link reset (credit re-based)", asic.overflows == base_overflows && asic.overflows == 0);

    // core reset alone in mid-traffic
    fork
      traffic(6);
    join_none
    wait_ns(9000);
    core_reset_request = 1'b1;
    #100;
    core_reset_request = 1'b0;
    disable fork;
    fw_valid <= 1'b0;
    // the read is presented in the first cycle that core_reset_n is high
    @(posedge core_reset_n);
    #1;
    bus_addr <= 16'(BASE + 2);
    bus_rd   <= 1'b1;
    @(posedge core_clk);
    #1;
    bus_rd <= 1'b0;
    check("register read in the first cycle after core reset", bus_ack && bus_rdata == 32'(LOSS_PERIOD_DEFAULT));
    expect_seq.delete();
    expect_crc.delete();
    expect_len.delete();
    bus_write(2, LOSS_CYCLES);
    wait_locked(120000, ok);
    check("relock after core reset", ok);
    base_errors = asic.crc_errors;
    traffic(6);
    drain();
    check("traffic after core reset", asic.crc_errors == base_errors && asic.overflows == 0 && expect_seq.size() == 0);

    // ASIC reset from the register
    bus_write(0, 1);
    wait_ns(2000);
    check("ASIC held in reset", !asic_reset_n && !timing_locked);
    bus_write(0, 0);
    wait_locked(80000, ok);
    check("relock after ASIC reset", ok && consumed == 8'(asic.consumed));
    traffic(8);
    drain();
    check("traffic after ASIC reset", asic.overflows == 0 && expect_seq.size() == 0);

    // drifting return clock
    snapshot();
    control.bit_ps = 40004;
    wait_ns(60000);
    control.bit_ps = 39996;
    wait_ns(60000);
    control.bit_ps = 40000;
    bus_read(12, value);
    check("no return errors at +-100 ppm", delta(12, value) == 0 && timing_locked);

    check($sformatf("skid enable register agrees in %0d link cycles", enable_cycles),
          enable_cycles > 0 && enable_mismatches == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
