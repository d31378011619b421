// Far-reset bench: each domain's reset alone, swept across the framer's crossings
`timescale 1ns / 1ps

module tb_far_reset;
  import rphy_pkg::*;
  import framer_pkg::*;
  import asic_model_pkg::*;

  // scaled symbol timing keeps each relock short
  localparam int SYMBOL_NS   = 2600;
  localparam int LOSS_CYCLES = 4 * SYMBOL_NS / 8;
  localparam int CREDIT      = 5;
  localparam int START       = 24;
  localparam int BASE        = 16'h8000;

  localparam realtime CORE_NS = 13.334;
  localparam realtime LINK_NS = 8.0;

  // A request that reaches a first stage less than this ahead of its edge is
  // taken as late, which the specification answers with one edge more.
  localparam realtime SETUP_NS = 0.2;

  // edges watched after each assertion
  localparam int WATCH = 24;

  localparam link_config_t HOST_SETTINGS = {20'(LOSS_CYCLES), 8'(CREDIT), 9'(START), 1'b0};
  localparam link_config_t DEFAULT_SETTINGS = {LOSS_PERIOD_DEFAULT, CREDIT_WINDOW_DEFAULT,
                                               START_WORDS_DEFAULT, 1'b0};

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
  logic [1:0]  cw_done;
  logic [7:0]  cw_done_seq;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_wr = 1'b0;
  logic        bus_rd = 1'b0;
  logic [31:0] framer_rdata;
  logic        framer_ack;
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
    .cw_done       (cw_done),
    .cw_done_seq   (cw_done_seq),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_wr        (bus_wr),
    .bus_rd        (bus_rd),
    .bus_rdata     (framer_rdata),
    .bus_ack       (framer_ack),
    .asic_reset_n  (asic_reset_n),
    .link_eclk     (link_eclk),
    .link_sclk     (link_sclk),
    .link_reset_n  (link_reset_n),
    .asic_lane     (asic_lane),
    .asic_clk      (asic_clk),
    .asic_ret      (asic_ret)
  );

  // interrupt capture of the core, channel 0's timing events on bits 8 and 10
  logic        timing_last;
  logic [31:0] irq_events;
  logic [31:0] global_rdata;
  logic        global_ack;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n)
      timing_last <= 1'b0;
    else
      timing_last <= timing_locked;

  assign irq_events = {21'd0, timing_locked && !timing_last, 1'b0, !timing_locked && timing_last, 8'd0};

  /* verilator lint_off PINCONNECTEMPTY */
  global_regs interrupts (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_wr          (bus_wr),
    .bus_rd          (bus_rd),
    .bus_rdata       (global_rdata),
    .bus_ack         (global_ack),
    .bus_timeout     (1'b0),
    .now_us          (16'd0),
    .pll_locked      (4'hF),
    .link_up         (4'd0),
    .timing_locked   ({1'b0, timing_locked}),
    .domain_in_reset (9'd0),
    .irq_events      (irq_events),
    .soft_reset      (),
    .sram_throttle   (),
    .led             (),
    .irq             ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [31:0] bus_rdata;
  logic        bus_ack;

  assign bus_rdata = framer_rdata | global_rdata;
  assign bus_ack   = framer_ack || global_ack;

  // ASIC
  asic_control_t control;
  asic_status_t  asic;

  initial begin
    control = '0;
    control.consume_ns = 600;
    control.symbol_ns  = SYMBOL_NS;
    control.bit_ps     = 40000;
  end

  asic_model #(
    .LOG ("far_reset_asic0.log")
  ) asic_rx (
    .lane     (asic_lane),
    .lane_clk (asic_clk),
    .reset_n  (asic_reset_n),
    .ret      (asic_ret),
    .control  (control),
    .status   (asic)
  );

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
  task automatic bus_write_at(input logic [15:0] address, input logic [31:0] value);
    @(posedge core_clk);
    #1;
    bus_addr  <= address;
    bus_wdata <= value;
    bus_wr    <= 1'b1;
    @(posedge core_clk);
    #1;
    bus_wr <= 1'b0;
    @(posedge core_clk);
    #1;
  endtask

  task automatic bus_write(input int offset, input logic [31:0] value);
    bus_write_at(16'(BASE + offset), value);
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

  task automatic write_settings();
    bus_write(2, LOSS_CYCLES);
    bus_write(3, CREDIT);
    bus_write(5, START);
  endtask

  // builder stand-in
  int seq = 0;
  int written = 0;

  always @(posedge timing_locked) written = consumed;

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

  task automatic send_codeword(input int info_len);
    fw_word_t word;
    fw_cw_t   head;
    head          = '0;
    head.profile  = 4'(seq % 16);
    head.seq      = 16'(seq);
    head.info_len = 11'(info_len);
    word          = '0;
    word.kind     = FW_CW;
    word.body     = head;
    seq++;
    written++;
    push(word);
    for (int w = 0; w < (info_len + 7) / 8; w++) begin
      word      = '0;
      word.kind = FW_DATA;
      word.body = {$urandom, $urandom};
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

  // short codewords under credit, with a descriptor after every second one
  task automatic traffic();
    int number;
    number = 0;
    forever begin
      if (timing_locked && 8'(written - consumed) < 8'(CREDIT)) begin
        send_codeword(20 + ($urandom % 180));
        if (number % 2 == 0)
          send_symbol(number);
        number++;
      end else begin
        @(posedge core_clk);
      end
    end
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

  // watch after each assertion
  // Values are sampled at the falling edge after each rising edge, so index k holds
  // what the k-th rising edge after the assertion left, and index 0 what was there
  // just before it.
  logic    window = 1'b0;
  realtime asserted_at;
  realtime first_core_edge;
  realtime first_link_edge;
  int      core_edges;
  int      link_edges;
  logic    locked_after   [WATCH+1];
  logic [7:0] consumed_after [WATCH+1];
  logic [7:0] symbol_after   [WATCH+1];
  logic    irq_after      [WATCH+1];
  logic    clear_after    [WATCH+1];
  link_config_t settings_after [WATCH+1];
  int      falls;
  int      rises;
  int      fall_events;

  always @(posedge core_clk)
    if (window && core_edges < WATCH) begin
      core_edges++;
      if (core_edges == 1)
        first_core_edge = $realtime;
    end

  always @(negedge core_clk)
    if (window && core_edges > 0 && core_edges <= WATCH) begin
      locked_after[core_edges]   = timing_locked;
      consumed_after[core_edges] = consumed;
      symbol_after[core_edges]   = symbol;
      irq_after[core_edges]      = interrupts.irq_status[8];
    end

  always @(posedge link_sclk)
    if (window && link_edges < WATCH) begin
      link_edges++;
      if (link_edges == 1)
        first_link_edge = $realtime;
    end

  always @(negedge link_sclk)
    if (window && link_edges > 0 && link_edges <= WATCH) begin
      clear_after[link_edges]    = dut.link_side_reset;
      settings_after[link_edges] = dut.settings_link;
    end

  always @(timing_locked)
    if (window) begin
      if (timing_locked)
        rises++;
      else
        falls++;
    end

  always @(posedge core_clk)
    if (window && irq_events[8])
      fall_events++;

  // events pass only while locked
  int stray_events = 0;

  always @(posedge core_clk)
    if (!timing_locked && (symbol_tick || flush_done))
      stray_events++;

  // bundled data
  // A word must have been still for two destination cycles when it is taken. A
  // simulator takes a clean word either way, so a word taken sooner after its hold
  // changed stands for one that could mix old and reset bits in silicon, and it must
  // never reach the destination's output. It is forgotten when the destination is
  // cleared or after eight cycles.
  realtime      status_changed = 0.0;
  realtime      settings_changed = 0.0;
  int           status_unsettled = 0;
  int           settings_unsettled = 0;
  realtime      status_youngest = 1.0e9;
  realtime      settings_youngest = 1.0e9;
  int           status_doubt = 0;
  int           settings_doubt = 0;
  link_status_t status_doubtful;
  link_config_t settings_doubtful;
  link_status_t status_output;
  link_config_t settings_output;

  // A hold register changes at an edge of its source clock or at the bench's own
  // assertion, so it is compared after every source edge and again at the assertion.
  link_status_t status_hold;
  link_config_t settings_hold;
  realtime      link_edge_at;
  realtime      core_edge_at;

  always @(posedge link_sclk) link_edge_at = $realtime;
  always @(posedge core_clk) core_edge_at = $realtime;

  always @(negedge link_sclk)
    if (dut.status_crossing.hold != status_hold) begin
      status_hold    = dut.status_crossing.hold;
      status_changed = link_edge_at;
    end

  always @(negedge core_clk)
    if (dut.settings_crossing.hold != settings_hold) begin
      settings_hold    = dut.settings_crossing.hold;
      settings_changed = core_edge_at;
    end

  task automatic note_holds();
    if (dut.status_crossing.hold != status_hold) begin
      status_hold    = dut.status_crossing.hold;
      status_changed = $realtime;
    end
    if (dut.settings_crossing.hold != settings_hold) begin
      settings_hold    = dut.settings_crossing.hold;
      settings_changed = $realtime;
    end
  endtask

  always @(posedge core_clk)
    if (dut.core_side_reset_n &&
        dut.status_crossing.request_seen != dut.status_crossing.acknowledge) begin
      if ($realtime - status_changed < 2.0 * CORE_NS) begin
        status_doubt    = 9;
        status_doubtful = dut.status_crossing.hold;
      end
      if ($realtime - status_changed < status_youngest)
        status_youngest = $realtime - status_changed;
    end

  always @(negedge core_clk) begin
    if (!dut.core_side_reset_n)
      status_doubt = 0;
    else if (status_doubt > 0) begin
      status_doubt--;
      if (dut.status_core != status_output && dut.status_core == status_doubtful) begin
        status_unsettled++;
        status_doubt = 0;
      end
    end
    status_output = dut.status_core;
  end

  always @(posedge link_sclk)
    if (dut.link_side_reset_n &&
        dut.settings_crossing.request_seen != dut.settings_crossing.acknowledge) begin
      if ($realtime - settings_changed < 2.0 * LINK_NS) begin
        settings_doubt    = 9;
        settings_doubtful = dut.settings_crossing.hold;
      end
      if ($realtime - settings_changed < settings_youngest)
        settings_youngest = $realtime - settings_changed;
    end

  always @(negedge link_sclk) begin
    if (!dut.link_side_reset_n)
      settings_doubt = 0;
    else if (settings_doubt > 0) begin
      settings_doubt--;
      if (dut.settings_link != settings_output && dut.settings_link == settings_doubtful) begin
        settings_unsettled++;
        settings_doubt = 0;
      end
    end
    settings_output = dut.settings_link;
  end

  // A handshake keeps a taken word four cycles and then passes it on. A word passed on must
  // not have been replaced by a later take while it was kept.
  int kept_overwrites = 0;

  always @(posedge core_clk)
    if (dut.core_side_reset_n && dut.status_crossing.staged_age[3] && !dut.wr_held &&
        dut.status_crossing.staged_age[2:0] != '0)
      kept_overwrites++;

  always @(posedge link_sclk)
    if (dut.link_side_reset_n && dut.settings_crossing.staged_age[3] && !dut.rd_held &&
        dut.settings_crossing.staged_age[2:0] != '0)
      kept_overwrites++;

  // counts
  // The link side's status words carry every event it counted, so the core's counters can
  // never run ahead of what the link side took. After a core reset they count from zero
  // again and can never run ahead of what the link side took after its own clear.
  longint     link_counts [8];
  longint     core_counts [8];
  longint     fresh_counts [8];
  logic [31:0] counter_last [8];
  logic       fresh_watch = 1'b0;
  int         ahead = 0;
  int         fresh_ahead = 0;

  initial
    for (int i = 0; i < 8; i++) begin
      link_counts[i]  = 0;
      core_counts[i]  = 0;
      fresh_counts[i] = 0;
      counter_last[i] = '0;
    end

  function automatic logic [3:0] increment(input link_status_t word, input int index);
    case (index)
      0: return word.cw_bursts;
      1: return word.symbol_bursts;
      2: return word.flush_bursts;
      3: return word.messages;
      4: return word.message_errors;
      5: return word.corrupt_counts;
      6: return word.timing_losses;
      default: return word.discarded;
    endcase
  endfunction

  always @(posedge link_sclk)
    if (dut.link_side_reset)
      for (int i = 0; i < 8; i++)
        fresh_counts[i] = 0;
    else if (dut.status_take)
      for (int i = 0; i < 8; i++) begin
        link_counts[i]  += increment(dut.status_link, i);
        fresh_counts[i] += increment(dut.status_link, i);
      end

  always @(negedge core_clk)
    if (!core_reset_n) begin
      for (int i = 0; i < 8; i++)
        counter_last[i] = '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        core_counts[i] += longint'(dut.registers.counters[i] - counter_last[i]);
        counter_last[i] = dut.registers.counters[i];
        if (core_counts[i] > link_counts[i])
          ahead++;
        if (fresh_watch && longint'(dut.registers.counters[i]) > fresh_counts[i])
          fresh_ahead++;
      end
    end

  // Taken and loaded words differ only by the word in flight. Just after the
  // counters add a word, the link side has not yet seen the acknowledge of the next
  // one, so the difference there is what resets lost on the way.
  task automatic lost_counts(output longint lost [8]);
    @(posedge core_clk iff dut.status_load);
    #0.001;
    for (int i = 0; i < 8; i++)
      lost[i] = link_counts[i] - core_counts[i] - longint'(dut.registers.counters[i] - counter_last[i]);
  endtask

  // STATUS reads around the assertion
  // Each read must show the locked word or the reset word, never a mix of the two.
  event    read_status;
  realtime read_until;
  int      status_reads;
  int      status_mixed;
  logic [31:0] mixed_value;

  always @(read_status) begin
    logic [31:0] value;
    while ($realtime < read_until) begin
      bus_read(1, value);
      status_reads++;
      if (!(value[0] && value[2:1] == 2'd2) && (value & ~32'h10) != 0) begin
        status_mixed++;
        mixed_value = value;
      end
    end
  end

  // phase verdicts, gathered per check over a sweep
  string names [$];
  int    checked [string];
  int    broken [string];
  string notes [string];

  task automatic judge(input string name, input logic ok, input string detail);
    if (!checked.exists(name)) begin
      names.push_back(name);
      checked[name] = 0;
      broken[name]  = 0;
      notes[name]   = "";
    end
    checked[name]++;
    if (!ok) begin
      broken[name]++;
      if (broken[name] <= 3)
        notes[name] = {notes[name], "\n    ", detail};
    end
  endtask

  // youngest takes over a sweep
  realtime sweep_status_youngest;
  realtime sweep_settings_youngest;

  task automatic close_sweep(input string title);
    foreach (names[i]) begin
      string name;
      name = names[i];
      if (broken[name] != 0)
        $display("%s: %s failed in %0d of %0d phases, first:%s", title, name, broken[name],
                 checked[name], notes[name]);
      check($sformatf("%s: %s (%0d phases)", title, name, checked[name]), broken[name] == 0);
    end
    names.delete();
    checked.delete();
    broken.delete();
    notes.delete();
  endtask

  // anchors
  typedef enum {
    AT_STATUS,
    AT_SETTINGS,
    AT_MESSAGE,
    AT_CODEWORD
  } anchor_e;

  // One phase: lock with traffic running, find the anchor, assert one domain's reset
  // at the offset from it, and judge the core and link sides until traffic runs again.
  task automatic run_phase(input logic core_domain, input anchor_e anchor, input int offset);
    logic        ok;
    logic        late;
    logic [31:0] value;
    logic [31:0] start_value [3];
    int          fall_edge;
    int          set_edge;
    int          clear_edge;
    int          change_edge;
    int          status_before;
    int          settings_before;
    int          ahead_before;
    int          stray_before;
    realtime     anchor_time;
    realtime     assertion;
    string       where;

    case (anchor)
      AT_STATUS:   where = "status take";
      AT_SETTINGS: where = "settings take";
      AT_MESSAGE:  where = "message start";
      default:     where = "codeword's last push";
    endcase
    where = $sformatf("%s reset %0d ns after the %s", core_domain ? "core" : "link", offset, where);

    wait_locked(80000, ok);
    if (!ok) begin
      judge("locked before the assertion", 1'b0, where);
      return;
    end

    fork
      if (anchor != AT_CODEWORD)
        traffic();
    join_none
    #2000;

    for (int i = 0; i < 3; i++) begin
      bus_read(12 + i, value);
      start_value[i] = value;
    end
    bus_write_at(16'h0005, '1);

    // anchor
    case (anchor)
      AT_STATUS:   @(posedge link_sclk iff (dut.status_take && dut.link_side_reset_n));
      AT_SETTINGS: @(posedge core_clk iff (dut.settings_crossing.source_take && dut.core_side_reset_n));
      AT_MESSAGE:  @(asic.messages);
      default: begin
        while (8'(written - consumed) != 8'd0)
          @(posedge core_clk);
        send_codeword(60);
      end
    endcase
    anchor_time = $realtime;
    assertion = anchor_time + offset;

    if (!core_domain) begin
      read_until = assertion + 16 * CORE_NS;
      if (offset > 60)
        #(offset - 60);
      -> read_status;
    end
    #(assertion - $realtime);

    // assertion
    status_before   = status_unsettled;
    settings_before = settings_unsettled;
    ahead_before    = ahead;
    stray_before    = stray_events;
    locked_after[0]   = timing_locked;
    consumed_after[0] = consumed;
    symbol_after[0]   = symbol;
    irq_after[0]      = interrupts.irq_status[8];
    clear_after[0]    = dut.link_side_reset;
    settings_after[0] = dut.settings_link;
    core_edges  = 0;
    link_edges  = 0;
    falls       = 0;
    rises       = 0;
    fall_events = 0;
    status_reads = 0;
    status_mixed = 0;
    asserted_at = $realtime;
    window      = 1'b1;
    if (core_domain)
      core_reset_request = 1'b1;
    else
      link_reset_request = 1'b1;
    disable fork;
    fw_valid <= 1'b0;
    #0.001;
    note_holds();

    judge("timing locked when the reset is asserted", locked_after[0], where);

    #100;
    core_reset_request = 1'b0;
    link_reset_request = 1'b0;
    if ($realtime < asserted_at + (WATCH + 1) * CORE_NS)
      #(asserted_at + (WATCH + 1) * CORE_NS - $realtime);

    if (!core_domain) begin
      late = first_core_edge - asserted_at < SETUP_NS;
      fall_edge = 0;
      set_edge = 0;
      for (int k = WATCH; k >= 1; k--) begin
        if (!locked_after[k]) fall_edge = k;
        if (irq_after[k]) set_edge = k;
      end
      judge("timing_locked falls at the fourth or fifth core_clk edge",
            fall_edge == 4 || (late && fall_edge == 5),
            $sformatf("%s: fell after edge %0d", where, fall_edge));

      // one clean step
      begin
        logic clean;
        clean = fall_edge != 0 && consumed_after[fall_edge] == 0 && symbol_after[fall_edge] == 0;
        for (int k = fall_edge + 1; k <= WATCH; k++)
          if (fall_edge != 0 && (locked_after[k] || consumed_after[k] != 0 || symbol_after[k] != 0))
            clean = 1'b0;
        judge("event outputs take their reset values in one step", clean,
              $sformatf("%s: fell after edge %0d with consumed %0d and symbol %0d", where, fall_edge,
                        consumed_after[fall_edge > 0 ? fall_edge : 1],
                        symbol_after[fall_edge > 0 ? fall_edge : 1]));
      end

      judge("IRQ_STATUS bit 8 is set on the edge after the fall",
            !irq_after[0] && fall_edge != 0 && set_edge == fall_edge + 1,
            $sformatf("%s: fell after edge %0d, bit set after edge %0d", where, fall_edge, set_edge));
    end else begin
      late = first_link_edge - asserted_at < SETUP_NS;
      clear_edge = 0;
      change_edge = 0;
      for (int k = WATCH; k >= 1; k--) begin
        if (clear_after[k]) clear_edge = k;
        if (settings_after[k] != settings_after[0]) change_edge = k;
      end
      judge("link side cleared at the fourth or fifth link_sclk edge",
            clear_edge == 4 || (late && clear_edge == 5),
            $sformatf("%s: cleared after edge %0d", where, clear_edge));

      begin
        logic kept;
        kept = settings_after[0] == HOST_SETTINGS && clear_edge != 0 && change_edge == clear_edge;
        for (int k = clear_edge; k <= WATCH && clear_edge != 0; k++)
          if (clear_after[k] && settings_after[k] != DEFAULT_SETTINGS)
            kept = 1'b0;
        judge("link settings keep the host's values until the link side's clear", kept,
              $sformatf("%s: cleared after edge %0d, settings changed after edge %0d to loss period %0d, credit window %0d, start words %0d",
                        where, clear_edge, change_edge, settings_after[change_edge].loss_period,
                        settings_after[change_edge].credit_window,
                        settings_after[change_edge].start_words));
      end

      wait (core_reset_n);
      fresh_watch = 1'b1;
      write_settings();
    end

    // relock
    wait_locked(80000, ok);
    judge("relock after the reset", ok, where);
    #1000;
    window = 1'b0;
    fresh_watch = 1'b0;

    judge("timing_locked falls once and rises only at relock", falls == 1 && rises == 1,
          $sformatf("%s: %0d falls and %0d rises", where, falls, rises));
    if (!core_domain) begin
      judge("IRQ_STATUS bit 8 is set once", fall_events == 1,
            $sformatf("%s: %0d timing-loss events", where, fall_events));
      judge("STATUS reads show the locked word or the reset word",
            status_reads > 0 && status_mixed == 0,
            $sformatf("%s: %0d of %0d reads mixed, last %h", where, status_mixed, status_reads,
                      mixed_value));
    end
    if (status_youngest < sweep_status_youngest)
      sweep_status_youngest = status_youngest;
    if (settings_youngest < sweep_settings_youngest)
      sweep_settings_youngest = settings_youngest;
    if ($test$plusargs("phases"))
      $display("phase %s: edge %0d, youngest status load %.3f ns, youngest settings load %.3f ns",
               where, core_domain ? clear_edge : fall_edge, status_youngest, settings_youngest);
    judge("no status word taken within two core cycles of its change reaches the core",
          status_unsettled == status_before,
          $sformatf("%s: %0d words through, youngest taken %.3f ns after its change", where,
                    status_unsettled - status_before, status_youngest));
    judge("no settings word taken within two link cycles of its change reaches the link side",
          settings_unsettled == settings_before,
          $sformatf("%s: %0d words through, youngest taken %.3f ns after its change", where,
                    settings_unsettled - settings_before, settings_youngest));
    judge("no counter runs ahead of the link side's counts", ahead == ahead_before && fresh_ahead == 0,
          $sformatf("%s: %0d samples ahead, %0d ahead of the counts since the clear", where,
                    ahead - ahead_before, fresh_ahead));
    judge("symbol ticks and flush answers only while locked", stray_events == stray_before,
          $sformatf("%s: %0d events", where, stray_events - stray_before));

    // A link reset is not a timing loss, and no message error or corrupt count comes of it.
    for (int i = 0; i < 3; i++) begin
      bus_read(12 + i, value);
      if (!core_domain)
        value = value - start_value[i];
      judge(i == 0 ? "no RETURN_ERRORS" : i == 1 ? "no COUNT_CORRUPT" : "no TIMING_LOSSES",
            value == 0, $sformatf("%s: %0d", where, value));
    end
    fresh_ahead = 0;
    status_youngest = 1.0e9;
    settings_youngest = 1.0e9;
  endtask

  task automatic sweep(input string title, input logic core_domain, input anchor_e anchor,
                       input int first, input int last, input int step);
    longint lost_before [8];
    longint lost_after [8];
    lost_counts(lost_before);
    sweep_status_youngest   = 1.0e9;
    sweep_settings_youngest = 1.0e9;
    for (int offset = first; offset <= last; offset += step)
      run_phase(core_domain, anchor, offset);
    lost_counts(lost_after);
    if (!core_domain)
      $display("%s: counts taken by the link side and lost on the way: CW_BURSTS %0d, SYMBOL_BURSTS %0d, FLUSH_BURSTS %0d, MESSAGES %0d",
               title, lost_after[0] - lost_before[0], lost_after[1] - lost_before[1],
               lost_after[2] - lost_before[2], lost_after[3] - lost_before[3]);
    $display("%s: youngest word taken %.3f ns after it changed (status), %.3f ns (settings)",
             title, sweep_status_youngest, sweep_settings_youngest);
    close_sweep(title);
  endtask

  initial begin
    logic ok;

    #200;
    core_reset_request = 1'b0;
    link_reset_request = 1'b0;
    #200;
    write_settings();
    wait_locked(60000, ok);
    check("timing locked after start", ok);

    // Each handshake runs a round in about ten link cycles, so 96 ns covers one
    // whole, and the message and codeword sweeps cover a count on its way.
    sweep("link reset across the status handshake", 1'b0, AT_STATUS, 0, 95, 1);
    sweep("link reset across the settings handshake", 1'b0, AT_SETTINGS, 0, 95, 1);
    sweep("link reset across a return message", 1'b0, AT_MESSAGE, 1264, 1456, 2);
    sweep("link reset across a codeword burst", 1'b0, AT_CODEWORD, 0, 480, 3);
    sweep("core reset across the settings handshake", 1'b1, AT_SETTINGS, 0, 95, 1);
    sweep("core reset across the status handshake", 1'b1, AT_STATUS, 0, 95, 1);
    sweep("core reset across a return message", 1'b1, AT_MESSAGE, 1264, 1456, 2);
    sweep("core reset across a codeword burst", 1'b1, AT_CODEWORD, 0, 480, 3);

    check($sformatf("no kept word replaced before it was passed on (%0d)", kept_overwrites),
          kept_overwrites == 0);
    check($sformatf("ASIC took no codeword beyond its six (%0d bursts, %0d CRC errors)", asic.bursts,
                    asic.crc_errors), asic.overflows == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
