// Reorder engine smoke bench
`timescale 1ns/1ps

module reorder_tb;
  import reorder_pkg::*;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic [15:0]       now_us = '0;
  logic              arr_valid = 1'b0;
  logic              arr_ready;
  logic [5:0]        arr_pw = '0;
  logic [15:0]       arr_seq = '0;
  logic [DESC_W-1:0] arr_desc = '0;
  logic              rel_valid, rel_ch, rel_gap;
  logic [1:0]        rel_ready;
  logic [5:0]        rel_pw;
  logic [15:0]       rel_seq;
  logic [DESC_W-1:0] rel_desc;
  logic [15:0]       rel_start;
  logic              cfg_we = 1'b0;
  logic [5:0]        cfg_pw = '0;
  logic [39:0]       cfg_wdata = '0;
  logic [41:0]       cfg_rdata;
  logic [13:0]       jump_limit = 14'd16;
  logic [8:0]        cnt_addr = '0;
  logic [31:0]       cnt_rdata;
  logic              init_busy;

  reorder_engine dut (.*);

  always #5 clk = !clk;

  // The release queue of a channel is driven by hand or modelled like the read DMA's. In the
  // model rel_ready follows the count without a register, every release is pushed, and one
  // entry leaves every drain_cycles cycles.
  logic [1:0] ready_hand = 2'b11;
  logic [1:0] queue_on = 2'b00;
  int         queue_depth [2] = '{4, 4};
  int         queue_room [2] = '{4, 4};
  int         drain_cycles [2] = '{1, 1};
  int         queue_count [2] = '{0, 0};
  int         drain_timer [2] = '{0, 0};
  int         overflows = 0;

  assign rel_ready[0] = queue_on[0] ? queue_depth[0] - queue_count[0] >= queue_room[0] : ready_hand[0];
  assign rel_ready[1] = queue_on[1] ? queue_depth[1] - queue_count[1] >= queue_room[1] : ready_hand[1];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!queue_on[c]) begin
        queue_count[c] <= 0;
        drain_timer[c] <= 0;
      end else begin
        int count;
        count = queue_count[c];
        if (count > 0 && drain_timer[c] >= drain_cycles[c] - 1) begin
          count--;
          drain_timer[c] <= 0;
        end else begin
          drain_timer[c] <= count > 0 ? drain_timer[c] + 1 : 0;
        end
        if (rel_valid && rel_ch == 1'(c)) begin
          if (queue_count[c] == queue_depth[c]) begin
            overflows <= overflows + 1;
            $display("release of pseudowire %0d met the full queue of channel %0d", rel_pw, c);
          end else begin
            count++;
          end
        end
        queue_count[c] <= count;
      end
    end
  end

  // one microsecond is 32 cycles in the smoke run to keep it short, 75 in the cases
  int per_us = 32;
  int tick = 0;
  always @(posedge clk) begin
    tick <= (tick >= per_us - 1) ? 0 : tick + 1;
    if (tick >= per_us - 1) now_us <= now_us + 16'd1;
  end

  // release log
  int          nrel = 0;
  logic [5:0]  log_pw  [4096];
  logic [15:0] log_seq [4096];
  logic        log_gap [4096];
  logic [15:0] log_us  [4096];
  logic [15:0] log_tag [4096];

  always @(posedge clk) begin
    if (rel_valid) begin
      log_pw[nrel]  <= rel_pw;
      log_seq[nrel] <= rel_seq;
      log_gap[nrel] <= rel_gap;
      log_us[nrel]  <= now_us;
      log_tag[nrel] <= rel_desc[61:46];
      nrel <= nrel + 1;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic configure(input int pw, input bit en, input bit ch, input int base,
                           input int len, input int hold);
    @(negedge clk);
    cfg_we    = 1'b1;
    cfg_pw    = 6'(pw);
    cfg_wdata = {11'(hold), 14'(len), 13'(base), ch, en};
    @(negedge clk);
    cfg_we = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // descriptor: arrival stamp in its field, the sequence number as a tag in the address bits
  task automatic send(input int pw, input int seq);
    @(negedge clk);
    arr_valid = 1'b1;
    arr_pw    = 6'(pw);
    arr_seq   = 16'(seq);
    arr_desc  = '0;
    arr_desc[ARR_LSB +: 16] = now_us;
    arr_desc[61:46] = 16'(seq);
    @(posedge clk);
    while (!arr_ready) @(posedge clk);
    @(negedge clk);
    arr_valid = 1'b0;
  endtask

  task automatic wait_us(input int us);
    repeat (us * per_us) @(posedge clk);
  endtask

  task automatic read_count(input int pw, input int index, output logic [31:0] value);
    @(negedge clk);
    cnt_addr = {6'(pw), 3'(index)};
    repeat (3) @(negedge clk);
    value = cnt_rdata;
  endtask

  function automatic int find(input int pw, input int seq, input int from);
    for (int i = from; i < nrel; i++)
      if (log_pw[i] == 6'(pw) && log_seq[i] == 16'(seq)) return i;
    return -1;
  endfunction

`ifndef __ICARUS__
  // test inputs from tests/cases, one event per line
  function automatic int counter_index(input string name);
    case (name)
      "received":           return 0;
      "released":           return 1;
      "lost":               return 2;
      "late":               return 3;
      "duplicate":          return 4;
      "aged":               return 5;
      "resynchronizations": return 6;
      "discarded":          return 7;
      default:              return -1;
    endcase
  endfunction

  task automatic run_case(input string path);
    int fd, n, pw, seq, en, ch, base, len, hold, gap, at_us, by_us, want, index, pos;
    int case_start, case_overflows, found, code, depth, room, drain;
    logic [15:0] t0;
    string line, word, rest, name, key;
    logic [31:0] got;
    $display("case %s", path);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(0, {"cannot open ", path});
      return;
    end

    // fresh engine for every case
    @(negedge clk);
    rst = 1'b1;
    ready_hand = 2'b11;
    queue_on = 2'b00;
    jump_limit = 14'd16;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    while (init_busy) @(negedge clk);
    t0 = now_us;
    case_start = nrel;
    case_overflows = overflows;

    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0) break;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") continue;
      n = $sscanf(line, "%s", word);
      if (word == "cfg") begin
        n = $sscanf(line, "cfg %d enable=%d channel=%d base=%d length=%d hold=%d",
                    pw, en, ch, base, len, hold);
        check(n == 6, {path, ": bad line ", line});
        configure(pw, en[0], ch[0], base, len, hold);
      end else if (word == "jump") begin
        n = $sscanf(line, "jump %d", want);
        jump_limit = 14'(want);
      end else if (word == "at") begin
        n = $sscanf(line, "at %d", at_us);
        while (16'(now_us - t0) < 16'(at_us)) @(negedge clk);
      end else if (word == "arrive") begin
        n = $sscanf(line, "arrive %d %d", pw, seq);
        send(pw, seq);
      end else if (word == "burst") begin
        // numbers after the word, the first is the pseudowire
        pw = -1;
        seq = -1;
        for (int c = 5; c <= line.len(); c++) begin
          if (c < line.len() && line.getc(c) >= "0" && line.getc(c) <= "9") begin
            seq = (seq < 0 ? 0 : seq * 10) + (int'(line.getc(c)) - 48);
          end else if (seq >= 0) begin
            if (pw < 0) pw = seq;
            else send(pw, seq);
            seq = -1;
          end
        end
      end else if (word == "ready") begin
        n = $sscanf(line, "ready %d %d", ch, en);
        queue_on[ch] = 1'b0;
        ready_hand[ch] = en[0];
      end else if (word == "queue") begin
        n = $sscanf(line, "queue %d depth=%d room=%d drain=%d", ch, depth, room, drain);
        check(n == 4, {path, ": bad line ", line});
        queue_depth[ch]  = depth;
        queue_room[ch]   = room;
        drain_cycles[ch] = drain;
        queue_on[ch]     = 1'b1;
      end else if (word == "expect") begin
        n = $sscanf(line, "expect %s", key);
        if (key == "release") begin
          at_us = -1;
          by_us = -1;
          n = $sscanf(line, "expect release %d %d gap=%d at=%d by=%d", pw, seq, gap, at_us, by_us);
          if (n == 4) n = $sscanf(line, "expect release %d %d gap=%d at=%d", pw, seq, gap, at_us);
          if (n == 3) n = $sscanf(line, "expect release %d %d gap=%d by=%d", pw, seq, gap, by_us);
          found = -1;
          for (int w = 0; w < 300 * per_us && found < 0; w++) begin
            found = find(pw, seq, case_start);
            if (found < 0) @(negedge clk);
          end
          check(found >= 0 && log_gap[found] == gap[0]
                && (at_us < 0 || 16'(log_us[found] - t0) >= 16'(at_us))
                && (by_us < 0 || 16'(log_us[found] - t0) <= 16'(by_us)),
                $sformatf("%s: %s", path, line));
        end else begin
          n = $sscanf(line, "expect count %d %s %d", pw, name, want);
          index = counter_index(name);
          wait_us(2);
          read_count(pw, index, got);
          check(n == 3 && index >= 0 && got == 32'(want), $sformatf("%s: %s (got %0d)", path, line, got));
        end
      end else begin
        check(0, {path, ": unknown event ", line});
      end
    end
    $fclose(fd);
    wait_us(2);
    check(overflows == case_overflows, {path, ": no release meets a full queue"});
  endtask
`endif

  logic [31:0] value;
  int start, idx;
  logic [15:0] first_us;
  bit ok;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(init_busy, "init sweep starts after reset");
    while (init_busy) @(negedge clk);

    // in order
    configure(3, 1, 0, 100, 8, 5);
    start = nrel;
    for (int s = 0; s < 5; s++) send(3, s);
    wait_us(2);
    ok = nrel - start == 5;
    for (int i = 0; i < 5 && ok; i++)
      ok = log_seq[start + i] == 16'(i) && log_pw[start + i] == 6'd3
           && log_tag[start + i] == 16'(i) && log_gap[start + i] == (i == 0);
    check(ok, "in-order packets released in order, gap only on the first");

    // swapped pair
    start = nrel;
    send(3, 6);
    send(3, 5);
    wait_us(2);
    check(nrel - start == 2 && log_seq[start] == 16'd5 && log_seq[start + 1] == 16'd6
          && !log_gap[start] && !log_gap[start + 1], "swapped pair released in order");

    // loss declared after the hold
    start = nrel;
    send(3, 8);
    wait_us(3);
    check(nrel == start, "packet behind a gap waits");
    wait_us(6);
    check(nrel - start == 1 && log_seq[start] == 16'd8 && log_gap[start],
          "gap declared lost after the hold, next release flagged");

    // duplicate and late
    start = nrel;
    send(3, 10);
    send(3, 10);
    send(3, 9);
    send(3, 7);
    wait_us(2);
    check(nrel - start == 2 && log_seq[start] == 16'd9 && log_seq[start + 1] == 16'd10
          && !log_gap[start] && !log_gap[start + 1], "duplicate dropped, gap filled in time");
    read_count(3, 4, value);
    check(value == 1, "duplicate counted");
    read_count(3, 3, value);
    check(value == 1, "late packet counted");
    read_count(3, 2, value);
    check(value == 1, "loss counted");
    read_count(3, 0, value);
    check(value == 12, "received counted");
    read_count(3, 1, value);
    check(value == 10, "released counted");

    // one link down, every fourth sequence number missing
    configure(5, 1, 1, 200, 64, 20);
    start = nrel;
    first_us = now_us;
    for (int s = 0; s < 24; s++) begin
      if (s % 4 != 3) send(5, s);
      wait_us(1);
    end
    wait_us(30);
    ok = 1;
    for (int s = 0; s < 24; s++) begin
      if (s % 4 != 3) begin
        idx = find(5, s, start);
        if (idx < 0) ok = 0;
      end
    end
    check(ok, "every packet released with one link down");
    idx = find(5, 20, start);
    check(idx >= 0 && log_us[idx] - first_us < 16'(20 + 20 + 5), "each loss costs about one hold");
    read_count(5, 2, value);
    check(value == 5, "five losses counted with one link down");

    // slide: window of 8 at head 11, packet 20 is ahead by 9 within the jump limit
    start = nrel;
    send(3, 12);
    send(3, 20);
    wait_us(2);
    idx = find(3, 12, start);
    check(idx >= 0 && log_gap[idx], "slide releases the pushed-out packet after a gap");
    wait_us(10);
    idx = find(3, 20, start);
    check(idx >= 0, "parked packet released after the slide and its hold");
    read_count(3, 2, value);
    check(value == 1 + 1 + 7, "slots pushed out and gap before 20 declared lost");

    // resynchronization after two packets beyond the jump limit
    start = nrel;
    send(3, 1000);
    send(3, 1001);
    wait_us(2);
    idx = find(3, 1001, start);
    check(idx >= 0 && log_gap[idx], "resynchronized on the second packet, gap set");
    read_count(3, 6, value);
    check(value == 1, "resynchronization counted");
    send(3, 1002);
    wait_us(2);
    idx = find(3, 1002, start);
    check(idx >= 0 && !log_gap[idx], "stream goes on after resynchronization");

    // blocked channel ages out, the other channel goes on
    configure(7, 1, 1, 300, 16, 10);
    ready_hand = 2'b01;
    start = nrel;
    send(7, 0);
    send(7, 1);
    send(3, 1003);
    wait_us(2);
    idx = find(3, 1003, start);
    check(idx >= 0, "channel 0 releases while channel 1 has no room");
    check(find(7, 0, start) < 0, "nothing released towards a channel without room");
    wait_us(2000);
    read_count(7, 5, value);
    check(value == 0, "no age-out before hold plus 2000 us");
    wait_us(30);
    read_count(7, 5, value);
    check(value == 2, "both heads aged out");
    ready_hand = 2'b11;
    send(7, 2);
    wait_us(2);
    idx = find(7, 2, start);
    check(idx >= 0 && log_gap[idx], "release after age-out carries the gap flag");

    // disable discards the window
    send(5, 30);
    wait_us(1);
    configure(5, 0, 1, 200, 64, 20);
    wait_us(10);
    read_count(5, 7, value);
    check(value == 1, "disable discards the waiting packet");
    send(5, 31);
    wait_us(2);
    read_count(5, 7, value);
    check(value == 2, "packet of a disabled pseudowire discarded");
    @(negedge clk);
    cfg_pw = 6'd5;
    @(negedge clk);
    @(negedge clk);
    check(cfg_rdata[0] == 1'b0 && cfg_rdata[40] == 1'b0 && cfg_rdata[41] == 1'b0
          && cfg_rdata[28:15] == 14'd64, "configuration reads back");

    // slide of one pseudowire while other pseudowires' arrivals follow it through the pipeline
    configure(9, 1, 0, 400, 4, 5);
    for (int p = 10; p < 18; p++) configure(p, 1, 0, 500 + 64 * (p - 10), 64, 5);
    start = nrel;
    send(9, 0);
    send(9, 12);
    for (int s = 0; s < 16; s++)
      for (int p = 10; p < 18; p++) send(p, s);
    wait_us(12);
    idx = find(9, 12, start);
    check(idx >= 0 && log_tag[idx] == 16'd12, "parked descriptor kept its own pseudowire's contents");
    ok = 1;
    for (int s = 0; s < 16; s++)
      for (int p = 10; p < 18; p++) begin
        idx = find(p, s, start);
        if (idx < 0 || log_tag[idx] != 16'(s)) ok = 0;
      end
    check(ok, "other pseudowires released in order beside the slide");

    // reset in mid-traffic, then an arrival in the first cycle after the sweep
    send(3, 1010);
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    while (init_busy) @(negedge clk);
    read_count(3, 0, value);
    check(value == 0, "counters cleared by reset");
    configure(3, 1, 0, 100, 8, 5);
    start = nrel;
    send(3, 40);
    wait_us(2);
    check(nrel - start == 1 && log_seq[start] == 16'd40 && log_gap[start],
          "first packet after reset released");

    // test inputs, at 75 cycles per microsecond
`ifdef __ICARUS__
    // Icarus has no string getc, so the cases run under Verilator only
    $display("test inputs not run under Icarus");
`else
    per_us = 75;
    begin
      string cases [$];
      string path;
      int fd, code;
      fd = $fopen("reorder_cases.lst", "r");
      if (fd != 0) begin
        while (!$feof(fd)) begin
          path = "";
          code = $fscanf(fd, "%s\n", path);
          if (code == 1 && path.len() > 0) cases.push_back(path);
        end
        $fclose(fd);
      end
      check(cases.size() > 0, "test inputs listed");
      foreach (cases[i]) run_case(cases[i]);
    end
`endif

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
