// Smoke bench for the ingress unit: RGMII sources, an SRAM stub and a register host
`timescale 1ns/1ps
module ingress_tb;
  import rphy_pkg::*;

  typedef logic [7:0] byte_q[$];

  // clocks
  logic core_clk = 1'b0;
  logic gtx_clk = 1'b0;
  logic gtx_clk90;
  logic [3:0] phy_clk = '0;
  logic [3:0] phy_run = '1;
  realtime rx_half [4] = '{4.0, 3.9996, 4.0004, 4.0002};

  always #6.667 core_clk = !core_clk;
  always #4.0 gtx_clk = !gtx_clk;
  assign #2.0 gtx_clk90 = gtx_clk;

  for (genvar i = 0; i < 4; i++) begin : g_phy_clock
    always begin
      #(rx_half[i]);
      if (phy_run[i]) phy_clk[i] = !phy_clk[i];
    end
  end

  // the PHY delays RXC by 2 ns against its data (RGMII-ID)
  logic [3:0]  rgmii_rxc, rgmii_rx_ctl;
  logic [15:0] rgmii_rxd;
  assign #2.0 rgmii_rxc = phy_clk;

  // resets
  logic       reset_n = 1'b0;
  logic       core_reset_n, gtx_reset_n, sram_reset_n;
  logic [3:0] rx_reset_n, rx_clk, rx_stopped, link_up;
  logic [1:0] link_reset_n;
  logic       board_reset_n;
  logic [8:0] domain_in_reset;
  logic [8:0] soft_reset = '0;

  reset_ctrl resets (
    .reset_n         (reset_n),
    .pll_locked      (4'hF),
    .core_clk        (core_clk),
    .gtx_clk         (gtx_clk),
    .rx_clk          (rx_clk),
    .sram_clk        (core_clk),
    .link_sclk       ({core_clk, core_clk}),
    .soft_reset      (soft_reset),
    .rx_stopped      (rx_stopped),
    .core_reset_n    (core_reset_n),
    .gtx_reset_n     (gtx_reset_n),
    .rx_reset_n      (rx_reset_n),
    .sram_reset_n    (sram_reset_n),
    .link_reset_n    (link_reset_n),
    .board_reset_n   (board_reset_n),
    .domain_in_reset (domain_in_reset)
  );

  logic [15:0] now_us;
  timebase time_base (.clk(core_clk), .reset_n(board_reset_n), .now_us(now_us));

  // device
  logic [15:0]        bus_addr = '0;
  logic [31:0]        bus_wdata = '0;
  logic               bus_wr = 1'b0, bus_rd = 1'b0;
  logic [31:0]        bus_rdata;
  logic               bus_ack;
  logic               wr_valid, wr_ready;
  logic [SRAM_AW-1:0] wr_addr;
  logic [63:0]        wr_data;
  logic [15:0]        retired_a = '0, retired_b = '0;
  logic               sram_flush = 1'b0;
  logic               arr_valid, arr_ready;
  logic [5:0]         arr_pw;
  logic [15:0]        arr_seq;
  desc_t              arr_desc;
  logic [5:0]         flowmap_pw = '0;
  logic [2:0]         flowmap_flow = '0;
  logic [3:0]         flowmap_profile;
  logic               flowmap_enable;
  logic [3:0]         rgmii_txc, rgmii_tx_ctl;
  logic [15:0]        rgmii_txd;
  logic               mdc, phy_reset_n;
  wire                mdio;


  ingress #(.CORE_MHZ(75), .STABLE_US(2)) dut (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .gtx_clk         (gtx_clk),
    .gtx_clk90       (gtx_clk90),
    .gtx_reset_n     (gtx_reset_n),
    .rx_reset_n      (rx_reset_n),
    .rx_clk          (rx_clk),
    .rx_stopped      (rx_stopped),
    .link_up         (link_up),
    .now_us          (now_us),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_wr          (bus_wr),
    .bus_rd          (bus_rd),
    .bus_rdata       (bus_rdata),
    .bus_ack         (bus_ack),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .retired_count_a (retired_a),
    .retired_count_b (retired_b),
    .sram_flush      (sram_flush),
    .arr_valid       (arr_valid),
    .arr_ready       (arr_ready),
    .arr_pw          (arr_pw),
    .arr_seq         (arr_seq),
    .arr_desc        (arr_desc),
    .flowmap_pw      (flowmap_pw),
    .flowmap_flow    (flowmap_flow),
    .flowmap_profile (flowmap_profile),
    .flowmap_enable  (flowmap_enable),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .mdc             (mdc),
    .mdio            (mdio),
    .phy_reset_n     (phy_reset_n)
  );

  int errors = 0;

  // reference CRC, written bit-serially on the normal polynomial
  function automatic logic [31:0] reference_fcs(input byte_q data);
    logic [31:0] r;
    r = 32'hFFFF_FFFF;
    foreach (data[n])
      for (int b = 0; b < 8; b++) begin
        logic feedback;
        feedback = r[31] ^ data[n][b];
        r = {r[30:0], 1'b0};
        if (feedback) r = r ^ 32'h04C1_1DB7;
      end
    r = ~r;
    return {<<{r}};
  endfunction

  // frame builder
  typedef struct {
    bit         vlan;
    bit [47:0]  dest;
    bit [31:0]  session;
    bit [2:0]   flow;
    bit [15:0]  seq;
    bit         bad_fcs;
    bit         bad_checksum;
    bit [15:0]  udp_port;
    bit         bad_version;
    int         pad_tail;
  } frame_opts_t;

  function automatic frame_opts_t default_opts(input bit [47:0] mac, input bit [31:0] session);
    frame_opts_t o;
    o.vlan         = 0;
    o.dest         = mac;
    o.session      = session;
    o.flow         = 3'd1;
    o.seq          = 16'd0;
    o.bad_fcs      = 0;
    o.bad_checksum = 0;
    o.udp_port     = 16'd1701;
    o.bad_version  = 0;
    o.pad_tail     = 0;
    return o;
  endfunction

  // payload: a segment table of {B, E, length} entries and the segment bytes
  function automatic byte_q make_payload(input int lengths[$], input bit first_cont, input bit last_open,
                                         input int table_error);
    byte_q p;
    byte_q body;
    int n = lengths.size();
    for (int j = 0; j < n; j++) begin
      bit b = !(j == 0 && first_cont);
      bit e = !(j == n - 1 && last_open);
      int len = lengths[j];
      if (table_error == 1 && j == n - 1 && n > 1) b = 0;
      if (table_error == 2) len = len + 1;
      p.push_back({b, e, 6'(len >> 8)});
      p.push_back(8'(len));
      for (int k = 0; k < lengths[j]; k++) body.push_back(8'($urandom));
    end
    return {p, body};
  endfunction

  function automatic byte_q make_frame(input frame_opts_t o, input byte_q payload, input int segments);
    byte_q f, ip;
    int total = 40 + payload.size();
    logic [31:0] sum;
    logic [31:0] fcs;
    f = {o.dest[47:40], o.dest[39:32], o.dest[31:24], o.dest[23:16], o.dest[15:8], o.dest[7:0],
         8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h09};
    if (o.vlan) f = {f, 8'h81, 8'h00, 8'h00, 8'h64};
    f = {f, 8'h08, 8'h00};
    ip = {8'h45, 8'h00, 8'(total >> 8), 8'(total), 8'h12, 8'h34, 8'h40, 8'h00, 8'd64, 8'd17, 8'h00, 8'h00,
          8'd10, 8'd0, 8'd0, 8'd1, 8'd10, 8'd0, 8'd0, 8'd2};
    sum = 0;
    for (int k = 0; k < 20; k += 2) sum += {ip[k], ip[k + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = ~sum;
    if (o.bad_checksum) sum = sum ^ 32'h1;
    ip[10] = sum[15:8];
    ip[11] = sum[7:0];
    f = {f, ip};
    f = {f, 8'h06, 8'hA5, 8'(o.udp_port >> 8), 8'(o.udp_port), 8'((total - 20) >> 8), 8'(total - 20), 8'h00, 8'h00};
    f = {f, 8'h00, o.bad_version ? 8'h02 : 8'h03, 8'h00, 8'h00,
         o.session[31:24], o.session[23:16], o.session[15:8], o.session[7:0]};
    f = {f, 8'({5'b01000, o.flow}), 8'(segments), o.seq[15:8], o.seq[7:0]};
    f = {f, payload};
    while (f.size() < 60) f.push_back(8'h00);
    for (int k = 0; k < o.pad_tail; k++) f.push_back(8'hEE);
    fcs = reference_fcs(f);
    if (o.bad_fcs) fcs = fcs ^ 32'h0100;
    f = {f, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    return f;
  endfunction

  // RGMII sources, in-band status shows 1000 Mb/s full duplex between frames
  logic [3:0][3:0] rxd_drive;
  logic [3:0]      ctl_drive;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    assign rgmii_rxd[4*i +: 4] = rxd_drive[i];
    assign rgmii_rx_ctl[i]     = ctl_drive[i];
    initial begin
      rxd_drive[i] = 4'b1101;
      ctl_drive[i] = 1'b0;
    end
  end

  // wire bytes as they are, RX_CTL dropped in the second half of byte error_at, then idle bytes.
  // ended is the time at which RX_CTL fell after the last byte.
  task automatic send_wire(input int link, input byte_q wire_bytes, input int idle, input int error_at,
                           output realtime ended);
    foreach (wire_bytes[n]) begin
      @(posedge phy_clk[link]);
      rxd_drive[link] = wire_bytes[n][3:0];
      ctl_drive[link] = 1'b1;
      @(negedge phy_clk[link]);
      rxd_drive[link] = wire_bytes[n][7:4];
      ctl_drive[link] = (n == error_at) ? 1'b0 : 1'b1;
    end
    @(posedge phy_clk[link]);
    rxd_drive[link] = 4'b1101;
    ctl_drive[link] = 1'b0;
    ended = $realtime;
    for (int n = 0; n < 2 * idle - 1; n++) @(phy_clk[link]);
  endtask

  task automatic send_frame(input int link, input byte_q frame, input int error_at);
    realtime ended;
    send_wire(link, {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5, frame}, 12, error_at, ended);
  endtask

  // expected link FIFO words and descriptors
  typedef struct {
    lf_word_t word;
    bit       check_body;
  } expect_word_t;

  typedef struct {
    bit [5:0]  pw;
    bit [15:0] seq;
    bit [2:0]  flow;
    bit [10:0] len;
    bit        first_cont;
    bit        last_open;
    bit [10:0] last_off;
    byte_q     payload;
  } expect_desc_t;

  expect_word_t expect_words [4][$];
  expect_desc_t expect_descs [4][$];

  task automatic expect_frame(input int link, input frame_opts_t o, input byte_q payload, input int lengths[$],
                              input end_status_e status, input int pw, input bit delivered,
                              input bit first_cont, input bit last_open);
    expect_word_t w;
    lf_head_t head;
    lf_end_t ending;
    int off;
    head = '0;
    head.flow = o.flow;
    head.seq = o.seq;
    head.session = o.session;
    w.word = '0;
    w.word.kind = LF_HEAD;
    w.word.body = head;
    w.check_body = 1;
    expect_words[link].push_back(w);
    for (int k = 0; k < payload.size(); k += 8) begin
      int n = (payload.size() - k >= 8) ? 8 : payload.size() - k;
      w.word = '0;
      w.word.kind = LF_DATA;
      w.word.spare = 6'(n - 1);
      for (int b = 0; b < n; b++) w.word.body[8*b +: 8] = payload[k + b];
      expect_words[link].push_back(w);
    end
    off = 2 * lengths.size();
    for (int j = 0; j + 1 < lengths.size(); j++) off += lengths[j];
    ending = '0;
    ending.status = status;
    ending.len = 11'(payload.size());
    ending.first_cont = first_cont;
    ending.last_open = last_open;
    ending.last_off = 11'(off);
    w.word = '0;
    w.word.kind = LF_END;
    w.word.body = ending;
    w.check_body = status == END_GOOD;
    expect_words[link].push_back(w);
    if (delivered) begin
      expect_desc_t d;
      d.pw = 6'(pw);
      d.seq = o.seq;
      d.flow = o.flow;
      d.len = 11'(payload.size());
      d.first_cont = first_cont;
      d.last_open = last_open;
      d.last_off = 11'(off);
      d.payload = payload;
      expect_descs[link].push_back(d);
    end
  endtask

  // link FIFO monitor
  int words_seen [4] = '{0, 0, 0, 0};
  logic [3:0] ignore_link = '0;

  always @(posedge core_clk)
    for (int i = 0; i < 4; i++)
      if (dut.lf_valid[i] && dut.lf_ready[i]) begin
        lf_word_t got;
        got = dut.lf_word[i];
        words_seen[i]++;
        if (ignore_link[i]) begin
        end else if (expect_words[i].size() == 0) begin
          $display("%t link %0d: unexpected FIFO word %h", $realtime, i, got);
          errors++;
        end else begin
          expect_word_t want;
          want = expect_words[i].pop_front();
          if (got.kind == LF_END) begin
            lf_end_t g, x;
            g = lf_end_t'(got.body);
            x = lf_end_t'(want.word.body);
            if (g.status != x.status || (want.check_body && (g.len != x.len || g.first_cont != x.first_cont ||
                g.last_open != x.last_open || g.last_off != x.last_off))) begin
              $display("%t link %0d: end word %h, expected %h", $realtime, i, got, want.word);
              errors++;
            end
          end else if (got != want.word) begin
            $display("%t link %0d: FIFO word %h, expected %h", $realtime, i, got, want.word);
            errors++;
          end
        end
      end

  // data words into each link FIFO and words written to the SRAM, for the cases that expect none
  int data_words [4] = '{0, 0, 0, 0};
  int sram_writes = 0;

  always @(posedge core_clk) begin
    for (int i = 0; i < 4; i++)
      if (dut.lf_valid[i] && dut.lf_ready[i] && dut.lf_word[i].kind == LF_DATA)
        data_words[i]++;
    if (wr_valid && wr_ready)
      sram_writes++;
  end

  // SRAM stub: bank A retires 12 cycles after the write, bank B 30 cycles after
  logic [31:0] mem_a [int];
  logic [31:0] mem_b [int];
  typedef struct { int addr; logic [63:0] data; longint due; } pending_t;
  pending_t pend_a[$], pend_b[$];
  longint cycle = 0;
  int ready_percent = 90;

  // A core reset restarts the write index and the retired counts together,
  // as the SRAM port does.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    wr_ready <= $urandom_range(99) < ready_percent;
    if (!core_reset_n) begin
      pend_a = {};
      pend_b = {};
      retired_a <= '0;
      retired_b <= '0;
    end else begin
      if (wr_valid && wr_ready) begin
        pend_a.push_back('{int'(wr_addr), wr_data, cycle + 12});
        pend_b.push_back('{int'(wr_addr), wr_data, cycle + 30});
      end
      if (pend_a.size() > 0 && pend_a[0].due <= cycle) begin
        mem_a[pend_a[0].addr] = pend_a[0].data[31:0];
        void'(pend_a.pop_front());
        retired_a <= retired_a + 1'b1;
      end
      if (pend_b.size() > 0 && pend_b[0].due <= cycle) begin
        mem_b[pend_b[0].addr] = pend_b[0].data[63:32];
        void'(pend_b.pop_front());
        retired_b <= retired_b + 1'b1;
      end
    end
  end

  // arrival monitor: descriptor fields and the payload as retired in SRAM
  int arrivals = 0;

  always @(posedge core_clk) begin
    arr_ready <= $urandom_range(99) < 80;
    if (arr_valid && arr_ready) begin
      int link;
      link = int'(arr_desc.addr[18:17]);
      arrivals++;
      if (expect_descs[link].size() == 0) begin
        $display("%t link %0d: unexpected arrival pw %0d seq %0d", $realtime, link, arr_pw, arr_seq);
        errors++;
      end else begin
        expect_desc_t d;
        d = expect_descs[link].pop_front();
        if (arr_pw != d.pw || arr_seq != d.seq || arr_desc.flow != d.flow || arr_desc.len != d.len ||
            arr_desc.first_cont != d.first_cont || arr_desc.last_open != d.last_open ||
            arr_desc.last_off != d.last_off) begin
          $display("%t link %0d: arrival pw %0d seq %0d len %0d flags %b%b off %0d, expected pw %0d seq %0d len %0d flags %b%b off %0d",
                   $realtime, link, arr_pw, arr_seq, arr_desc.len, arr_desc.first_cont, arr_desc.last_open,
                   arr_desc.last_off, d.pw, d.seq, d.len, d.first_cont, d.last_open, d.last_off);
          errors++;
        end
        for (int k = 0; k < d.payload.size(); k++) begin
          int word, lane;
          logic [7:0] got;
          logic [31:0] half;
          word = int'(arr_desc.addr) + k / 8;
          lane = k % 8;
          half = 32'hxxxx_xxxx;
          if (lane < 4 && mem_a.exists(word)) half = mem_a[word];
          if (lane >= 4 && mem_b.exists(word)) half = mem_b[word];
          got = half[8 * (lane % 4) +: 8];
          if (got !== d.payload[k]) begin
            $display("%t link %0d: payload byte %0d in SRAM is %h, expected %h", $realtime, link, k, got,
                     d.payload[k]);
            errors++;
            break;
          end
        end
      end
    end
  end

  // PAUSE monitor on the TX pins
  byte_q tx_frame [4];
  byte_q tx_done [4][$];
  logic [3:0] tx_low;

  for (genvar i = 0; i < 4; i++) begin : g_tx_monitor
    logic [3:0] low_nibble;
    logic       low_en;
    always @(posedge gtx_clk) begin
      #1;
      low_nibble = rgmii_txd[4*i +: 4];
      low_en = rgmii_tx_ctl[i];
    end
    always @(negedge gtx_clk) begin
      #1;
      if (low_en) tx_frame[i].push_back({rgmii_txd[4*i +: 4], low_nibble});
      else if (tx_frame[i].size() > 0) begin
        tx_done[i].push_back(tx_frame[i]);
        tx_frame[i] = {};
      end
    end
  end

  // PHY management model: answers reads of any register with 0xA000 + register,
  // and records the last write
  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b1;
  logic [63:0] mdio_bits = '0;
  int          mdio_count = 0;
  int          mdio_reply = -1;
  logic [15:0] mdio_reply_data;
  logic [31:0] mdio_last_write = '0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  always @(posedge mdc) begin
    mdio_bits = {mdio_bits[62:0], mdio};
    mdio_count++;
    if (mdio_reply < 0 && mdio_bits[45:14] == 32'hFFFF_FFFF && mdio_bits[13:12] == 2'b01
        && mdio_bits[11:10] == 2'b10) begin
      mdio_reply = 0;
      mdio_reply_data = 16'hA000 + 16'(mdio_bits[4:0]);
    end
    if (mdio_bits[63:32] == 32'hFFFF_FFFF && mdio_bits[31:30] == 2'b01 && mdio_bits[29:28] == 2'b01
        && mdio_bits[17:16] == 2'b10)
      mdio_last_write = mdio_bits[31:0];
  end

  always @(negedge mdc)
    if (mdio_reply >= 0) begin
      mdio_drive = mdio_reply >= 1 && mdio_reply <= 17;
      mdio_value = (mdio_reply == 1) ? 1'b0 : mdio_reply_data[17 - mdio_reply];
      mdio_reply++;
      if (mdio_reply > 18) begin
        mdio_reply = -1;
        mdio_drive = 1'b0;
      end
    end

  // register host
  // The host drives and samples on the falling edge, away from the DUT's edge.
  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge core_clk);
    bus_addr = addr;
    bus_wdata = data;
    bus_wr = 1'b1;
    @(negedge core_clk);
    bus_wr = 1'b0;
    for (int n = 0; n < 32 && !bus_ack; n++) @(negedge core_clk);
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    @(negedge core_clk);
    bus_addr = addr;
    bus_rd = 1'b1;
    @(negedge core_clk);
    bus_rd = 1'b0;
    data = 32'hDEAD_BEEF;
    for (int n = 0; n < 32; n++) begin
      if (bus_ack) begin
        data = bus_rdata;
        break;
      end
      @(negedge core_clk);
    end
  endtask

  function automatic logic [47:0] link_mac(input int link);
    return 48'h0200_5E00_0010 + 48'(link);
  endfunction

  function automatic logic [15:0] link_reg(input int link, input int offset);
    return 16'h0100 + 16'(link * 'h40 + offset);
  endfunction

  task automatic read_counter(input int link, input int code, output logic [31:0] value);
    bus_read(link_reg(link, 'h10 + code), value);
  endtask

  // test bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic finish_test(input string name, input int errors_at_start);
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic drain(input int limit_us);
    for (int n = 0; n < limit_us; n++) begin
      bit empty = 1;
      for (int i = 0; i < 4; i++)
        if (expect_words[i].size() != 0 || expect_descs[i].size() != 0) empty = 0;
      if (empty) break;
      #1000;
    end
    #2000;
    for (int i = 0; i < 4; i++) begin
      if (expect_words[i].size() != 0) begin
        $display("%t link %0d: %0d FIFO words never seen", $realtime, i, expect_words[i].size());
        errors++;
        expect_words[i] = {};
      end
      if (expect_descs[i].size() != 0) begin
        $display("%t link %0d: %0d descriptors never seen", $realtime, i, expect_descs[i].size());
        errors++;
        expect_descs[i] = {};
      end
    end
  endtask

  task automatic check_counter(input int link, input int code, input int want, input string what);
    logic [31:0] value;
    read_counter(link, code, value);
    if (value != want) begin
      $display("%t link %0d: %s counter %0d, expected %0d", $realtime, link, what, value, want);
      errors++;
    end
  endtask

  // one good frame with the given table on a link
  task automatic good_frame(input int link, input int pw, input bit [15:0] seq, input int lengths[$],
                            input bit first_cont, input bit last_open, input bit vlan);
    frame_opts_t o = default_opts(link_mac(link), 32'h1000_0000 + 32'(pw));
    byte_q payload = make_payload(lengths, first_cont, last_open, 0);
    o.seq = seq;
    o.vlan = vlan;
    o.flow = 3'(pw);
    expect_frame(link, o, payload, lengths, END_GOOD, pw, 1, first_cont, last_open);
    send_frame(link, make_frame(o, payload, lengths.size()), -1);
  endtask

  int corrupt_link = -1;

  task automatic pulse_soft_reset(input int domain);
    @(negedge core_clk);
    soft_reset[domain] = 1'b1;
    @(negedge core_clk);
    soft_reset[domain] = 1'b0;
  endtask

  // a core reset through SOFT_RESET bit 0, returning once the core domain has left it
  task automatic reset_core();
    pulse_soft_reset(0);
    wait (!core_reset_n);
    wait (core_reset_n);
  endtask

  // PAUSE frames of a link: finished on the wire, and started (one may be on the wire now)
  function automatic int pause_finished(input int link);
    return tx_done[link].size();
  endfunction

  function automatic int pause_started(input int link);
    return tx_done[link].size() + int'(tx_frame[link].size() > 0);
  endfunction

  task automatic wait_tx_idle(input int link);
    while (tx_frame[link].size() > 0 || rgmii_tx_ctl[link])
      @(negedge gtx_clk);
    #100;
  endtask

  // A gtx reset 1 us after the first PAUSE frame of an episode, with the FIFO still above high
  // water. TX_PAUSE must count the frames on the wire and nothing else, so the PAUSE after the
  // release adds one and the transmitter's restart adds none.
  task automatic case_pause_gtx_reset();
    int errors_at_start = errors;
    logic [31:0] value;
    tx_done[0] = {};
    bus_write(link_reg(0, 3), (32'd4 << 16) | 32'd24);
    bus_write(link_reg(0, 2), (32'd60 << 16) | 32'd1);
    ready_percent = 0;
    fork
      for (int n = 0; n < 3; n++) good_frame(0, 6, 16'(400 + n), '{1300}, 0, 0, 0);
      begin
        wait (tx_done[0].size() == 1);
        #1000;
        pulse_soft_reset(1);
        #100;
        read_counter(0, 15, value);
        if (int'(value) > pause_started(0)) begin
          $display("%t link 0: TX_PAUSE reads %0d after the gtx reset, %0d PAUSE frames started on the wire",
                   $realtime, value, pause_started(0));
          errors++;
        end
      end
    join
    #10000;
    ready_percent = 90;
    drain(200);
    wait_tx_idle(0);
    #2000;
    read_counter(0, 15, value);
    $display("link 0: %0d PAUSE frames on the wire, TX_PAUSE reads %0d", pause_finished(0), value);
    if (pause_finished(0) < 3 || int'(value) != pause_finished(0)) begin
      $display("%t link 0: TX_PAUSE reads %0d, expected the %0d PAUSE frames seen on the wire",
               $realtime, value, pause_finished(0));
      errors++;
    end
    finish_test("TX_PAUSE across a gtx reset", errors_at_start);
  endtask

  // whole PAUSE frames of a link on the TX pins: 72 bytes from the preamble on, with the right FCS
  function automatic int pause_whole(input int link);
    int n = 0;
    foreach (tx_done[link][k]) begin
      byte_q f = tx_done[link][k];
      if (f.size() == 72 && {f[71], f[70], f[69], f[68]} == reference_fcs(f[8:67])) n++;
    end
    return n;
  endfunction

  // byte index of link 0's transmitter when the gtx reset asserts, 84 when it is idle. The
  // transmitter's registers take their reset value in the NBA region, after this has read them.
  int gtx_reset_index = -1;
  always @(negedge gtx_reset_n)
    gtx_reset_index = dut.g_link[0].link.transmitter.sending ? int'(dut.g_link[0].link.transmitter.index) : 84;

  // A gtx reset swept across the last bytes of a PAUSE frame and the 12 idle bytes after it, with
  // the SRAM stalled so that link 0 stays above high water and a PAUSE with quanta 3 leaves about
  // every 0.77 us. In each trial TX_PAUSE must grow by the whole PAUSE frames that left the pins:
  // a frame whose last FCS byte left before the reset counts, and one that the reset cut short
  // does not. The sweep must reach every byte index from 64 to 83 and the idle transmitter, and
  // at the end, with the SRAM moving again and the zero-quanta PAUSE sent, TX_PAUSE equals the
  // whole PAUSE frames seen on the wire.
  task automatic case_pause_gtx_reset_gap();
    int errors_at_start = errors;
    int trials = 120;
    int misses = 0;
    int count_start;
    bit [84:0] reached = '0;
    logic [31:0] value;
    tx_done[0] = {};
    read_counter(0, 15, value);
    count_start = int'(value);
    bus_write(link_reg(0, 3), (32'd4 << 16) | 32'd24);
    bus_write(link_reg(0, 2), (32'd3 << 16) | 32'd1);
    ready_percent = 0;
    for (int n = 0; n < 3; n++) good_frame(0, 6, 16'(800 + n), '{1300}, 0, 0, 0);
    for (int k = 0; k < trials; k++) begin
      logic [31:0] count_before, count_after;
      int whole_before, whole_after, done_before;
      // quiet point: 150 ns after a PAUSE frame has left, long before the next one ends
      done_before = tx_done[0].size();
      wait (tx_done[0].size() > done_before);
      #150;
      read_counter(0, 15, count_before);
      whole_before = pause_whole(0);
      // the next frame, 60 bytes into it, and a reset up to 180 ns later
      wait (tx_frame[0].size() >= 60);
      #((k * 37) % 181);
      pulse_soft_reset(1);
      wait (!gtx_reset_n);
      if (gtx_reset_index >= 0 && gtx_reset_index <= 84) reached[gtx_reset_index] = 1'b1;
      wait (gtx_reset_n);
      // the first frame after the release, then the quiet point
      wait (tx_frame[0].size() > 0);
      wait (tx_frame[0].size() == 0);
      #150;
      read_counter(0, 15, count_after);
      whole_after = pause_whole(0);
      if (int'(count_after - count_before) != whole_after - whole_before) begin
        $display("%t link 0: gtx reset at byte index %0d: TX_PAUSE grew by %0d, whole PAUSE frames on the wire %0d",
                 $realtime, gtx_reset_index, count_after - count_before, whole_after - whole_before);
        misses++;
        errors++;
      end
    end
    $display("link 0: %0d gtx resets across the end of a PAUSE frame, %0d with TX_PAUSE off the wire", trials,
             misses);
    for (int n = 64; n <= 84; n++)
      if (!reached[n]) begin
        $display("%t link 0: no gtx reset at byte index %0d (84 is the idle transmitter)", $realtime, n);
        errors++;
      end
    ready_percent = 90;
    drain(400);
    wait_tx_idle(0);
    #2000;
    read_counter(0, 15, value);
    $display("link 0: %0d whole PAUSE frames on the wire, TX_PAUSE grew by %0d", pause_whole(0),
             int'(value) - count_start);
    if (int'(value) - count_start != pause_whole(0)) begin
      $display("%t link 0: TX_PAUSE grew by %0d, expected the %0d whole PAUSE frames seen on the wire",
               $realtime, int'(value) - count_start, pause_whole(0));
      errors++;
    end
    finish_test("TX_PAUSE with a gtx reset across the gap after a PAUSE frame", errors_at_start);
  endtask

  task automatic rx_events(input int link, output int total);
    logic [31:0] value;
    total = 0;
    for (int code = 0; code < 15; code++) begin
      read_counter(link, code, value);
      total += int'(value);
    end
  endtask

  // An RX domain reset of link 0 swept across the ends of two frames whose events come three RXC
  // cycles apart, so the second waits out the spacing behind the first: a frame to a wrong MAC,
  // one idle byte, and a preamble byte with its SFD alone. The RX counters of link 0 must grow by
  // at most one per frame, and by one for each frame whose end has been on the pins for
  // RX_COUNTED_NS when the reset asserts.
  localparam realtime RX_COUNTED_NS = 64.0;

  task automatic case_rx_reset_event_gap();
    int errors_at_start = errors;
    int trials = 113;
    int misses = 0;
    int reached[int];
    frame_opts_t o = default_opts(48'h0200_5E00_00FF, 32'h1000_0000);
    int lengths[$] = '{16};
    byte_q first = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5,
                    make_frame(o, make_payload(lengths, 0, 0, 0), 1)};
    byte_q second = {8'h55, 8'hD5};
    for (int k = 0; k < trials; k++) begin
      int events_before, events_after, want_min;
      realtime first_end, second_end, reset_at, lag_first, lag_second;
      rx_events(0, events_before);
      fork
        begin
          send_wire(0, first, 1, -1, first_end);
          send_wire(0, second, 12, -1, second_end);
        end
        begin
          #(8.0 * (first.size() - 8) + 2.0 * ((k * 7) % 113));
          pulse_soft_reset(2);
          wait (!rx_reset_n[0]);
          reset_at = $realtime;
        end
      join
      wait (rx_reset_n[0]);
      #3000;
      rx_events(0, events_after);
      lag_first = reset_at - first_end;
      lag_second = reset_at - second_end;
      want_min = int'(lag_first >= RX_COUNTED_NS) + int'(lag_second >= RX_COUNTED_NS);
      if (lag_second >= -64.0 && lag_second < 128.0) reached[int'($floor(lag_second / 8.0))] = 1;
      if (events_after - events_before < want_min || events_after - events_before > 2) begin
        $display("%t link 0: RX reset %0.1f ns after the first frame's end and %0.1f ns after the second's: counters grew by %0d, expected %0d to 2",
                 $realtime, lag_first, lag_second, events_after - events_before, want_min);
        misses++;
        errors++;
      end
    end
    $display("link 0: %0d RX resets across the ends of two frames, %0d with the RX counters off", trials, misses);
    for (int n = -8; n < 16; n++)
      if (!reached.exists(n)) begin
        $display("%t link 0: no RX reset between %0d and %0d ns after the second frame's end", $realtime, 8 * n,
                 8 * n + 8);
        errors++;
      end
    finish_test("RX counters with an RX reset across the spacing of two events", errors_at_start);
  endtask

  // One frame to a wrong MAC on link 0, then RXC stopped low after the falling edge that follows
  // the k-th rising edge after the one at which RX_CTL falls, for k from 0 to 24. The RXC-stop hold
  // takes the RX domain, a core reset follows 5 us after the stop, and RXC returns 20 us after the
  // reset with no frame. Once link 0's RX domain has left its hold, all 20 counters of link 0 must
  // read 0, since the reset cleared them after the frame had ended. At least one stop must leave
  // the frame's event waiting in the parser, and at least one must come after it has crossed.
  task automatic case_core_reset_stopped_rxc();
    int errors_at_start = errors;
    int waiting_stops = 0;
    int crossed_stops = 0;
    string waiting_at = "";
    frame_opts_t o = default_opts(48'h0200_5E00_00FF, 32'h1000_0000);
    int lengths[$] = '{60};
    byte_q on_wire = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5,
                   make_frame(o, make_payload(lengths, 0, 0, 0), 1)};
    for (int k = 0; k < 25; k++) begin
      realtime ended;
      logic [31:0] value;
      int nonzero = 0;
      send_wire(0, on_wire, 0, -1, ended);
      repeat (k) @(posedge phy_clk[0]);
      @(negedge phy_clk[0]);
      phy_run[0] = 1'b0;
      if (dut.g_link[0].link.rx.parser.event_waiting) begin
        waiting_stops++;
        waiting_at = {waiting_at, $sformatf(" %0d", k)};
      end
      #5000;
      read_counter(0, 4, value);
      if (value != 0) crossed_stops++;
      if (rx_reset_n[0]) begin
        $display("%t link 0: RX domain not held 5 us after RXC stopped", $realtime);
        errors++;
      end
      reset_core();
      #20000;
      phy_run[0] = 1'b1;
      wait (rx_reset_n[0]);
      #3000;
      for (int code = 0; code < 20; code++) begin
        read_counter(0, code, value);
        if (value != 0) begin
          $display("%t link 0: RXC stopped %0d cycles after the frame's end: counter %0d reads %0d after the core reset",
                   $realtime, k, code, value);
          nonzero++;
        end
      end
      if (nonzero != 0) errors++;
    end
    $display("link 0: 25 RXC stops after a frame's end, %0d with the event waiting (at%s), %0d after it had crossed",
             waiting_stops, waiting_at, crossed_stops);
    if (waiting_stops == 0 || crossed_stops == 0) begin
      $display("%t link 0: the stops did not reach both a waiting and a crossed event", $realtime);
      errors++;
    end
    configure();
    finish_test("link counters after a core reset while RXC is stopped behind a frame", errors_at_start);
  endtask

  // PAUSE episodes with quanta 3 until an odd number of PAUSE frames has left, each ending with
  // its zero-quanta PAUSE and an empty FIFO, then a core reset. The reset clears TX_PAUSE and no
  // PAUSE leaves after it, so TX_PAUSE must read 0.
  task automatic case_pause_core_reset();
    int errors_at_start = errors;
    int episodes = 0;
    logic [31:0] value;
    tx_done[0] = {};
    bus_write(link_reg(0, 3), (32'd4 << 16) | 32'd24);
    bus_write(link_reg(0, 2), (32'd3 << 16) | 32'd1);
    do begin
      ready_percent = 0;
      fork
        good_frame(0, 6, 16'(500 + episodes), '{400}, 0, 0, 0);
        begin
          wait (tx_frame[0].size() > 0);
          #(4000 + 800 * episodes);
        end
      join
      ready_percent = 90;
      drain(50);
      wait_tx_idle(0);
      #3000;
      wait_tx_idle(0);
      episodes++;
    end while (pause_finished(0) % 2 == 0 && episodes < 8);
    bus_read(link_reg(0, 4), value);
    $display("link 0: %0d PAUSE frames in %0d episodes, FIFO at %0d words", pause_finished(0), episodes,
             value[26:16]);
    if (pause_finished(0) % 2 == 0 || value[26:16] != 0 || value[5]) begin
      $display("%t link 0: no odd PAUSE count with an empty FIFO to start from", $realtime);
      errors++;
    end
    reset_core();
    #20000;
    read_counter(0, 15, value);
    if (value != 0 || pause_started(0) != pause_finished(0) || pause_finished(0) % 2 == 0) begin
      $display("%t link 0: TX_PAUSE reads %0d 20 us after a core reset, with %0d PAUSE frames since it",
               $realtime, value, pause_started(0) - pause_finished(0));
      errors++;
    end
    finish_test("TX_PAUSE after a core reset", errors_at_start);
  endtask

  // Links 0 to 3 take 1 to 4 good frames, then the core is reset and no frame follows. Once every
  // RX domain has left its hold, each counter of every link must read its reset value of 0.
  task automatic case_counters_core_reset();
    int errors_at_start = errors;
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      for (int n = 0; n <= i; n++)
        good_frame(i, 3 * i, 16'(600 + n), '{64}, 0, 0, 0);
    drain(50);
    for (int i = 0; i < 4; i++)
      check_counter(i, 0, i + 1, "RX_GOOD before the reset");
    reset_core();
    wait (rx_reset_n == 4'hF);
    #10000;
    for (int i = 0; i < 4; i++)
      for (int code = 0; code < 20; code++) begin
        read_counter(i, code, value);
        if (value != 0) begin
          $display("%t link %0d: counter %0d reads %0d after a core reset with no frame since", $realtime, i,
                   code, value);
          errors++;
        end
      end
    finish_test("link counters after a core reset", errors_at_start);
  endtask

  // A DEPI frame with IPv4 total length 40 has no payload, so its segment table is wrong (N is 0
  // and the payload ends before it). It counts in RX_TABLE alone, and its Ethernet padding and FCS
  // never become data. With total length 41 the single payload byte ends inside the table.
  task automatic case_empty_payload();
    int errors_at_start = errors;
    logic [31:0] table_before, length_before, good_before, value;
    int data_before, writes_before, arrivals_before;
    frame_opts_t o = default_opts(link_mac(0), 32'h1000_0000);
    byte_q empty = {};
    byte_q single = {8'hC0};
    for (int total = 40; total <= 41; total++) begin
      read_counter(0, 11, table_before);
      read_counter(0, 3, length_before);
      read_counter(0, 0, good_before);
      data_before = data_words[0];
      writes_before = sram_writes;
      arrivals_before = arrivals;
      ignore_link[0] = 1'b1;
      o.seq = 16'(700 + total);
      if (total == 40)
        send_frame(0, make_frame(o, empty, 0), -1);
      else
        send_frame(0, make_frame(o, single, 1), -1);
      #20000;
      ignore_link[0] = 1'b0;
      read_counter(0, 11, value);
      if (value != table_before + 1) begin
        $display("%t link 0: total length %0d: RX_TABLE went from %0d to %0d, expected one more", $realtime,
                 total, table_before, value);
        errors++;
      end
      read_counter(0, 3, value);
      if (value != length_before) begin
        $display("%t link 0: total length %0d: RX_LENGTH went from %0d to %0d, expected no change",
                 $realtime, total, length_before, value);
        errors++;
      end
      read_counter(0, 0, value);
      if (value != good_before || arrivals != arrivals_before) begin
        $display("%t link 0: total length %0d: taken as good", $realtime, total);
        errors++;
      end
      if (total == 40 && (data_words[0] != data_before || sram_writes != writes_before)) begin
        $display("%t link 0: total length 40: %0d data words into the link FIFO and %0d SRAM writes, expected none",
                 $realtime, data_words[0] - data_before, sram_writes - writes_before);
        errors++;
      end
    end
    finish_test("DEPI frame with an empty payload", errors_at_start);
  endtask

  // One case alone after the configuration, for +case=NAME
  task automatic run_case(input string name);
    case (name)
      "pause_gtx_reset":     case_pause_gtx_reset();
      "pause_gtx_reset_gap": case_pause_gtx_reset_gap();
      "rx_reset_event_gap":  case_rx_reset_event_gap();
      "core_reset_stopped_rxc": case_core_reset_stopped_rxc();
      "pause_core_reset":    case_pause_core_reset();
      "counters_core_reset": case_counters_core_reset();
      "empty_payload":       case_empty_payload();
      default: begin
        failed++;
        $display("FAIL no case named %s", name);
      end
    endcase
  endtask

  task automatic configure();
    for (int i = 0; i < 4; i++) begin
      bus_write(link_reg(i, 0), 32'(link_mac(i) >> 32));
      bus_write(link_reg(i, 1), 32'(link_mac(i)));
    end
    for (int pw = 0; pw < 64; pw += 3) begin
      bus_write(16'h0200 + 16'(pw), 32'h1000_0000 + 32'(pw));
      bus_write(16'h0240 + 16'(pw), 32'd1);
      bus_write(16'h0280 + 16'(pw), 32'h7654_3210 + 32'(pw));
      bus_write(16'h02C0 + 16'(pw), 32'h0000_00A5);
    end
  endtask

  // Declarations with initial values inside a task are evaluated where the
  // task reaches them, which the test steps rely on.
  task automatic run_tests();
    int errors_at_start;
    logic [31:0] value;
    string case_name;

    void'($value$plusargs("corrupt_link=%d", corrupt_link));

    #100 reset_n = 1'b1;
    wait (core_reset_n);
    repeat (100) @(posedge core_clk);

    configure();
    wait (rx_reset_n == 4'hF);
    #3000;

    if ($value$plusargs("case=%s", case_name)) begin
      case_ready = 1'b1;
      wait (0);
    end

    // registers read back
    errors_at_start = errors;
    bus_read(link_reg(2, 1), value);
    if (value != 32'(link_mac(2))) begin
      $display("MAC register reads %h", value);
      errors++;
    end
    bus_read(16'h0200 + 16'd9, value);
    if (value != 32'h1000_0009) begin
      $display("session register reads %h", value);
      errors++;
    end
    bus_read(link_reg(0, 4), value);
    if (value[0] != 1'b1 || value[2:1] != 2'b10 || value[4]) begin
      $display("link status reads %h", value);
      errors++;
    end
    @(posedge core_clk);
    flowmap_pw <= 6'd9;
    flowmap_flow <= 3'd2;
    @(posedge core_clk);
    @(posedge core_clk);
    if (flowmap_profile != 4'((32'h7654_3210 + 9) >> 8) || flowmap_enable != 1'b1) begin
      $display("flow map reads %h %b", flowmap_profile, flowmap_enable);
      errors++;
    end
    finish_test("registers and flow map", errors_at_start);

    // PHY management: one write and one read through MDIO
    errors_at_start = errors;
    bus_write(16'h0138, {4'd0, 2'b01, 5'd3, 5'd9, 16'h1234});
    do bus_read(16'h0138, value); while (value[31]);
    if (mdio_last_write[29:0] != {2'b01, 5'd3, 5'd9, 2'b10, 16'h1234}) begin
      $display("MDIO write seen as %h", mdio_last_write);
      errors++;
    end
    bus_write(16'h0138, {4'd0, 2'b10, 5'd3, 5'd7, 16'h0000});
    do bus_read(16'h0138, value); while (value[31]);
    if (value[15:0] != 16'hA007) begin
      $display("MDIO read returned %h", value[15:0]);
      errors++;
    end
    finish_test("MDIO write and read", errors_at_start);

    // good frames on every link, one at a time and then all together
    errors_at_start = errors;
    for (int i = 0; i < 4; i++) begin
      good_frame(i, 3 * i, 16'd100 + 16'(i), '{20}, 0, 0, 0);
      good_frame(i, 3 * i + 3, 16'd7, '{5, 700, 31}, 1, 1, i[0]);
    end
    fork
      for (int n = 0; n < 6; n++) good_frame(0, 6, 16'(n), '{1400}, 0, 1, 0);
      for (int n = 0; n < 10; n++) good_frame(1, 9, 16'(n), '{3, 4, 5, 6, 70}, n[0], 0, 1);
      for (int n = 0; n < 20; n++) good_frame(2, 12, 16'(n), '{$urandom_range(1, 200)}, 0, 0, 0);
      for (int n = 0; n < 8; n++) good_frame(3, 63, 16'(n), '{100, 200}, 1, 0, 0);
    join
    drain(200);
    finish_test("good frames on all links", errors_at_start);

    // a frame with a bad FCS reaches the FIFO and ends bad
    errors_at_start = errors;
    begin
      frame_opts_t o = default_opts(link_mac(1), 32'h1000_0003);
      int lengths[$] = '{40};
      byte_q payload = make_payload(lengths, 0, 0, 0);
      o.bad_fcs = 1;
      expect_frame(1, o, payload, lengths, END_BAD, 3, 0, 0, 0);
      send_frame(1, make_frame(o, payload, 1), -1);
    end
    drain(20);
    check_counter(1, 1, 1, "FCS");
    finish_test("bad FCS", errors_at_start);

    // a session without a valid entry is dropped by the DMA
    errors_at_start = errors;
    begin
      frame_opts_t o = default_opts(link_mac(2), 32'h1000_0004);
      int lengths[$] = '{64};
      byte_q payload = make_payload(lengths, 0, 0, 0);
      expect_frame(2, o, payload, lengths, END_GOOD, 0, 0, 0, 0);
      send_frame(2, make_frame(o, payload, 1), -1);
    end
    drain(20);
    check_counter(2, 17, 1, "session miss");
    finish_test("unknown session", errors_at_start);

    // bad segment tables: a B=0 entry that is not the first, and lengths that do not add up
    errors_at_start = errors;
    for (int kind = 1; kind <= 2; kind++) begin
      frame_opts_t o = default_opts(link_mac(3), 32'h1000_0006);
      int lengths[$] = '{10, 20};
      byte_q payload = make_payload(lengths, 0, 0, kind);
      expect_frame(3, o, payload, lengths, END_BAD, 6, 0, 0, 0);
      send_frame(3, make_frame(o, payload, 2), -1);
    end
    // the lengths of the last one overrun the payload, which must not spoil the next frame's table
    good_frame(3, 6, 16'd77, '{30, 12}, 0, 0, 0);
    drain(20);
    check_counter(3, 11, 2, "table");
    finish_test("bad segment tables", errors_at_start);

    // header drops never reach the FIFO
    errors_at_start = errors;
    begin
      frame_opts_t o;
      int lengths[$] = '{30};
      byte_q payload = make_payload(lengths, 0, 0, 0);
      o = default_opts(48'h0200_5E00_00FF, 32'h1000_0000);
      send_frame(0, make_frame(o, payload, 1), -1);
      o = default_opts(link_mac(0), 32'h1000_0000);
      o.bad_checksum = 1;
      send_frame(0, make_frame(o, payload, 1), -1);
      o = default_opts(link_mac(0), 32'h1000_0000);
      o.udp_port = 16'd1702;
      send_frame(0, make_frame(o, payload, 1), -1);
      o = default_opts(link_mac(0), 32'h1000_0000);
      o.bad_version = 1;
      send_frame(0, make_frame(o, payload, 1), -1);
      o = default_opts(link_mac(0), 32'h1000_0000);
      send_frame(0, make_frame(o, payload, 1), 30);
    end
    drain(20);
    check_counter(0, 4, 1, "MAC");
    check_counter(0, 7, 1, "IP checksum");
    check_counter(0, 8, 1, "UDP port");
    check_counter(0, 9, 1, "L2TPv3");
    check_counter(0, 2, 1, "RX error");
    finish_test("header drops", errors_at_start);

    // padded short frame: the pad is not payload
    errors_at_start = errors;
    begin
      frame_opts_t o = default_opts(link_mac(0), 32'h1000_0000);
      int lengths[$] = '{1};
      byte_q payload = make_payload(lengths, 0, 0, 0);
      o.seq = 16'hBEEF;
      o.flow = 3'd5;
      expect_frame(0, o, payload, lengths, END_GOOD, 0, 1, 0, 0);
      send_frame(0, make_frame(o, payload, 1), -1);
    end
    drain(20);
    finish_test("padded short frame", errors_at_start);

    // payloads of none and one byte end at or inside the segment table, and the pad is not payload
    errors_at_start = errors;
    begin
      logic [31:0] table_before, length_before;
      read_counter(3, 11, table_before);
      read_counter(3, 3, length_before);
      for (int size = 0; size < 2; size++) begin
        frame_opts_t o = default_opts(link_mac(3), 32'h1000_0006);
        int lengths[$];
        byte_q payload;
        if (size == 1) payload.push_back(8'h80);
        expect_frame(3, o, payload, lengths, END_BAD, 6, 0, 0, 0);
        send_frame(3, make_frame(o, payload, 1), -1);
      end
      drain(20);
      check_counter(3, 11, int'(table_before) + 2, "table");
      check_counter(3, 3, int'(length_before), "length");
    end
    finish_test("payloads of none and one byte", errors_at_start);

    // PAUSE: stall the SRAM until link 0 passes high water, then release it
    errors_at_start = errors;
    ready_percent = 0;
    // The source ignores PAUSE, so the frames fit the FIFO: five frames of
    // 176 words pass high water (512) and stay below the 1,024 words.
    for (int n = 0; n < 5; n++) good_frame(0, 6, 16'(200 + n), '{1400}, 0, 0, 0);
    #5000;
    ready_percent = 90;
    drain(200);
    begin
      int seen_on = 0, seen_off = 0;
      while (tx_done[0].size() > 0) begin
        byte_q f = tx_done[0].pop_front();
        byte_q body = f[8:f.size() - 5];
        logic [31:0] fcs = reference_fcs(body);
        if (f.size() != 72 || f[8] != 8'h01 || f[9] != 8'h80 || f[10] != 8'hC2 || f[20] != 8'h88 ||
            f[21] != 8'h08 || f[23] != 8'h01 || {f[71], f[70], f[69], f[68]} != fcs) begin
          $display("bad PAUSE frame of %0d bytes", f.size());
          errors++;
        end else if ({f[24], f[25]} != 16'd0) seen_on++;
        else seen_off++;
      end
      $display("PAUSE frames: %0d with quanta, %0d with zero quanta", seen_on, seen_off);
      if (seen_on == 0 || seen_off != 1) begin
        errors++;
      end
      check_counter(0, 15, seen_on + seen_off, "PAUSE sent");
    end
    finish_test("PAUSE on high water", errors_at_start);

    // link FIFO full: with the SRAM stalled, five frames of 178 words fit and
    // the sixth is cut as aborted. The seventh finds that end word still
    // waiting, so its head word is refused and the frame is dropped.
    errors_at_start = errors;
    begin
      logic [31:0] overflow_before, aborted_before;
      frame_opts_t o = default_opts(link_mac(1), 32'h1000_0003);
      int lengths[$] = '{1400};
      read_counter(1, 12, overflow_before);
      read_counter(1, 19, aborted_before);
      ignore_link[1] = 1'b1;
      ready_percent = 0;
      for (int n = 0; n < 5; n++) good_frame(1, 3, 16'(300 + n), lengths, 0, 0, 0);
      for (int n = 0; n < 2; n++) send_frame(1, make_frame(o, make_payload(lengths, 0, 0, 0), 1), -1);
      expect_words[1] = {};
      #5000;
      ready_percent = 90;
      drain(200);
      #30000;
      ignore_link[1] = 1'b0;
      check_counter(1, 12, int'(overflow_before) + 2, "overflow");
      check_counter(1, 19, int'(aborted_before) + 1, "aborted");
      good_frame(1, 3, 16'd310, '{64}, 0, 0, 0);
      drain(20);
    end
    finish_test("link FIFO full", errors_at_start);

    // link 2 loses RXC in mid-frame: the DMA aborts the frame, the other links go on
    errors_at_start = errors;
    begin
      frame_opts_t o = default_opts(link_mac(2), 32'h1000_0000);
      int lengths[$] = '{1000};
      byte_q payload = make_payload(lengths, 0, 0, 0);
      byte_q f = make_frame(o, payload, 1);
      ignore_link[2] = 1'b1;
      fork
        send_frame(2, f, -1);
        begin
          #3000;
          phy_run[2] = 1'b0;
        end
      join_any
      wait (rx_stopped[2]);
      good_frame(1, 3, 16'd55, '{80}, 0, 0, 0);
      drain(20);
      check_counter(2, 19, 1, "aborted");
      disable fork;
      rxd_drive[2] = 4'b1101;
      ctl_drive[2] = 1'b0;
      phy_run[2] = 1'b1;
      wait (!rx_stopped[2]);
      wait (rx_reset_n[2]);
      #3000;
      ignore_link[2] = 1'b0;
      good_frame(2, 12, 16'd77, '{90}, 0, 0, 0);
      drain(20);
    end
    finish_test("RXC loss in mid-frame", errors_at_start);

    // core reset while link 3 has no RXC: the core must leave reset, and the
    // other links must carry traffic before RXC returns
    errors_at_start = errors;
    begin
      phy_run[3] = 1'b0;
      wait (rx_stopped[3]);
      @(negedge core_clk);
      soft_reset[0] = 1'b1;
      @(negedge core_clk);
      soft_reset[0] = 1'b0;
      wait (!core_reset_n);
      fork
        begin
          wait (core_reset_n);
          repeat (100) @(posedge core_clk);
        end
        begin
          #20000;
          $display("%t core did not leave reset with RXC of link 3 stopped", $realtime);
          errors++;
        end
      join_any
      disable fork;
      configure();
      wait (rx_reset_n[2:0] == 3'h7);
      #3000;
      if (!dut.lf_held[3]) begin
        $display("%t link 3 FIFO not held while its RXC is stopped", $realtime);
        errors++;
      end
      good_frame(1, 3, 16'd900, '{120}, 0, 0, 0);
      good_frame(0, 0, 16'd901, '{40}, 1, 0, 1);
      drain(20);
      phy_run[3] = 1'b1;
      wait (!rx_stopped[3]);
      wait (rx_reset_n[3]);
      #3000;
      good_frame(3, 63, 16'd902, '{33, 44}, 0, 1, 0);
      drain(20);
    end
    finish_test("core reset with one RXC stopped", errors_at_start);

    // A reset of one side of a counter crossing counts no event, whatever the parity of the
    // events before it: a gtx reset leaves TX_PAUSE alone, and a core reset leaves every counter zero.
    errors_at_start = errors;
    begin
      logic [31:0] pause_before;
      read_counter(0, 15, pause_before);
      @(negedge core_clk);
      soft_reset[1] = 1'b1;
      @(negedge core_clk);
      soft_reset[1] = 1'b0;
      wait (!gtx_reset_n);
      wait (gtx_reset_n);
      #2000;
      check_counter(0, 15, int'(pause_before), "PAUSE sent after a gtx reset");
      @(negedge core_clk);
      soft_reset[0] = 1'b1;
      @(negedge core_clk);
      soft_reset[0] = 1'b0;
      wait (!core_reset_n);
      wait (core_reset_n);
      repeat (100) @(posedge core_clk);
      for (int link = 0; link < 4; link++) begin
        check_counter(link, 0, 0, "good frames after a core reset");
        check_counter(link, 15, 0, "PAUSE sent after a core reset");
      end
      configure();
      wait (rx_reset_n == 4'hF);
      #3000;
    end
    finish_test("one side of a counter crossing reset alone", errors_at_start);

    // bad input: a frame expected on the wrong link must fail the bench
    if (corrupt_link >= 0) begin
      errors_at_start = errors;
      begin
        frame_opts_t o = default_opts(link_mac(0), 32'h1000_0000);
        int lengths[$] = '{16};
        byte_q payload = make_payload(lengths, 0, 0, 0);
        expect_frame(corrupt_link, o, payload, lengths, END_GOOD, 0, 1, 0, 0);
        send_frame(0, make_frame(o, payload, 1), -1);
      end
      drain(20);
      finish_test("deliberately wrong expectation", errors_at_start);
    end

    $display("%0d arrivals, %0d %0d %0d %0d FIFO words", arrivals, words_seen[0], words_seen[1], words_seen[2],
             words_seen[3]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial run_tests();

  // A case run alone has a process of its own. Inlined into run_tests, the cases made that
  // process big enough to be split across C++ functions, which lost the sync of its fork.
  logic case_ready = 1'b0;

  initial begin
    string name;
    wait (case_ready);
    void'($value$plusargs("case=%s", name));
    run_case(name);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
