// Smoke testbench of the egress unit
`timescale 1ns/1ps
module tb_egress;
  import rphy_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // time base, one tick per 75 cycles
  logic [15:0] now_us = '0;
  int          tick = 0;
  always @(posedge clk) begin
    tick <= (tick == 74) ? 0 : tick + 1;
    if (tick == 74) now_us <= now_us + 16'd1;
  end

  logic [1:0]        chan_down = '0;
  logic [1:0]        fill_wanted = '0;
  logic [1:0][7:0]   cmd_limit = '{default: 8'd210};
  logic [1:0][15:0]  profile_active = '1;
  logic              sram_flush = 1'b0;
  logic        rel_valid = 1'b0;
  logic        rel_ch = 1'b0;
  release_t    rel = '0;
  logic [1:0]  rel_ready;
  logic [5:0]  flowmap_pw;
  logic [2:0]  flowmap_flow;
  logic [3:0]  flowmap_profile;
  logic        flowmap_enable;
  logic        rd_valid, rd_ready, rdata_valid, rdata_ready;
  logic [18:0] rd_addr;
  logic [3:0]  rd_tag, rdata_tag;
  logic [63:0] rdata;
  logic [1:0][15:0][16:0] q_bytes;
  logic [1:0][15:0][15:0] q_time;
  logic [1:0][15:0]       q_frame_start;
  logic [1:0]        cmd_valid = '0, cmd_ready;
  logic [1:0][3:0]   cmd_prof = '0;
  logic [1:0][10:0]  cmd_bytes = '0;
  logic [1:0]        qd_valid, qd_ready, qd_last;
  logic [1:0][63:0]  qd_data;
  logic [1:0][3:0]   qd_cnt;
  logic [1:0][7:0]   qd_fs, qd_fe;
  logic [1:0][15:0]  qd_arrival;
  logic [1:0][1:0][21:0] qd_tag;
  logic [1:0][8:0]   pool_used;
  logic [1:0]        pool_high;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_wr = 1'b0, bus_rd = 1'b0;
  logic [31:0] bus_rdata;
  logic        bus_ack;

  egress dut (.*);

  // ---------------------------------------------------------------------------------------------
  // SRAM read model: in order, fixed latency, random stalls
  // ---------------------------------------------------------------------------------------------
  localparam int LATENCY = 12;
  logic [63:0] sram [1 << 19];
  logic [63:0] ret_data [$];
  logic [3:0]  ret_tag  [$];
  longint      ret_time [$];
  longint      cycle = 0;
  int unsigned lfsr = 32'h1234_5678;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr  <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  // While the SRAM side is in reset the port accepts nothing and returns nothing, and the reads in
  // flight are dropped at the flush pulse.
  logic sram_hold = 1'b0;
  int   reads_taken [2] = '{0, 0};

  assign rd_ready    = lfsr[3:0] != 4'd0 && !sram_hold;
  assign rdata_valid = ret_data.size() != 0 && ret_time[0] <= cycle && !sram_hold;
  assign rdata       = rdata_valid ? ret_data[0] : 64'hx;
  assign rdata_tag   = rdata_valid ? ret_tag[0] : 4'hx;

  // With +stale_read the model keeps the oldest read in flight across the next flush, which the
  // SRAM port never does, so the hazard check must fire.
  bit stale_read = 1'b0;
  initial stale_read = $test$plusargs("stale_read");

  // Every word delivered after a flush must belong to a request taken after it. The read DMA would
  // take an older word as the next word of a run and stall both channels.
  int requests_since_flush = 0;
  int stale_words = 0;

  always @(posedge clk) begin
    if (rdata_valid && rdata_ready) begin
      if (requests_since_flush == 0) begin
        stale_words++;
        $display("ERROR %0t: read data with no request outstanding since the last flush", $time);
      end else begin
        requests_since_flush--;
      end
      void'(ret_data.pop_front());
      void'(ret_tag.pop_front());
      void'(ret_time.pop_front());
    end
    if (sram_flush) begin
      while (ret_data.size() > (stale_read ? 1 : 0)) begin
        void'(ret_data.pop_back());
        void'(ret_tag.pop_back());
        void'(ret_time.pop_back());
      end
      stale_read = 1'b0;
      requests_since_flush = 0;
    end
    if (rd_valid && rd_ready) begin
      requests_since_flush++;
      reads_taken[rd_tag[0]]++;
      ret_data.push_back(sram[rd_addr]);
      ret_tag.push_back(rd_tag);
      ret_time.push_back(cycle + LATENCY);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Flow map: profile (pw + 3 flow) mod 16, flows of pseudowire 63 disabled
  // ---------------------------------------------------------------------------------------------
  always @(posedge clk) begin
    flowmap_profile <= 4'((flowmap_pw + 3 * flowmap_flow) % 16);
    flowmap_enable  <= flowmap_pw != 6'd63;
  end

  function automatic int profile_of(int pw, int flow);
    return (pw + 3 * flow) % 16;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Frames, packets and expectations
  // ---------------------------------------------------------------------------------------------
  function automatic byte frame_byte(int id, int i);
    return byte'((id * 53 + i * 7 + (i >> 3) + 1) & 8'hFF);
  endfunction

  int  exp_len   [2][16][$];
  int  exp_id    [2][16][$];
  int  got_len   [2][16][$];
  byte got_bytes [2][16][$];
  int  got_open  [2][16];

  // segments of the packet being built
  int  seg_id [$], seg_off [$], seg_len [$];
  bit  seg_b  [$], seg_e   [$];
  logic [18:0] ring_ptr [4] = '{19'h00010, 19'h20000 + 19'h1FFF8, 19'h40000, 19'h60000};
  bit  corrupt = 1'b0;
  bit  corrupt_next = 1'b0;
  int  arrival_back = 0;
  bit  port_busy = 1'b0;

  task automatic seg(int id, int off, int len, bit b, bit e);
    seg_id.push_back(id);
    seg_off.push_back(off);
    seg_len.push_back(len);
    seg_b.push_back(b);
    seg_e.push_back(e);
  endtask

  task automatic expect_frame(int ch, int pw, int flow, int id, int len);
    exp_len[ch][profile_of(pw, flow)].push_back(len);
    exp_id[ch][profile_of(pw, flow)].push_back(id);
  endtask

  // Write the packet into its link's ring and make its release.
  task automatic make_release(int pw, int flow, bit gap, output release_t r);
    byte         pay [$];
    int          n, off, link;
    logic [18:0] addr;
    r = '0;
    n = seg_id.size();
    for (int k = 0; k < n; k++) begin
      pay.push_back(byte'({seg_b[k], seg_e[k], 6'(seg_len[k] >> 8)}));
      pay.push_back(byte'(seg_len[k] & 8'hFF));
    end
    off = 2 * n;
    for (int k = 0; k < n; k++) begin
      if (k == n - 1) r.desc.last_off = 11'(off);
      for (int i = 0; i < seg_len[k]; i++) pay.push_back(frame_byte(seg_id[k], seg_off[k] + i));
      off += seg_len[k];
    end
    // the bad-input run flips one payload bit of the marked packet
    if (corrupt_next) begin
      pay[pay.size() - 3] ^= 8'h40;
      corrupt_next = 1'b0;
    end
    link = pw % 4;
    addr = ring_ptr[link];
    for (int w = 0; w < (pay.size() + 7) / 8; w++) begin
      logic [63:0] word;
      word = '0;
      for (int k = 0; k < 8; k++) if (8 * w + k < pay.size()) word[8*k +: 8] = pay[8*w + k];
      sram[{addr[18:17], 17'(addr[16:0] + 17'(w))}] = word;
    end
    ring_ptr[link] = {addr[18:17], 17'(addr[16:0] + 17'((pay.size() + 7) / 8))};

    r.pw              = 6'(pw);
    r.seq             = '0;
    r.gap             = gap;
    r.desc.addr       = addr;
    r.desc.len        = 11'(pay.size());
    r.desc.flow       = 3'(flow);
    r.desc.arrival    = now_us - 16'(arrival_back);
    r.start           = r.desc.arrival;
    r.desc.first_cont = !seg_b[0];
    r.desc.last_open  = !seg_e[n - 1];
    seg_id.delete();
    seg_off.delete();
    seg_len.delete();
    seg_b.delete();
    seg_e.delete();
  endtask

  task automatic send(int ch, int pw, int flow, bit gap);
    release_t r;
    make_release(pw, flow, gap, r);
    // like the reorder engine, present a release only when its channel has room
    @(negedge clk);
    while (port_busy || !rel_ready[ch]) @(negedge clk);
    port_busy = 1'b1;
    rel_valid = 1'b1;
    rel_ch    = 1'(ch);
    rel       = r;
    @(negedge clk);
    rel_valid = 1'b0;
    port_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------------------------
  task automatic reg_write(logic [15:0] a, logic [31:0] d);
    @(negedge clk);
    bus_addr  = a;
    bus_wdata = d;
    bus_wr    = 1'b1;
    @(negedge clk);
    bus_wr = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic reg_read(logic [15:0] a, output logic [31:0] d);
    @(negedge clk);
    bus_addr = a;
    bus_rd   = 1'b1;
    @(negedge clk);
    bus_rd = 1'b0;
    while (!bus_ack) @(negedge clk);
    d = bus_rdata;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Builder model: drain every profile, split the byte stream at the frame marks
  // ---------------------------------------------------------------------------------------------
  logic [1:0] hold = '0;
  logic [1:0] whole_queue = '0;   // ask for every byte queued, like a builder filling to the queue's end
  logic [1:0] qd_open = '0;

  // While held, a builder sends only the commands that a scenario asks for.
  int ask_count [2] = '{0, 0};
  int ask_prof  [2] = '{0, 0};
  int ask_bytes [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : g_builder
    int prof = 0;
    int asked = 0;
    bit busy = 1'b0;
    assign qd_ready[c] = lfsr[c + 5] | lfsr[c + 9] | qd_open[c];

    always @(posedge clk) begin
      if (cmd_valid[c] && cmd_ready[c]) begin
        cmd_valid[c] <= 1'b0;
        busy <= 1'b1;
      end else if (!busy && !cmd_valid[c] && !rst && hold[c] && asked != ask_count[c]) begin
        cmd_valid[c] <= 1'b1;
        cmd_prof[c]  <= 4'(ask_prof[c]);
        cmd_bytes[c] <= 11'(ask_bytes[c]);
        asked <= asked + 1;
      end else if (!busy && !cmd_valid[c] && !rst && !hold[c]) begin
        if (q_bytes[c][prof] != 0) begin
          cmd_valid[c] <= 1'b1;
          cmd_prof[c]  <= 4'(prof);
          // odd sizes on purpose, so commands end inside frames and words
          if (whole_queue[c])
            cmd_bytes[c] <= (q_bytes[c][prof] > 17'd2000) ? 11'd2000 : 11'(q_bytes[c][prof]);
          else
            cmd_bytes[c] <= (q_bytes[c][prof] > 17'd37) ? 11'd37 + 11'(lfsr[4:0]) : 11'(q_bytes[c][prof]);
        end else begin
          prof <= (prof + 1) % 16;
        end
      end
      if (qd_valid[c] && qd_ready[c]) begin
        for (int k = 0; k < 8; k++) begin
          if (k < qd_cnt[c]) begin
            if (qd_fs[c][k]) begin
              if (got_open[c][cmd_prof[c]] != 0) $display("ERROR ch%0d prof %0d: frame start inside a frame", c, cmd_prof[c]);
              got_open[c][cmd_prof[c]] = 1;
              got_len[c][cmd_prof[c]].push_back(0);
            end
            got_bytes[c][cmd_prof[c]].push_back(byte'(qd_data[c][8*k +: 8]));
            got_len[c][cmd_prof[c]][got_len[c][cmd_prof[c]].size() - 1]++;
            if (qd_fe[c][k]) got_open[c][cmd_prof[c]] = 0;
          end
        end
        if (qd_last[c]) busy <= 1'b0;
      end
    end
  end

  // Channel 0's command as seen at the ports. Cycles are counted in clock edges, from the edge that
  // samples cmd_valid and cmd_ready high to the edge that samples the qd_last beat with qd_ready.
  longint cmd_accepted = 0, cmd_ended = 0, flag_rose = -1;
  int     cmd_queued = 0, cmd_asked = 0, cmd_delivered = 0, cmd_starts = 0, cmd_ends = 0;
  int     cmd_partial = 0, cmd_last_cnt = 0, cmd_starts_after_rise = 0;
  bit     cmd_first_fs = 1'b0, cmd_last_fe = 1'b0, cmd_flag_at_accept = 1'b0, cmd_flag_seen = 1'b0;
  int     commands_taken = 0, commands_done = 0;
  bit     flag_q = 1'b0;

  always @(posedge clk) begin
    if (fill_wanted[0] && !flag_q) flag_rose = cycle;
    flag_q = fill_wanted[0];

    if (cmd_valid[0] && cmd_ready[0]) begin
      cmd_accepted = cycle;
      cmd_queued   = int'(q_bytes[0][cmd_prof[0]]);
      cmd_asked    = int'(cmd_bytes[0]);
      cmd_delivered = 0;
      cmd_starts    = 0;
      cmd_ends      = 0;
      cmd_partial   = 0;
      cmd_starts_after_rise = 0;
      cmd_first_fs  = 1'b0;
      cmd_last_fe   = 1'b0;
      cmd_flag_at_accept = fill_wanted[0];
      cmd_flag_seen = 1'b0;
      commands_taken++;
    end
    if (fill_wanted[0]) cmd_flag_seen = 1'b1;

    if (qd_valid[0] && qd_ready[0]) begin
      if (!qd_last[0] && qd_cnt[0] != 4'd8) cmd_partial++;
      for (int k = 0; k < 8; k++) begin
        if (k < qd_cnt[0]) begin
          if (cmd_delivered == 0) cmd_first_fs = qd_fs[0][k];
          if (qd_fs[0][k]) begin
            cmd_starts++;
            if (flag_rose > cmd_accepted && cycle > flag_rose) cmd_starts_after_rise++;
          end
          if (qd_fe[0][k]) cmd_ends++;
          cmd_last_fe = qd_fe[0][k];
          cmd_delivered++;
        end
      end
      if (qd_last[0]) begin
        cmd_last_cnt = int'(qd_cnt[0]);
        cmd_ended    = cycle;
        commands_done++;
      end
    end
  end

  // debug trace
  always @(posedge clk) if ($test$plusargs("trace")) begin
    for (int c = 0; c < 2; c++) if (dut.pb_valid[c] && dut.pb_ready[c])
      $display("%0t pb%0d first=%0d lo=%0d cnt=%0d last=%0d data=%016x", $time, c, dut.pb_first[c], dut.pb_lo[c], dut.pb_cnt[c], dut.pb_last[c], dut.pb_data[c]);
    if (rd_valid && rd_ready) $display("%0t rd addr=%05x tag=%0d", $time, rd_addr, rd_tag);
    if (dut.g_pb[0].pb.commit) $display("%0t commit0 prof=%0d len=%0d slot=%p", $time, dut.g_pb[0].pb.w_fprof, dut.g_pb[0].pb.w_len, dut.g_pb[0].pb.w_slot);
    if (dut.g_pb[1].pb.commit) $display("%0t commit1 prof=%0d len=%0d slot=%p", $time, dut.g_pb[1].pb.w_fprof, dut.g_pb[1].pb.w_len, dut.g_pb[1].pb.w_slot);
    for (int c = 0; c < 2; c++) if (dut.res_take[c]) $display("%0t take%0d prof=%0d", $time, c, dut.res_prof[c]);
    if (dut.dma.estate == 3 && !dut.dma.e_scan) $display("%0t engine ch=%0d job=%0d info=%p", $time, dut.dma.e_ch, dut.dma.d_job, dut.dma.d_info);
  end

  // ---------------------------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------------------------
  int passed = 0, failed = 0;
  int hazards = 0;

  // A pool read must never meet the delayed write of the same word.
  always @(posedge clk) begin
    if (dut.g_pb[0].pb.pool_re && dut.g_pb[0].pb.pool_we_q &&
        dut.g_pb[0].pb.pool_raddr == dut.g_pb[0].pb.pool_waddr_q) hazards++;
    if (dut.g_pb[1].pb.pool_re && dut.g_pb[1].pb.pool_we_q &&
        dut.g_pb[1].pb.pool_raddr == dut.g_pb[1].pb.pool_waddr_q) hazards++;
  end

  task automatic check(string name, int only = -1);
    int bad;
    bad = 0;
    for (int c = 0; c < 2; c++) begin
      if (only >= 0 && c != only) continue;
      for (int p = 0; p < 16; p++) begin
        int at;
        at = 0;
        if (got_len[c][p].size() != exp_len[c][p].size()) begin
          $display("  ch%0d prof %0d: %0d frames, expected %0d", c, p, got_len[c][p].size(),
                   exp_len[c][p].size());
          if ($test$plusargs("dump"))
            for (int f = 0; f < got_len[c][p].size(); f++)
              $display("    got %0d bytes, first %02x; expected id %0d", got_len[c][p][f], got_bytes[c][p][at + f * 0], exp_id[c][p][f]);
          bad++;
        end else begin
          for (int f = 0; f < exp_len[c][p].size(); f++) begin
            if (got_len[c][p][f] != exp_len[c][p][f]) begin
              $display("  ch%0d prof %0d frame %0d: %0d bytes, expected %0d", c, p, f, got_len[c][p][f],
                       exp_len[c][p][f]);
              bad++;
            end else begin
              for (int i = 0; i < exp_len[c][p][f]; i++) begin
                if (got_bytes[c][p][at + i] != frame_byte(exp_id[c][p][f], i)) begin
                  $display("  ch%0d prof %0d frame %0d byte %0d: %02x, expected %02x", c, p, f, i,
                           got_bytes[c][p][at + i], frame_byte(exp_id[c][p][f], i));
                  bad++;
                  break;
                end
              end
            end
            at += got_len[c][p][f];
          end
        end
        exp_len[c][p].delete();
        exp_id[c][p].delete();
        got_len[c][p].delete();
        got_bytes[c][p].delete();
      end
    end
    if (bad == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic counter_delta(logic [15:0] a, int base, int want, string name);
    logic [31:0] value;
    reg_read(a, value);
    if (value - 32'(base) == 32'(want)) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s moved by %0d, expected %0d", name, value - 32'(base), want);
    end
  endtask

  task automatic counter(logic [15:0] a, int want, string name);
    logic [31:0] value;
    reg_read(a, value);
    if (value == 32'(want)) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s reads %0d, expected %0d", name, value, want);
    end
  endtask

  // Frames of six streams cut into packets of 520 to 1,460 bytes, so no frame spans more than five.
  task automatic random_traffic(int packets);
    int st_ch [6] = '{0, 0, 0, 1, 1, 1};
    int st_pw [6] = '{16, 16, 17, 18, 18, 19};
    int st_fl [6] = '{0, 1, 0, 0, 2, 5};
    int cur_id [6], cur_len [6], cur_off [6];
    int next_id;
    next_id = 1000;
    for (int k = 0; k < 6; k++) cur_len[k] = 0;
    for (int n = 0; n < packets; n++) begin
      int st, room;
      st   = $urandom % 6;
      room = 520 + $urandom % 941;
      while (room >= 3 && seg_id.size() < 200) begin
        int take;
        if (cur_len[st] == 0) begin
          cur_id[st]  = next_id++;
          cur_len[st] = ($urandom % 3 == 0) ? 6 + $urandom % 40 : 6 + $urandom % 1995;
          cur_off[st] = 0;
        end
        take = cur_len[st] - cur_off[st];
        if (take > room - 2) take = room - 2;
        seg(cur_id[st], cur_off[st], take, cur_off[st] == 0, cur_off[st] + take == cur_len[st]);
        room -= 2 + take;
        cur_off[st] += take;
        if (cur_off[st] == cur_len[st]) begin
          expect_frame(st_ch[st], st_pw[st], st_fl[st], cur_id[st], cur_len[st]);
          cur_len[st] = 0;
        end else begin
          break;
        end
      end
      send(st_ch[st], st_pw[st], st_fl[st], 0);
    end
  endtask

  task automatic settle();
    repeat (3000) @(posedge clk);
  endtask

  // rel_ready as the reorder engine sees it when it decides a release
  logic [1:0] ready_d1 = '0, ready_d2 = '0, ready_late = '0;
  always @(posedge clk) begin
    ready_d1   <= rel_ready;
    ready_d2   <= ready_d1;
    ready_late <= ready_d2;
  end

  task automatic sram_reset();
    sram_hold = 1'b1;
    repeat (3) @(negedge clk);
    sram_flush = 1'b1;
    @(negedge clk);
    sram_flush = 1'b0;
    repeat (20) @(negedge clk);
    sram_hold = 1'b0;
  endtask

  // Read-in limit: frames of profile 4 on channel 0, read with commands of min(1,777, queued) bytes
  localparam int READIN_PW    = 52;
  localparam int READIN_PROF  = 4;
  // The specification's bound at the ports: the larger of the limit plus 20 cycles and 238
  int READIN_BOUND = 238;

  int readin_lens [$];
  int readin_next_id = 10000;
  int rd_commands = 0, rd_flagged = 0, rd_cut = 0, rd_longest = 0, rd_span = 0, rd_bound_bad = 0, rd_shape_bad = 0;
  bit rd_prev_fe = 1'b1;

  // Queue readin_lens in packets of up to 1,460 bytes, carrying frames over into the next packet.
  task automatic queue_frames();
    int room, k, off;
    room = 1460;
    k    = 0;
    off  = 0;
    while (k < readin_lens.size()) begin
      int take;
      take = readin_lens[k] - off;
      if (take > room - 2) take = room - 2;
      seg(readin_next_id + k, off, take, off == 0, off + take == readin_lens[k]);
      room -= 2 + take;
      off  += take;
      if (off == readin_lens[k]) begin
        expect_frame(0, READIN_PW, 0, readin_next_id + k, readin_lens[k]);
        k++;
        off = 0;
      end
      if (room < 3 || off != 0 || k == readin_lens.size()) begin
        send(0, READIN_PW, 0, 0);
        room = 1460;
      end
    end
    readin_next_id += readin_lens.size();
    readin_lens.delete();
  endtask

  task automatic readin_fault(string what);
    $display("  command %0d (%0d of %0d queued, %0d asked): %s", rd_commands, cmd_delivered, cmd_queued,
             cmd_asked, what);
  endtask

  // One command of min(bytes, queued) bytes, checked when its last beat has left. The flag rises so
  // that the edge rise_cycles after the accept samples it, or once rise_bytes have been delivered. A
  // read-in of frames that all fit in a few words must not be cut before min_cut cycles, since every
  // frame that fits before the limit is taken.
  task automatic readin_step(int min_cut, int rise_cycles = -1, int rise_bytes = -1, int bytes = 1777);
    int     done, taken, want, bad;
    longint from, took;
    done  = commands_done;
    taken = commands_taken;
    ask_prof[0]  = READIN_PROF;
    ask_bytes[0] = (q_bytes[0][READIN_PROF] > 17'(bytes)) ? bytes : int'(q_bytes[0][READIN_PROF]);
    ask_count[0]++;
    if (rise_cycles >= 0 || rise_bytes >= 0) begin
      wait (commands_taken != taken);
      if (rise_cycles >= 0) repeat (rise_cycles - 1) @(posedge clk);
      else wait (cmd_delivered >= rise_bytes || commands_done != done);
      @(negedge clk);
      fill_wanted[0] = 1'b1;
    end
    wait (commands_done != done);
    repeat (8) @(posedge clk);
    rd_commands++;

    want = (cmd_queued < cmd_asked) ? cmd_queued : cmd_asked;
    from = (cmd_flag_at_accept || flag_rose < cmd_accepted) ? cmd_accepted : flag_rose;
    took = cmd_ended - from;
    bad  = 0;
    if (int'(cmd_ended - cmd_accepted) > rd_span) rd_span = int'(cmd_ended - cmd_accepted);
    if (cmd_flag_seen) begin
      rd_flagged++;
      if (int'(took) > rd_longest) rd_longest = int'(took);
      if (took > READIN_BOUND) begin
        readin_fault($sformatf("read-in took %0d cycles from cycle %0d", took, from - cmd_accepted));
        rd_bound_bad++;
      end
    end
    if (cmd_delivered > want || (cmd_delivered == 0 && want != 0)) begin
      readin_fault("wrong byte count");
      bad++;
    end
    if (cmd_delivered < want) begin
      rd_cut++;
      if (!cmd_flag_seen) begin
        readin_fault("cut while fill_wanted was low");
        bad++;
      end
      if (!cmd_last_fe) begin
        readin_fault("cut inside a frame");
        bad++;
      end
      if (cmd_ends - cmd_starts != (cmd_first_fs ? 0 : 1)) begin
        readin_fault($sformatf("cut with %0d frame starts and %0d ends", cmd_starts, cmd_ends));
        bad++;
      end
      if (cmd_flag_at_accept && cmd_ended - cmd_accepted < min_cut) begin
        readin_fault($sformatf("cut after %0d cycles", cmd_ended - cmd_accepted));
        bad++;
      end
    end
    if (cmd_partial != 0) begin
      readin_fault($sformatf("%0d beats before the last carry fewer than 8 bytes", cmd_partial));
      bad++;
    end
    if (cmd_delivered != 0 && cmd_first_fs != rd_prev_fe) begin
      readin_fault($sformatf("first byte has start mark %0d after a command ending with end mark %0d",
                             cmd_first_fs, rd_prev_fe));
      bad++;
    end
    if (int'(q_bytes[0][READIN_PROF]) != cmd_queued - cmd_delivered) begin
      readin_fault($sformatf("q_bytes reads %0d after the command", q_bytes[0][READIN_PROF]));
      bad++;
    end
    if ($test$plusargs("readin"))
      $display("  command %0d: %0d of %0d bytes, %0d cycles (%0d from accept), %0d starts after rise, last beat %0d",
               rd_commands, cmd_delivered, want, took, cmd_ended - cmd_accepted, cmd_starts_after_rise, cmd_last_cnt);
    if (cmd_delivered != 0) rd_prev_fe = cmd_last_fe;
    rd_shape_bad += bad;
  endtask

  task automatic readin_drain(int min_cut);
    while (q_bytes[0][READIN_PROF] != 0) readin_step(min_cut);
  endtask

  task automatic readin_report(string name);
    if (rd_flagged != 0 && rd_bound_bad == 0) begin
      passed++;
      $display("PASS %s: read-in within %0d cycles (%0d commands, %0d cut, longest %0d)", name, READIN_BOUND,
               rd_commands, rd_cut, rd_longest);
    end else if (rd_bound_bad != 0) begin
      failed++;
      $display("FAIL %s: %0d read-ins over %0d cycles (%0d commands, %0d cut, longest %0d)", name, rd_bound_bad,
               READIN_BOUND, rd_commands, rd_cut, rd_longest);
    end
    if (rd_shape_bad == 0) begin
      passed++;
      $display("PASS %s: commands end on frames and q_bytes keeps the rest", name);
    end else begin
      failed++;
      $display("FAIL %s: %0d faults in command ends or q_bytes", name, rd_shape_bad);
    end
    check(name, 0);
    rd_commands  = 0;
    rd_flagged   = 0;
    rd_cut       = 0;
    rd_longest   = 0;
    rd_span      = 0;
    rd_bound_bad = 0;
    rd_shape_bad = 0;
    rd_prev_fe   = 1'b1;
  endtask

  // channel 0's sender for the blocking case runs on its own
  bit block_start = 1'b0, block_done = 1'b0;

  initial begin
    wait (block_start);
    for (int n = 0; n < 30; n++) begin
      seg(2000 + n, 0, 1400, 1, 1);
      expect_frame(0, 24, 0, 2000 + n, 1400);
      send(0, 24, 0, 0);
    end
    block_done = 1'b1;
  end

  initial begin
    logic [31:0] value;
    corrupt = $test$plusargs("bad");
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (300) @(posedge clk);
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 16; p++) reg_write(16'h1000 + 16'(c) * 16'h0400 + 16'(p), {7'd0, 9'd64, 16'd1});

    // whole frames on both channels
    seg(1, 0, 64, 1, 1); seg(2, 0, 100, 1, 1); seg(3, 0, 7, 1, 1);
    expect_frame(0, 1, 0, 1, 64); expect_frame(0, 1, 0, 2, 100); expect_frame(0, 1, 0, 3, 7);
    send(0, 1, 0, 0);
    seg(4, 0, 1400, 1, 1); seg(5, 0, 30, 1, 1);
    expect_frame(1, 2, 1, 4, 1400); expect_frame(1, 2, 1, 5, 30);
    send(1, 2, 1, 0);
    settle();
    check("whole frames");

    // a frame split over two packets, both wrapping around the end of link 1's ring
    seg(10, 0, 50, 1, 1); seg(11, 0, 30, 1, 0);
    send(0, 5, 2, 0);
    seg(11, 30, 41, 0, 1); seg(12, 0, 20, 1, 1);
    expect_frame(0, 5, 2, 10, 50); expect_frame(0, 5, 2, 11, 71); expect_frame(0, 5, 2, 12, 20);
    send(0, 5, 2, 0);
    settle();
    check("split over two packets");

    // a frame split over three packets: a lone head, a lone middle, then the tail
    seg(20, 0, 100, 1, 0);
    send(1, 6, 0, 0);
    seg(20, 100, 203, 0, 0);
    send(1, 6, 0, 0);
    seg(20, 303, 50, 0, 1); seg(21, 0, 10, 1, 1);
    expect_frame(1, 6, 0, 20, 353); expect_frame(1, 6, 0, 21, 10);
    send(1, 6, 0, 0);
    settle();
    check("split over three packets");

    // Two flows on one pseudowire. Packet 11 (flow 1) is lost, packet 12 (flow 0) carries the gap,
    // packet 13 (flow 1) starts with the rest of a frame that must not be joined to the held head.
    seg(30, 0, 40, 1, 1); seg(31, 0, 25, 1, 0);
    send(0, 9, 1, 0);
    seg(32, 0, 60, 1, 1);
    send(0, 9, 0, 1);
    seg(33, 20, 44, 0, 1); seg(34, 0, 12, 1, 1);
    expect_frame(0, 9, 1, 30, 40); expect_frame(0, 9, 0, 32, 60); expect_frame(0, 9, 1, 34, 12);
    send(0, 9, 1, 0);
    settle();
    check("gap with two flows");

    // two flows of one pseudowire alternate, each with frames split across its packets
    seg(80, 0, 20, 1, 1); seg(81, 0, 300, 1, 0);
    send(1, 30, 0, 0);
    seg(82, 0, 500, 1, 0);
    send(1, 30, 1, 0);
    seg(81, 300, 200, 0, 1); seg(83, 0, 90, 1, 0);
    send(1, 30, 0, 0);
    seg(82, 500, 1, 0, 1);
    send(1, 30, 1, 0);
    seg(83, 90, 910, 0, 1);
    send(1, 30, 0, 0);
    expect_frame(1, 30, 0, 80, 20); expect_frame(1, 30, 0, 81, 500); expect_frame(1, 30, 0, 83, 1000);
    expect_frame(1, 30, 1, 82, 501);
    settle();
    check("alternating flows with split frames");

    // a joined frame above 2,000 bytes is dropped after its held bytes were written, and a segment
    // without an end bit drops its frame
    seg(85, 0, 1500, 1, 0);
    send(0, 31, 0, 0);
    seg(85, 1500, 600, 0, 1); seg(86, 0, 20, 1, 1);
    send(0, 31, 0, 0);
    seg(87, 0, 30, 1, 0); seg(88, 0, 24, 1, 1);
    send(0, 31, 0, 0);
    expect_frame(0, 31, 0, 86, 20); expect_frame(0, 31, 0, 88, 24);
    settle();
    check("frames dropped inside the pool");

    // continuation without a held head: the first segment is dropped
    seg(40, 10, 90, 0, 1); seg(41, 0, 33, 1, 1);
    expect_frame(1, 12, 3, 41, 33);
    send(1, 12, 3, 0);
    settle();
    check("drop first");

    // a disabled flow sends nothing
    seg(50, 0, 80, 1, 1);
    send(0, 63, 0, 0);
    seg(51, 0, 80, 1, 1);
    expect_frame(0, 1, 0, 51, 80);
    corrupt_next = corrupt;
    send(0, 1, 0, 0);
    settle();
    check("disabled flow");

    // a held head that outlives the age-out is discarded by the scan
    reg_write(16'h0D00, 32'd50);
    seg(60, 0, 100, 1, 0);
    send(0, 20, 0, 0);
    repeat (12000) @(posedge clk);
    seg(60, 100, 50, 0, 1); seg(61, 0, 20, 1, 1);
    expect_frame(0, 20, 0, 61, 20);
    send(0, 20, 0, 0);
    settle();
    check("record age-out");

    // a released packet that is too old is discarded, and the next release of its pseudowire is a gap
    seg(70, 0, 100, 1, 0);
    send(1, 21, 0, 0);
    arrival_back = 60;
    seg(71, 0, 40, 1, 1);
    send(1, 21, 0, 0);
    arrival_back = 0;
    seg(70, 100, 30, 0, 1); seg(72, 0, 25, 1, 1);
    expect_frame(1, 21, 0, 72, 25);
    send(1, 21, 0, 0);
    settle();
    check("queue age-out");
    reg_write(16'h0D00, 32'd4000);

    random_traffic(600);
    repeat (20000) @(posedge clk);
    check("random traffic");

    // Channel 0's builder stops, so its pool fills and its queue head waits for a reservation.
    // Channel 1 must go on meanwhile.
    hold[0]     = 1'b1;
    block_start = 1'b1;
    repeat (2000) @(posedge clk);
    for (int n = 0; n < 30; n++) begin
      seg(3000 + n, 0, 700, 1, 1); seg(3100 + n, 0, 690, 1, 1);
      expect_frame(1, 25, 0, 3000 + n, 700); expect_frame(1, 25, 0, 3100 + n, 690);
      send(1, 25, 0, 0);
    end
    repeat (20000) @(posedge clk);
    check("channel 1 runs while channel 0 waits", 1);
    hold[0] = 1'b0;
    wait (block_done);
    repeat (20000) @(posedge clk);
    check("channel 0 resumes", 0);

    // Releases come every cycle while rel_ready, as it was three cycles before, is high.
    begin
      release_t burst [$];
      release_t r;
      int       base;
      reg_read(16'h0D01, value);
      base = int'(value);
      for (int n = 0; n < 40; n++) begin
        seg(4000 + n, 0, 20 + n, 1, 1);
        expect_frame(1, 32 + n % 8, 0, 4000 + n, 20 + n);
        make_release(32 + n % 8, 0, 0, r);
        burst.push_back(r);
      end
      @(negedge clk);
      while (burst.size() != 0) begin
        rel_valid = ready_late[1];
        rel_ch    = 1'b1;
        if (ready_late[1]) rel = burst.pop_front();
        @(negedge clk);
      end
      rel_valid = 1'b0;
      settle();
      check("releases on a late rel_ready", 1);
      counter_delta(16'h0D01, base, 40, "every release of the burst taken");
    end

    // A profile that the builder does not serve discards its frames.
    begin
      int base;
      reg_read(16'h1041, value);
      base = int'(value);
      profile_active[0][5] = 1'b0;
      seg(4100, 0, 50, 1, 1); seg(4101, 0, 60, 1, 1);
      send(0, 5, 0, 0);
      seg(4102, 0, 70, 1, 1);
      expect_frame(0, 6, 0, 4102, 70);
      send(0, 6, 0, 0);
      settle();
      profile_active[0][5] = 1'b1;
      check("inactive profile", 0);
      counter_delta(16'h1041, base, 2, "frames of an inactive profile counted");
    end

    // Channel 1 goes down with frames queued and a head held: the queues are drained, releases
    // are discarded, and the pseudowire that lost a packet drops its held head.
    begin
      int flushed, down, first;
      hold[1] = 1'b1;
      repeat (200) @(posedge clk);
      seg(4200, 0, 300, 1, 1); seg(4201, 0, 40, 1, 0);
      send(1, 41, 0, 0);
      seg(4202, 0, 500, 1, 1);
      send(1, 42, 0, 0);
      settle();
      reg_read(16'h1448, value);
      flushed = int'(value);
      reg_read(16'h0D0B, value);
      down = int'(value);
      reg_read(16'h0D05, value);
      first = int'(value);
      chan_down[1] = 1'b1;
      repeat (500) @(posedge clk);
      seg(4203, 0, 80, 1, 1);
      send(1, 42, 0, 0);
      seg(4204, 0, 80, 1, 1);
      send(1, 41, 0, 0);
      seg(4206, 0, 80, 1, 1);
      send(1, 43, 0, 0);
      repeat (200) @(posedge clk);
      if (q_bytes[1] == '0) begin
        passed++;
        $display("PASS queues empty while the channel is down");
      end else begin
        failed++;
        $display("FAIL queues not drained while the channel is down");
      end
      chan_down[1] = 1'b0;
      hold[1]      = 1'b0;
      seg(4201, 40, 30, 0, 1); seg(4205, 0, 25, 1, 1);
      expect_frame(1, 41, 0, 4205, 25);
      send(1, 41, 0, 0);
      settle();
      check("channel down", 1);
      counter_delta(16'h1448, flushed, 2, "queued frames flushed");
      counter_delta(16'h0D0B, down, 3, "releases discarded while down");
      counter_delta(16'h0D05, first, 1, "held head dropped after the discard");
    end

    // The SRAM side is reset while a packet is being read: the packet is cut, nothing waits for the
    // lost words, and the next packet of its pseudowire finds no held head.
    begin
      int aborted, cut, malformed, started;
      reg_read(16'h0D0C, value);
      aborted = int'(value);
      reg_read(16'h1049, value);
      cut = int'(value);
      reg_read(16'h1044, value);
      malformed = int'(value);
      seg(4300, 0, 200, 1, 0);
      send(0, 44, 0, 0);
      settle();
      started = reads_taken[0];
      seg(4301, 0, 1400, 1, 1);
      send(0, 44, 1, 0);
      for (int k = 0; k < 2000 && reads_taken[0] < started + 40; k++) @(negedge clk);
      sram_reset();
      settle();
      seg(4300, 200, 50, 0, 1); seg(4302, 0, 33, 1, 1);
      expect_frame(0, 44, 0, 4302, 33);
      send(0, 44, 0, 0);
      seg(4303, 0, 900, 1, 1);
      expect_frame(0, 45, 0, 4303, 900);
      send(0, 45, 0, 0);
      settle();
      check("SRAM reset in mid-packet", 0);
      counter_delta(16'h0D0C, aborted, 1, "packet aborted by the read DMA");
      counter_delta(16'h1049, cut, 1, "packet cut in the profile buffer");
      counter_delta(16'h1044, malformed, 0, "cut packet not counted as malformed");
    end

    // Both channels are cut by one SRAM reset, as in the top-level reset_sram scenario. Their abort
    // beats must follow the charges of their words, or the credit wraps and both channels stop.
    begin
      int aborted, cut [2];
      int started [2];
      reg_read(16'h0D0C, value);
      aborted = int'(value);
      reg_read(16'h1049, value);
      cut[0] = int'(value);
      reg_read(16'h1449, value);
      cut[1] = int'(value);
      started = reads_taken;
      seg(4400, 0, 1400, 1, 1);
      send(0, 46, 0, 0);
      seg(4401, 0, 1400, 1, 1);
      send(1, 47, 0, 0);
      for (int k = 0; k < 2000 && (reads_taken[0] < started[0] + 40 || reads_taken[1] < started[1] + 40); k++)
        @(negedge clk);
      sram_reset();
      settle();
      for (int n = 0; n < 4; n++) begin
        seg(4410 + n, 0, 900, 1, 1);
        expect_frame(0, 46, 0, 4410 + n, 900);
        send(0, 46, 0, 0);
        seg(4420 + n, 0, 900, 1, 1);
        expect_frame(1, 47, 0, 4420 + n, 900);
        send(1, 47, 0, 0);
      end
      settle();
      check("SRAM reset cutting both channels");
      counter_delta(16'h0D0C, aborted, 2, "both packets aborted by the read DMA");
      counter_delta(16'h1049, cut[0], 1, "packet cut in profile buffer 0");
      counter_delta(16'h1449, cut[1], 1, "packet cut in profile buffer 1");
    end

    if (stale_words == 0) begin
      passed++;
      $display("PASS no read data from before an SRAM flush");
    end else begin
      failed++;
      $display("FAIL %0d read words delivered after a flush for requests taken before it", stale_words);
    end

    // A head discarded for age lets the next head, of another profile, start its reservation in the
    // next cycle, while res_prof still shows the discarded head's profile. The profile buffer stops the
    // simulation if the take comes before res_prof has settled. The four packets before it leave the
    // discarded head's profile in every queue slot, so res_ok is already high for that profile.
    begin
      release_t aged, fresh;
      for (int n = 0; n < 4; n++) begin
        seg(4500 + n, 0, 30, 1, 1);
        expect_frame(0, 50, 0, 4500 + n, 30);
        send(0, 50, 0, 0);
      end
      settle();
      arrival_back = 4100;
      seg(4504, 0, 30, 1, 1);
      make_release(50, 0, 0, aged);
      arrival_back = 0;
      seg(4505, 0, 40, 1, 1);
      expect_frame(0, 51, 0, 4505, 40);
      make_release(51, 0, 0, fresh);
      @(negedge clk);
      while (port_busy || !rel_ready[0]) @(negedge clk);
      rel_valid = 1'b1;
      rel_ch    = 1'b0;
      rel       = aged;
      @(negedge clk);
      rel       = fresh;
      @(negedge clk);
      rel_valid = 1'b0;
      settle();
      check("head behind a head discarded for age", 0);
    end

    // A quota of 15 pages could never admit a packet, and the profile's packet at the head of the
    // release queue would hold the whole channel until it aged out. It is raised to 40, so packets
    // of that profile and of another one alternating with them keep flowing.
    begin
      logic [31:0] quota_read;
      int          aged;
      reg_write(16'h1003, {7'd0, 9'd15, 16'd1});
      reg_read(16'h1003, quota_read);
      reg_read(16'h0D02, value);
      aged = int'(value);
      for (int n = 0; n < 6; n++) begin
        seg(4600 + 2 * n, 0, 1400, 1, 1);
        expect_frame(0, 3, 0, 4600 + 2 * n, 1400);
        send(0, 3, 0, 0);
        seg(4601 + 2 * n, 0, 1400, 1, 1);
        expect_frame(0, 5, 0, 4601 + 2 * n, 1400);
        send(0, 5, 0, 0);
      end
      repeat (10) settle();
      check("profile with a quota of 15 pages and another behind it", 0);
      if (quota_read[24:16] == 9'd40) begin
        passed++;
        $display("PASS quota of 15 pages read back as 40");
      end else begin
        failed++;
        $display("FAIL quota of 15 pages read back as %0d, expected 40", quota_read[24:16]);
      end
      counter_delta(16'h0D02, aged, 0, "no packet aged behind a low quota");
      reg_write(16'h1003, {7'd0, 9'd64, 16'd1});
    end

    // Channel 0's builder asks for every byte queued, so a command ends exactly on a frame, often in
    // the cycle in which the next frame commits, and the reader then reads that frame's header at once.
    // The frames are short, so the parser's set-up steps also wait for the writer. Each packet ends
    // with the head of a frame that the next one completes.
    begin
      whole_queue[0] = 1'b1;
      for (int k = 0; k < 40; k++) begin
        if (k != 0) begin
          seg(5000 + 100 * (k - 1) + 99, 20, 25, 0, 1);
          expect_frame(0, 1, 0, 5000 + 100 * (k - 1) + 99, 45);
        end
        for (int n = 0; n < 50; n++) begin
          int len;
          len = 6 + (n * 7 + k) % 11;
          seg(5000 + 100 * k + n, 0, len, 1, 1);
          expect_frame(0, 1, 0, 5000 + 100 * k + n, len);
        end
        if (k != 39) seg(5000 + 100 * k + 99, 0, 20, 1, 0);
        send(0, 1, 0, 0);
      end
      settle();
      whole_queue[0] = 1'b0;
      check("commands ending where the next frame commits", 0);
    end

    // Read-in limit. Channel 0's builder is held and sends one command at a time, and takes every
    // beat at once, so each read-in is timed from the profile buffer alone.
    begin
      hold[0]    = 1'b1;
      qd_open[0] = 1'b1;
      reg_write(16'h1000 + 16'(READIN_PROF), {7'd0, 9'd160, 16'd1});

      // many 6-byte frames with the flag held high
      fill_wanted[0] = 1'b1;
      for (int n = 0; n < 600; n++) readin_lens.push_back(6);
      queue_frames();
      settle();
      readin_drain(200);
      readin_report("read-in of 6-byte frames");

      // a command limit of 60 cycles, as a codeword of 148 information bytes gets
      cmd_limit[0] = 8'd60;
      READIN_BOUND = 80;
      for (int n = 0; n < 300; n++) readin_lens.push_back(6);
      queue_frames();
      settle();
      readin_drain(50);
      readin_report("read-in of 6-byte frames with a limit of 60 cycles");
      cmd_limit[0] = 8'd210;
      READIN_BOUND = 238;

      for (int n = 0; n < 400; n++) readin_lens.push_back(10);
      queue_frames();
      settle();
      readin_drain(200);
      readin_report("read-in of 10-byte frames");

      for (int n = 0; n < 200; n++)
        readin_lens.push_back((n % 50 == 7) ? 2000 : (n % 50 == 31) ? 1300 : (n % 50 == 40) ? 700 : 6 + n % 11);
      queue_frames();
      settle();
      readin_drain(0);
      readin_report("read-in of short frames mixed with long ones");

      // A long frame at the head is always taken, and the next command starts with the rest of it.
      readin_lens.push_back(2000);
      for (int n = 0; n < 40; n++) readin_lens.push_back(6);
      readin_lens.push_back(1500);
      for (int n = 0; n < 40; n++) readin_lens.push_back(6);
      readin_lens.push_back(1777);
      queue_frames();
      settle();
      readin_drain(0);
      readin_report("read-in of long first frames");

      // A command takes the first 5 bytes of a long frame, and the next one the next 1,777.
      readin_lens.push_back(2000);
      readin_lens.push_back(6);
      queue_frames();
      settle();
      readin_step(0, -1, -1, 5);
      readin_drain(0);
      readin_report("read-in of the rest of a long frame");

      // A 6-byte frame, then one that just fits or just misses the limit, in every page alignment
      // the lengths give
      for (int batch = 0; batch < 4; batch++) begin
        for (int n = 0; n < 11; n++) begin
          readin_lens.push_back(6);
          readin_lens.push_back(1550 + 3 * (11 * batch + n));
        end
        queue_frames();
        settle();
        readin_drain(0);
      end
      readin_report("read-in of frames at the limit");

      // The flag rises 60 cycles into a command of short frames. The limit still counts from the
      // command's start, so the command runs on to the frame that would pass it.
      fill_wanted[0] = 1'b0;
      for (int n = 0; n < 300; n++) readin_lens.push_back(6);
      queue_frames();
      settle();
      readin_step(0, 60);
      if (rd_cut == 1 && cmd_ended - cmd_accepted >= 200 && cmd_ended - cmd_accepted <= READIN_BOUND) begin
        passed++;
        $display("PASS flag rising early in a read-in: cut after %0d cycles", cmd_ended - cmd_accepted);
      end else begin
        failed++;
        $display("FAIL flag rising early in a read-in: %0d cut, ended after %0d cycles, expected 200 to %0d",
                 rd_cut, cmd_ended - cmd_accepted, READIN_BOUND);
      end
      fill_wanted[0] = 1'b0;
      readin_drain(0);
      readin_report("flag rising early in a read-in");

      // The flag rises past the limit, inside a long frame. That frame is finished and the command
      // ends before the next one.
      for (int n = 0; n < 40; n++) readin_lens.push_back(6);
      readin_lens.push_back(1200);
      for (int n = 0; n < 100; n++) readin_lens.push_back(6);
      queue_frames();
      settle();
      readin_step(0, -1, 240 + 800);
      if (cmd_delivered == 240 + 1200 && cmd_ended - flag_rose > 0) begin
        passed++;
        $display("PASS flag rising inside a long frame: ended at its end, %0d cycles after the rise",
                 cmd_ended - flag_rose);
      end else begin
        failed++;
        $display("FAIL flag rising inside a long frame: %0d bytes delivered, expected %0d", cmd_delivered,
                 240 + 1200);
      end
      fill_wanted[0] = 1'b0;
      readin_drain(0);
      readin_report("flag rising inside a long frame");

      // The flag rises past the limit among short frames. The reader registers the flag and runs
      // five cycles ahead of the port, so up to three frames that it took before it saw the flag may
      // still leave after the rise.
      for (int n = 0; n < 400; n++) readin_lens.push_back(6);
      queue_frames();
      settle();
      readin_step(0, 400);
      if (rd_cut == 1 && cmd_starts_after_rise <= 3) begin
        passed++;
        $display("PASS flag rising late in a read-in: %0d frames began after the rise, ended %0d cycles after it",
                 cmd_starts_after_rise, cmd_ended - flag_rose);
      end else begin
        failed++;
        $display("FAIL flag rising late in a read-in: %0d cut, %0d frames began after the rise", rd_cut,
                 cmd_starts_after_rise);
      end
      fill_wanted[0] = 1'b0;
      readin_drain(0);
      readin_report("flag rising late in a read-in");

      // With the flag low, no command is cut however long its read-in.
      for (int n = 0; n < 600; n++) readin_lens.push_back(6);
      queue_frames();
      settle();
      readin_drain(0);
      if (rd_cut == 0) begin
        passed++;
        $display("PASS no read-in cut while fill is not wanted (longest %0d cycles)", rd_span);
      end else begin
        failed++;
        $display("FAIL %0d read-ins cut while fill is not wanted", rd_cut);
      end
      readin_report("6-byte frames with the flag low");

      reg_write(16'h1000 + 16'(READIN_PROF), {7'd0, 9'd64, 16'd1});
      qd_open[0] = 1'b0;
      hold[0]    = 1'b0;
    end

    if ($test$plusargs("dump")) begin
      $display("q_bytes[0][8]=%0d frames=%0d held=%0d pool_res=%0d prof_res=%0d free=%0d pstate=%0d wstate=%0d rstate=%0d",
               q_bytes[0][8], dut.g_pb[0].pb.frames_in[8] - dut.g_pb[0].pb.frames_out[8], 9'(1 + dut.g_pb[0].pb.writer_held[8] - dut.g_pb[0].pb.freed[8]), dut.g_pb[0].pb.pool_res,
               10'(dut.g_pb[0].pb.writer_res[8] + dut.g_pb[0].pb.taken[8]), dut.g_pb[0].pb.free_count, dut.g_pb[0].pb.pstate, dut.g_pb[0].pb.wstate,
               dut.g_pb[0].pb.rstate);
      $display("dma cstate0=%0d qcount0=%0d jbusy=%b credit0=%0d", dut.dma.cstate[0], dut.dma.q_count[0], dut.dma.j_busy, dut.dma.credit[0]);
      for (int a = 'h40; a < 'h48; a++) begin
        logic [31:0] v;
        reg_read(16'h1000 + 16'(a), v);
        $display("pb0 reg %02x = %0d", a, v);
      end
      for (int a = 1; a < 11; a++) begin
        logic [31:0] v;
        reg_read(16'h0D00 + 16'(a), v);
        $display("dma reg %02x = %0d", a, v);
      end
    end
    counter(16'h1011, 240, "no page leaked, channel 0");
    counter(16'h1411, 240, "no page leaked, channel 1");
    counter(16'h0D06, 1, "disabled-flow counter");
    counter(16'h0D05, 6, "first-dropped counter");
    counter(16'h0D03, 1, "aged-record counter");
    counter(16'h0D02, 2, "aged-packet counter");
    counter(16'h0D04, 0, "overflow counter");
    counter(16'h1042, 1, "length counter, channel 0");
    counter(16'h1043, 1, "open-frame counter, channel 0");
    counter(16'h1046, 0, "pool overflow counter, channel 0");
    counter(16'h1446, 0, "pool overflow counter, channel 1");

    if (hazards == 0) begin
      passed++;
      $display("PASS no pool read meets a pending write");
    end else begin
      failed++;
      $display("FAIL %0d pool reads met a pending write", hazards);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
