// Top-level testbench of rphy_top
//
// The bench plays one prepared scenario: it configures the image over SPI (or, with
// +bus_config, straight on the register bus), plays the link files on four PHY models, drives
// the ASIC models' timing and stalls from the event file, reads the counters back at the end
// and writes the logs that the reference model checks.
// Times in the logs count from the origin, the moment the configuration is written.
`timescale 1ns / 1ps
module tb_top;
    import asic_model_pkg::*;

    localparam real     REF_HALF     = 20.0;
    localparam real     SPI_HALF     = 50.0;
    localparam real     RESET_NS     = 20_000.0;
    localparam real     INIT_WAIT_NS = 120_000.0;
    localparam [31:0]   ID_VALUE     = 32'h5250_4859;

    // The read path round trip on the board is lumped into the SRAM model's output times,
    // because a delay cannot be put on the bidirectional DQ net. Outputs reach the SRAM with no
    // delay, which keeps their timing against the SRAM clock as on the board.
    localparam real     BOARD_OUT    = 3.25;
    localparam real     BOARD_BACK   = 0.5;
    localparam real     ROUND_TRIP   = BOARD_OUT + BOARD_BACK;

    // board
    logic        ref_clk = 1'b0;
    logic        reset_n;
    wire  [3:0]  rgmii_rxc;
    wire  [3:0]  rgmii_rx_ctl;
    wire  [15:0] rgmii_rxd;
    wire  [3:0]  rgmii_txc;
    wire  [3:0]  rgmii_tx_ctl;
    wire  [15:0] rgmii_txd;
    wire         mdc;
    wire         mdio;
    wire         phy_reset_n;
    wire         sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n;
    wire  [18:0] sram_a_addr;
    wire  [3:0]  sram_a_bw_n;
    wire  [31:0] sram_a_dq;
    wire         sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n;
    wire  [18:0] sram_b_addr;
    wire  [3:0]  sram_b_bw_n;
    wire  [31:0] sram_b_dq;
    wire  [3:0]  asic0_lane;
    wire         asic0_clk;
    wire         asic0_ret;
    wire  [3:0]  asic1_lane;
    wire         asic1_clk;
    wire         asic1_ret;
    wire         spi_sclk;
    wire         spi_cs_n;
    wire         spi_mosi;
    wire         spi_miso;
    wire         irq_n;
    wire  [1:0]  asic_reset_n;
    wire  [4:0]  led;

    always #(REF_HALF) ref_clk = !ref_clk;

    // The board reset is held until the PLLs run, so every domain reset sees its clock. It is
    // driven here rather than in its declaration, so a four-state simulator sees the falling edge.
    initial reset_n = 1'b0;

    rphy_top dut (.*);

    // logs
    int      host_log;
    int      bench_log;
    int      bench_errors = 0;
    realtime origin = 0;
    logic    start = 1'b0;
    logic    checking = 1'b0;

    function automatic longint stamp();
        return longint'(($realtime - origin) * 1000.0);
    endfunction

    task automatic bench_error(input string text);
        bench_errors++;
        $fdisplay(bench_log, "# ERROR at %0t: %s", $time, text);
        $display("ERROR at %0t: %s", $time, text);
    endtask

    // PHYs
    logic [3:0] link_up = 4'hF;

    rgmii_phy #(.LINK(0), .PPM_BASE( 80.0), .PPM_SWING(15.0), .SWING_NS(170_000.0)) phy0 (
        .board_running(reset_n), .phy_reset_n, .link_up(link_up[0]), .start,
        .rxc(rgmii_rxc[0]), .rx_ctl(rgmii_rx_ctl[0]), .rxd(rgmii_rxd[3:0]),
        .txc(rgmii_txc[0]), .tx_ctl(rgmii_tx_ctl[0]), .txd(rgmii_txd[3:0]));
    rgmii_phy #(.LINK(1), .PPM_BASE(-60.0), .PPM_SWING(15.0), .SWING_NS(230_000.0)) phy1 (
        .board_running(reset_n), .phy_reset_n, .link_up(link_up[1]), .start,
        .rxc(rgmii_rxc[1]), .rx_ctl(rgmii_rx_ctl[1]), .rxd(rgmii_rxd[7:4]),
        .txc(rgmii_txc[1]), .tx_ctl(rgmii_tx_ctl[1]), .txd(rgmii_txd[7:4]));
    rgmii_phy #(.LINK(2), .PPM_BASE( 30.0), .PPM_SWING(15.0), .SWING_NS(290_000.0)) phy2 (
        .board_running(reset_n), .phy_reset_n, .link_up(link_up[2]), .start,
        .rxc(rgmii_rxc[2]), .rx_ctl(rgmii_rx_ctl[2]), .rxd(rgmii_rxd[11:8]),
        .txc(rgmii_txc[2]), .tx_ctl(rgmii_tx_ctl[2]), .txd(rgmii_txd[11:8]));
    rgmii_phy #(.LINK(3), .PPM_BASE(-85.0), .PPM_SWING(15.0), .SWING_NS(370_000.0)) phy3 (
        .board_running(reset_n), .phy_reset_n, .link_up(link_up[3]), .start,
        .rxc(rgmii_rxc[3]), .rx_ctl(rgmii_rx_ctl[3]), .rxd(rgmii_rxd[15:12]),
        .txc(rgmii_txc[3]), .tx_ctl(rgmii_tx_ctl[3]), .txd(rgmii_txd[15:12]));

    // SRAM banks
    zbt_model #(.T_CD(3.5 + ROUND_TRIP), .T_DOH(1.5 + ROUND_TRIP), .T_CLZ(1.5 + ROUND_TRIP),
                .T_CHZ(3.0 + ROUND_TRIP)) bank_a (
        .clk(sram_a_clk), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n), .adv_ld_n(sram_a_adv_ld_n),
        .oe_n(sram_a_oe_n), .addr(sram_a_addr), .bw_n(sram_a_bw_n), .dq(sram_a_dq));
    zbt_model #(.T_CD(3.5 + ROUND_TRIP), .T_DOH(1.5 + ROUND_TRIP), .T_CLZ(1.5 + ROUND_TRIP),
                .T_CHZ(3.0 + ROUND_TRIP)) bank_b (
        .clk(sram_b_clk), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n), .adv_ld_n(sram_b_adv_ld_n),
        .oe_n(sram_b_oe_n), .addr(sram_b_addr), .bw_n(sram_b_bw_n), .dq(sram_b_dq));

    // ASICs
    asic_control_t control0;
    asic_control_t control1;
    asic_status_t  asic0_status;
    asic_status_t  asic1_status;
    logic [1:0]    asic_hold = 2'b00;

    initial begin
        control0            = '0;
        control0.symbol_ns  = 20_000;
        control0.bit_ps     = 40_000;
        control1            = control0;
    end

    asic_model #(.LOG("asic0.log"), .MAP("bench.map0")) asic0 (
        .lane(asic0_lane), .lane_clk(asic0_clk), .reset_n(asic_reset_n[0] && !asic_hold[0]),
        .ret(asic0_ret), .control(control0), .status(asic0_status));
    asic_model #(.LOG("asic1.log"), .MAP("bench.map1")) asic1 (
        .lane(asic1_lane), .lane_clk(asic1_clk), .reset_n(asic_reset_n[1] && !asic_hold[1]),
        .ret(asic1_ret), .control(control1), .status(asic1_status));

    // host
    spi_host #(.HALF_PERIOD(SPI_HALF)) host (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

    logic [31:0] write_words [$];
    logic [31:0] read_words [$];

    task automatic spi_write(input logic [15:0] address);
        host.begin_write(address);
        foreach (write_words[k])
            host.send_word(write_words[k]);
        host.end_frame();
    endtask

    task automatic spi_read(input logic [15:0] address, input int count);
        logic [31:0] word;
        read_words.delete();
        host.begin_read(address);
        for (int k = 0; k < count; k++) begin
            host.receive_word(word);
            read_words.push_back(word);
        end
        host.end_frame();
    endtask

    // release port probe
`ifdef RELEASE_SCOPE
    always @(posedge `RELEASE_SCOPE.clk)
        if (start && `RELEASE_SCOPE.rel_valid)
            $fdisplay(host_log, "%0d rel %0d %0d %0d", stamp(), `RELEASE_SCOPE.rel_pw,
                      `RELEASE_SCOPE.rel_seq, `RELEASE_SCOPE.rel_gap);
`endif

    // SRAM port check: every word read back at the core side must be the word last written there
`ifdef SRAM_SCOPE
    logic [63:0] written [0:(1 << 19) - 1];
    bit          known [0:(1 << 19) - 1];
    logic [18:0] pending_reads [$];
    int          sram_reads_checked = 0;
    int          sram_mismatches = 0;

    always @(posedge `SRAM_SCOPE.core_clk) begin
        logic [18:0] address;
        // An SRAM reset drops every read in flight, and the port says so with sram_flush.
        if (`SRAM_SCOPE.core_rst || `SRAM_SCOPE.sram_flush) begin
            pending_reads.delete();
        end else begin
            // A word delivered with no request outstanding since the last flush would be taken by
            // the read DMA as the next word of a run, which stalls both channels.
            if (`SRAM_SCOPE.rdata_valid && `SRAM_SCOPE.rdata_ready && pending_reads.size() == 0)
                bench_error($sformatf("SRAM read data %016x with no request outstanding since the last flush",
                                      `SRAM_SCOPE.rdata));
            if (`SRAM_SCOPE.rdata_valid && `SRAM_SCOPE.rdata_ready && pending_reads.size() > 0) begin
                address = pending_reads.pop_front();
                sram_reads_checked++;
                if (known[address] && written[address] !== `SRAM_SCOPE.rdata) begin
                    sram_mismatches++;
                    if (sram_mismatches <= 20)
                        bench_error($sformatf("SRAM word %05x reads %016x, written %016x", address,
                                              `SRAM_SCOPE.rdata, written[address]));
                end
            end
            if (`SRAM_SCOPE.wr_valid && `SRAM_SCOPE.wr_ready) begin
                written[`SRAM_SCOPE.wr_addr] = `SRAM_SCOPE.wr_data;
                known[`SRAM_SCOPE.wr_addr]   = 1'b1;
            end
            if (`SRAM_SCOPE.rd_valid && `SRAM_SCOPE.rd_ready)
                pending_reads.push_back(`SRAM_SCOPE.rd_addr);
        end
    end

    // With +plant_stale_read one word shows on the read-data port in the first cycle that the port
    // is ready again after an SRAM flush, as if a read from before the flush had come back. The
    // check above must report it.
    initial
        if ($test$plusargs("plant_stale_read")) begin
            @(posedge `SRAM_SCOPE.sram_flush);
            @(posedge `SRAM_SCOPE.rd_ready);
            force `SRAM_SCOPE.rdata_valid = 1'b1;
            @(posedge `SRAM_SCOPE.core_clk);
            #(0.5);
            release `SRAM_SCOPE.rdata_valid;
            $fdisplay(bench_log, "# planted: one stale read-data word at %0t", $time);
        end
`endif

    // domain resets
    // Every reset of one domain after the origin is logged with its assertion and release at the
    // domain's own reset net, and so is the first access after the release on the port that the
    // domain serves. While a domain is held, no port facing it may take a transfer. The ports of
    // the core allow a few cycles for the reset request to reach them.
`ifdef BUS_SCOPE
`define CORE_SCOPE tb_top.dut.core
    localparam int GRACE_CYCLES = 4;

    // The RX, SRAM and link domains are watched at the register that each unit takes its reset
    // from, one clock behind the synchronizer.
    wire [8:0] domain_n = {`CORE_SCOPE.g_channel[1].framer.link_local_reset_n,
                           `CORE_SCOPE.g_channel[0].framer.link_local_reset_n,
                           ~`CORE_SCOPE.sram_local_reset,
                           `CORE_SCOPE.links.g_link[3].link.rx_local_reset_n,
                           `CORE_SCOPE.links.g_link[2].link.rx_local_reset_n,
                           `CORE_SCOPE.links.g_link[1].link.rx_local_reset_n,
                           `CORE_SCOPE.links.g_link[0].link.rx_local_reset_n,
                           `CORE_SCOPE.gtx_reset_n, `CORE_SCOPE.core_reset_n};
    longint  reset_asserted [0:8];
    realtime reset_released [0:8];
    int      reset_releases [0:8];
    int      held_cycles [0:8];

    initial
        for (int d = 0; d < 9; d++) begin
            reset_asserted[d] = 0;
            reset_released[d] = 0;
            reset_releases[d] = 0;
            held_cycles[d]    = 0;
        end

    for (genvar d = 0; d < 9; d++) begin : g_reset_watch
        always @(negedge domain_n[d])
            if (start)
                reset_asserted[d] = stamp();

        always @(posedge domain_n[d])
            if (start) begin
                reset_released[d] = $realtime;
                reset_releases[d]++;
                $fdisplay(host_log, "%0d rst %0d %0d %0d", stamp(), d, reset_asserted[d], stamp());
            end
    end

    // ports facing a domain in reset
    always @(posedge `CORE_SCOPE.core_clk) begin
        for (int d = 0; d < 9; d++)
            held_cycles[d] = domain_n[d] ? 0 : held_cycles[d] + 1;
        if (start) begin
            if (held_cycles[6] > GRACE_CYCLES && ((`CORE_SCOPE.wr_valid && `CORE_SCOPE.wr_ready) ||
                                                  (`CORE_SCOPE.rd_valid && `CORE_SCOPE.rd_ready) ||
                                                  (`CORE_SCOPE.rdata_valid && `CORE_SCOPE.rdata_ready)))
                bench_error("the SRAM port took a transfer while the SRAM domain is in reset");
            for (int c = 0; c < 2; c++)
                if (held_cycles[7 + c] > GRACE_CYCLES && `CORE_SCOPE.fw_valid[c] && `CORE_SCOPE.fw_ready[c])
                    bench_error($sformatf("framer %0d took a word while link domain %0d is in reset", c, c));
            for (int i = 0; i < 4; i++)
                if (held_cycles[2 + i] > GRACE_CYCLES && `CORE_SCOPE.links.lf_valid[i] && `CORE_SCOPE.links.lf_ready[i])
                    bench_error($sformatf("link FIFO %0d gave a word while RX domain %0d is in reset", i, i));
            if (held_cycles[1] > 2 && rgmii_tx_ctl != 4'h0)
                bench_error($sformatf("TX_CTL %b while the gtx domain is in reset", rgmii_tx_ctl));
            if (held_cycles[0] > 2 && !spi_cs_n && spi_miso !== 1'b0)
                bench_error("MISO is not low while CS_n is low and the core domain is in reset");
        end
    end

    // gtx: the first frame on any TX_CTL after the release
    logic gtx_waiting = 1'b0;

    always @(posedge domain_n[1])
        if (start)
            gtx_waiting = 1'b1;

    for (genvar k = 0; k < 4; k++) begin : g_tx_watch
        always @(posedge rgmii_tx_ctl[k])
            if (gtx_waiting && domain_n[1]) begin
                gtx_waiting = 1'b0;
                $fdisplay(host_log, "%0d first 1 %0d %0d", stamp(), longint'(($realtime - reset_released[1]) * 1000.0), k);
            end
    end

    // RX: the first frame whose first byte is sampled at or after the release edge
    // The release happens on an RXC edge, so the byte sampled there is the first the parser sees.
    logic [3:0] rx_waiting = 4'h0;
    logic [3:0] rx_busy = 4'h0;
    logic [3:0] ctl_now = 4'h0;
    logic [3:0] ctl_before = 4'h0;

    task automatic rx_first(input int i);
        rx_waiting[i] = 1'b0;
        $fdisplay(host_log, "%0d first %0d %0d %0d %0d", stamp(), 2 + i,
                  longint'(($realtime - reset_released[2 + i]) * 1000.0), stamp(), rx_busy[i]);
    endtask

    for (genvar i = 0; i < 4; i++) begin : g_rx_watch
        always @(posedge rgmii_rxc[i]) begin
            ctl_before[i] = ctl_now[i];
            ctl_now[i]    = rgmii_rx_ctl[i];
            if (rx_waiting[i] && domain_n[2 + i] && ctl_now[i] && !ctl_before[i])
                rx_first(i);
        end

        always @(posedge domain_n[2 + i])
            if (start) begin
                rx_waiting[i] = 1'b1;
                rx_busy[i]    = ctl_now[i] && ctl_before[i];
                if (ctl_now[i] && !ctl_before[i])
                    rx_first(i);
            end
    end

    // SRAM: the first write that the core port takes and the first operation issued
    logic    sram_waiting = 1'b0;
    logic    sram_pending = 1'b0;
    longint  sram_accept_ps = -1;

    always @(posedge domain_n[6])
        if (start) begin
            sram_waiting   = 1'b1;
            sram_pending   = `CORE_SCOPE.wr_valid;
            sram_accept_ps = -1;
        end

    always @(posedge `CORE_SCOPE.core_clk)
        if (sram_waiting && sram_accept_ps < 0 && `CORE_SCOPE.wr_valid && `CORE_SCOPE.wr_ready)
            sram_accept_ps = longint'(($realtime - reset_released[6]) * 1000.0);

    always @(posedge `CORE_SCOPE.sram_clk)
        if (sram_waiting && domain_n[6] && `CORE_SCOPE.op_valid) begin
            sram_waiting = 1'b0;
            $fdisplay(host_log, "%0d first 6 %0d %0d %0d", stamp(), sram_accept_ps,
                      longint'(($realtime - reset_released[6]) * 1000.0), sram_pending);
        end

    // link: lanes back, framer FIFO ready and the first word it takes
    logic [1:0] link_waiting = 2'b00;
    longint     link_lane_ps [0:1];
    longint     link_ready_ps [0:1];

    for (genvar c = 0; c < 2; c++) begin : g_link_watch
        wire [3:0] lanes = (c == 0) ? asic0_lane : asic1_lane;

        always @(posedge domain_n[7 + c])
            if (start) begin
                link_waiting[c]  = 1'b1;
                link_lane_ps[c]  = -1;
                link_ready_ps[c] = -1;
            end

        always @(lanes)
            if (link_waiting[c] && domain_n[7 + c] && link_lane_ps[c] < 0 && lanes != 4'h0)
                link_lane_ps[c] = longint'(($realtime - reset_released[7 + c]) * 1000.0);

        always @(posedge `CORE_SCOPE.core_clk)
            if (link_waiting[c] && domain_n[7 + c]) begin
                if (link_ready_ps[c] < 0 && `CORE_SCOPE.fw_ready[c])
                    link_ready_ps[c] = longint'(($realtime - reset_released[7 + c]) * 1000.0);
                if (`CORE_SCOPE.fw_valid[c] && `CORE_SCOPE.fw_ready[c]) begin
                    link_waiting[c] = 1'b0;
                    $fdisplay(host_log, "%0d first %0d %0d %0d %0d", stamp(), 7 + c, link_lane_ps[c],
                              link_ready_ps[c], longint'(($realtime - reset_released[7 + c]) * 1000.0));
                end
            end

        always @(`CORE_SCOPE.timing_locked[c])
            if (start)
                $fdisplay(host_log, "%0d lock %0d %0d", stamp(), c, `CORE_SCOPE.timing_locked[c]);
    end

    // core: the host reads ID, or the word that +first_core_address names, with CS_n falling in the
    // first core cycle after the release
    longint      first_cs_ps = -1;
    logic [15:0] first_core_address = 16'h0000;

    initial void'($value$plusargs("first_core_address=%h", first_core_address));

    task automatic first_core_read(input int releases_before);
        wait (reset_releases[0] > releases_before);
        spi_read(first_core_address, 1);
        $fdisplay(host_log, "%0d first 0 %0d %04x %08x", stamp(), first_cs_ps, first_core_address, read_words[0]);
    endtask

    always @(negedge spi_cs_n)
        first_cs_ps = longint'(($realtime - reset_released[0]) * 1000.0);

    // time base: one step at most per core clock, and back to zero only with the board reset
    // The links copy it into their RX domains as Gray code, so a core reset must leave it counting.
    // With +plant_time_reset the count is forced to zero for a cycle at every core reset, as when
    // the time base took the core reset, and this check must report it.
    logic [15:0] time_last;
    logic        time_known = 1'b0;

    always @(posedge `CORE_SCOPE.core_clk)
        if (!`CORE_SCOPE.board_reset_n) begin
            time_known <= 1'b0;
        end else begin
            if (time_known && `CORE_SCOPE.now_us != time_last && `CORE_SCOPE.now_us != time_last + 16'd1)
                bench_error($sformatf("time base stepped from %0d to %0d outside a board reset", time_last,
                                      `CORE_SCOPE.now_us));
            time_last  <= `CORE_SCOPE.now_us;
            time_known <= 1'b1;
        end

    initial
        if ($test$plusargs("plant_time_reset"))
            forever begin
                @(negedge `CORE_SCOPE.core_reset_n);
                if (!`CORE_SCOPE.board_reset_n)
                    continue;
                force `CORE_SCOPE.time_base.now_us = 16'd0;
                @(posedge `CORE_SCOPE.core_clk);
                #(0.5);
                release `CORE_SCOPE.time_base.now_us;
                $fdisplay(bench_log, "# planted: time base zeroed by the core reset at %0t", $time);
            end
`else
    int reset_releases [0:8];

    task automatic first_core_read(input int releases_before);
        bench_error("a core reset needs the core's hierarchy to see its release");
    endtask
`endif

    // +builder_trace writes builder<c>.trace: one line a pick with the winner's age and kind,
    // the credit, short count and held span at the pick, and the settled cycles since the last
    // pick in which a winner waited for credit, a partial winner was refused, a timed-out
    // profile's shortened codeword did not fit the cover window, or nothing was eligible.
`ifdef BUS_SCOPE
    for (genvar c = 0; c < 2; c++) begin : g_builder_trace
        int trace_file = 0;
        int credit_wait = 0;
        int refused = 0;
        int short_wait = 0;
        int idle = 0;
        string kind;

        initial
            if ($test$plusargs("builder_trace"))
                trace_file = $fopen($sformatf("builder%0d.trace", c), "w");

        always @(posedge `CORE_SCOPE.core_clk)
            if (trace_file != 0) begin
                if (`CORE_SCOPE.g_channel[c].builder.scheduler.take_data ||
                    `CORE_SCOPE.g_channel[c].builder.scheduler.take_fill) begin
                    kind = `CORE_SCOPE.g_channel[c].builder.scheduler.take_fill ? "fill" :
                           `CORE_SCOPE.g_channel[c].builder.scheduler.take_short ? "short" :
                           `CORE_SCOPE.g_channel[c].builder.scheduler.take_stuffed ? "stuffed" : "full";
                    $fdisplay(trace_file, "%0d pick %0d %s %0d age %0d out %0d short %0d held %0d thr %0d fill %0d live %04x timed %04x wait %0d refused %0d short_wait %0d idle %0d",
                              stamp(), `CORE_SCOPE.g_channel[c].builder.scheduler.winner, kind,
                              `CORE_SCOPE.g_channel[c].builder.scheduler.take_fill ? 0 :
                                  `CORE_SCOPE.g_channel[c].builder.scheduler.winner_bytes,
                              16'(`CORE_SCOPE.g_channel[c].builder.scheduler.now_us -
                                  `CORE_SCOPE.g_channel[c].builder.scheduler.winner_arrival),
                              `CORE_SCOPE.g_channel[c].builder.scheduler.outstanding,
                              `CORE_SCOPE.g_channel[c].builder.scheduler.short_outstanding,
                              `CORE_SCOPE.g_channel[c].builder.scheduler.held,
                              `CORE_SCOPE.g_channel[c].builder.scheduler.threshold,
                              `CORE_SCOPE.g_channel[c].builder.scheduler.need_fill,
                              `CORE_SCOPE.g_channel[c].builder.scheduler.live,
                              `CORE_SCOPE.g_channel[c].builder.scheduler.timed_out,
                              credit_wait, refused, short_wait, idle);
                    credit_wait = 0;
                    refused = 0;
                    short_wait = 0;
                    idle = 0;
                end else if (`CORE_SCOPE.g_channel[c].builder.scheduler.settle == 4'd8) begin
                    if (!`CORE_SCOPE.g_channel[c].builder.scheduler.credit_ok &&
                        `CORE_SCOPE.g_channel[c].builder.scheduler.winner_valid)
                        credit_wait++;
                    else if (`CORE_SCOPE.g_channel[c].builder.scheduler.narrowed)
                        refused++;
                    else if (!`CORE_SCOPE.g_channel[c].builder.scheduler.winner_valid &&
                             |(`CORE_SCOPE.g_channel[c].builder.scheduler.may_shorten &
                               ~`CORE_SCOPE.g_channel[c].builder.scheduler.fits))
                        short_wait++;
                    else if (!`CORE_SCOPE.g_channel[c].builder.scheduler.winner_valid)
                        idle++;
                end
            end
    end
`endif

    // +capture_sync=N holds the last bit of every CLEAR write to a latency monitor entry until a
    // departure that carries frames of that pseudowire reaches the monitor, and clocks it N core
    // cycles later. The capture then meets the departure's frame updates in the monitor's pipeline,
    // which a write at a scheduled time would only do by chance. A CLEAR_ALL write waits in the same
    // way for a departure with frames of any pseudowire.
    int capture_sync = -1;

    initial void'($value$plusargs("capture_sync=%d", capture_sync));

`ifdef BUS_SCOPE
`define MONITOR_SCOPE tb_top.dut.core.monitor
    localparam logic [2:0] PICK_UPDATE = 3'd0;
    localparam logic [2:0] PICK_CLEAR  = 3'd2;
    localparam logic [2:0] PICK_CLEAR_ALL = 3'd3;

    // port copies, flat, so that both simulators can index them with variables
    wire [3:0]  monitor_end      = `MONITOR_SCOPE.frame_end;
    wire [87:0] monitor_tag      = `MONITOR_SCOPE.frame_tag;
    wire [15:0] monitor_seq      = `MONITOR_SCOPE.frame_seq;
    wire [3:0]  monitor_done     = `MONITOR_SCOPE.cw_done;
    wire [15:0] monitor_done_seq = `MONITOR_SCOPE.cw_done_seq;

    logic       sync_armed = 1'b0;
    logic       sync_hit = 1'b0;
    logic [5:0] sync_pw;
    logic       sync_any;
    logic [2:0] sync_kind;
    int         sync_waiting [2][256];
    int         sync_channel;
    int         sync_records;
    int         sync_cycles;
    int         sync_bus_cycles;

    // records of the pseudowire per channel and codeword seq, until their departure
    always @(posedge `MONITOR_SCOPE.clk) begin
        logic [7:0] first;
        sync_cycles++;
        if (sync_armed && sync_bus_cycles < 0 && sync_hit && `MONITOR_SCOPE.bus_wr)
            sync_bus_cycles = sync_cycles;
        if (sync_armed && !sync_hit)
            for (int c = 0; c < 2; c++) begin
                if (monitor_done[2 * c +: 2] != 2'd0) begin
                    first = monitor_done_seq[8 * c +: 8] - 8'(monitor_done[2 * c +: 2]) + 8'd1;
                    for (int k = 0; k < int'(monitor_done[2 * c +: 2]); k++) begin
                        if (sync_waiting[c][8'(first + 8'(k))] > 0) begin
                            sync_hit     = 1'b1;
                            sync_channel = c;
                            sync_records += sync_waiting[c][8'(first + 8'(k))];
                        end
                        sync_waiting[c][8'(first + 8'(k))] = 0;
                    end
                    // Records of a codeword that never left would match again 256 codewords later.
                    sync_waiting[c][8'(first - 8'd128)] = 0;
                end
                for (int e = 0; e < 2; e++)
                    if (monitor_end[2 * c + e] && (sync_any || monitor_tag[22 * (2 * c + e) + 16 +: 6] == sync_pw))
                        sync_waiting[c][monitor_seq[8 * c +: 8]]++;
            end
    end

    // Cycles from the write's pick to the nearest frame updates of its pseudowire. The probe reads
    // the monitor's pick stage, so it follows that stage's names and operation codes.
    logic   sync_watch = 1'b0;
    longint monitor_cycle = 0;
    longint update_pick;
    longint capture_pick;

    always @(posedge `MONITOR_SCOPE.clk) begin
        monitor_cycle++;
        if (`MONITOR_SCOPE.pick.valid && sync_watch && (sync_any || `MONITOR_SCOPE.pick.pw == sync_pw)) begin
            if (`MONITOR_SCOPE.pick.kind == sync_kind && capture_pick < 0)
                capture_pick = monitor_cycle;
            if (`MONITOR_SCOPE.pick.kind == PICK_UPDATE && capture_pick < 0)
                update_pick = monitor_cycle;
            if (`MONITOR_SCOPE.pick.kind == PICK_UPDATE && capture_pick >= 0) begin
                sync_watch = 1'b0;
                if (sync_any)
                    $fdisplay(bench_log, "# CLEAR_ALL pick: %0d cycles after an update of any pseudowire, %0d before the next",
                              update_pick < 0 ? -1 : capture_pick - update_pick, monitor_cycle - capture_pick);
                else
                    $fdisplay(bench_log, "# capture of pw %0d pick: %0d cycles after an update of the pseudowire, %0d before the next",
                              sync_pw, update_pick < 0 ? -1 : capture_pick - update_pick, monitor_cycle - capture_pick);
            end
        end
    end

    task automatic timed_write(input logic [15:0] address, input logic [31:0] word);
        int waited;
        sync_any  = address == 16'h9801;
        sync_kind = sync_any ? PICK_CLEAR_ALL : PICK_CLEAR;
        sync_pw   = 6'((address - 16'h9000) >> 3);
        for (int c = 0; c < 2; c++)
            for (int k = 0; k < 256; k++)
                sync_waiting[c][k] = 0;
        sync_hit        = 1'b0;
        sync_records    = 0;
        sync_bus_cycles = -1;
        sync_armed      = 1'b1;
        host.begin_write(address);
        host.send_bits(word, 31, 1);
        for (waited = 0; waited < 20_000 && !sync_hit; waited++)
            @(posedge `MONITOR_SCOPE.clk);
        if (!sync_hit)
            bench_error($sformatf("no departure with frames of the write's pseudowire within 20,000 cycles (write to %04x)",
                                  address));
        sync_cycles  = 0;
        update_pick  = -1;
        capture_pick = -1;
        sync_watch   = 1'b1;
        repeat (capture_sync) @(posedge `MONITOR_SCOPE.clk);
        host.send_bits(word, 0, 0);
        host.end_frame();
        sync_armed = 1'b0;
        $fdisplay(bench_log, "# write to %04x timed on channel %0d: %0d records in the departure, the write on the monitor's bus %0d cycles after it",
                  address, sync_channel, sync_records, sync_bus_cycles);
    endtask
`else
    task automatic timed_write(input logic [15:0] address, input logic [31:0] word);
        bench_error("+capture_sync needs the monitor's hierarchy");
    endtask
`endif

    // +board_hold_us=N: at bring-up the board reset is let go for 100 ns and then held for N us,
    // and the LEDs must read 00011 while it is held, from 1 us after every PLL has locked.
    // With +plant_led_low, led[1] is forced low for that hold, and every sample must be reported.
    int   board_hold_us = 0;
    int   led_samples = 0;
    int   led_wrong = 0;
    logic plant_led_low = 1'b0;

    initial void'($value$plusargs("board_hold_us=%d", board_hold_us));
    initial plant_led_low = $test$plusargs("plant_led_low");

`ifdef BUS_SCOPE
    int locked_cycles = 0;

    always @(posedge ref_clk)
        if (board_hold_us > 0 && !reset_n) begin
            locked_cycles = (&dut.pll_locked) ? locked_cycles + 1 : 0;
            if (locked_cycles > 25) begin
                led_samples++;
                if (led !== 5'b00011) begin
                    if (led_wrong == 0)
                        bench_error($sformatf("led %b while reset_n is held and every PLL is locked, expected 00011",
                                              led));
                    led_wrong++;
                end
            end
        end

    task automatic finish_led_check();
        $fdisplay(bench_log, "# LEDs sampled %0d times while reset_n was held with every PLL locked, %0d wrong",
                  led_samples, led_wrong);
        if (led_samples == 0)
            bench_error("no LED sample while reset_n was held with every PLL locked");
    endtask
`else
    task automatic finish_led_check();
        bench_error("+board_hold_us needs the PLL lock outputs of the image's hierarchy");
    endtask
`endif

    // +descriptors_on_time: no descriptor may reach an ASIC model after its symbol has begun, and
    // both builders' LATE_SYMBOLS must read 0 at the end. The builder hears of a symbol start a
    // return message late, so the ASIC models can see late descriptors that LATE_SYMBOLS misses.
    // Two plants show the check failing: +plant_late_symbols=N expects N in LATE_SYMBOLS, and
    // +plant_symbols_early=N makes the ASIC models judge descriptors as if every symbol began N
    // symbol periods earlier.
    logic on_time_check = 1'b0;
    int   late_symbols_expected = 0;

    initial on_time_check = $test$plusargs("descriptors_on_time");
    initial void'($value$plusargs("plant_late_symbols=%d", late_symbols_expected));

    task automatic check_late_symbols();
        for (int c = 0; c < 2; c++) begin
            spi_read(16'h2017 + 16'(c * 16'h0400), 1);
            $fdisplay(bench_log, "# builder %0d LATE_SYMBOLS %0d", c, read_words[0]);
            if (read_words[0] != late_symbols_expected)
                bench_error($sformatf("builder %0d LATE_SYMBOLS reads %0d, expected %0d", c, read_words[0],
                                      late_symbols_expected));
        end
        if (asic0_status.late_descriptors != 0 || asic1_status.late_descriptors != 0)
            bench_error($sformatf("descriptors after their symbol began: %0d on ASIC 0 (up to %0d ns), %0d on ASIC 1 (up to %0d ns)",
                                  asic0_status.late_descriptors, asic0_status.late_worst_ns,
                                  asic1_status.late_descriptors, asic1_status.late_worst_ns));
    endtask

    // host operations
    int          host_file;
    logic [7:0]  kind;
    longint      op_time;
    logic [15:0] op_address;
    int          op_count;
    logic [31:0] op_word;
    longint      end_time = 0;

    task automatic wait_until(input longint time_ns);
        realtime due;
        due = origin + real'(time_ns);
        if (due > $realtime)
            #(due - $realtime);
    endtask

    task automatic bring_up();
        int          polls;
        logic [31:0] answer;
        if (board_hold_us > 0) begin
            #(1.0);
            reset_n = 1'b1;
            #(100.0);
            reset_n = 1'b0;
            if (plant_led_low)
                force led[1] = 1'b0;
            #(real'(board_hold_us) * 1000.0);
            finish_led_check();
            if (plant_led_low)
                release led[1];
        end else begin
            #(RESET_NS);
        end
        reset_n = 1'b1;

        // register port alive and core out of reset
        polls = 0;
        do begin
            #(5_000.0);
            spi_read(16'h0000, 1);
            polls++;
            answer = read_words[0];
        end while (answer !== ID_VALUE && polls < 40);
        if (answer !== ID_VALUE)
            bench_error($sformatf("ID reads %h after %0d tries", answer, polls));
        polls = 0;
        do begin
            spi_read(16'h0004, 1);
            polls++;
            answer = read_words[0];
        end while (answer[0] !== 1'b0 && polls < 40);
        if (answer[0] !== 1'b0)
            bench_error($sformatf("core domain still in reset, RESET_STATUS %h", answer));
        checking = 1'b1;

        // the reorder engine clears its RAMs after the core reset
        #(INIT_WAIT_NS);
    endtask

    task automatic set_origin();
        origin = $realtime;
        start  = 1'b1;
        $fdisplay(bench_log, "# origin %0d", longint'($realtime * 1000.0));
    endtask

    task automatic diagnostic_read(input logic [15:0] address, input int count, input string name);
        string text;
        spi_read(address, count);
        text = "";
        foreach (read_words[k])
            text = {text, $sformatf(" %08x", read_words[k])};
        $fdisplay(bench_log, "# %s at %04x:%s", name, address, text);
    endtask

    // With +bus_config the time-0 writes go straight onto the register bus, in place of the SPI
    // port's own outputs, which takes 16 core cycles a word instead of 3.2 us. The SPI port is
    // idle then, and it sets the bus again itself on its next frame.
    logic bus_config = 1'b0;

    initial bus_config = $test$plusargs("bus_config");

`ifdef BUS_SCOPE
    // Icarus cannot force from a task's automatic arguments, so they pass through these.
    logic [15:0] forced_address;
    logic [31:0] forced_data;

    task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
        @(posedge `BUS_SCOPE.clk);
        #(0.5);
        forced_address = address;
        forced_data    = data;
        force `BUS_SCOPE.bus_addr  = forced_address;
        force `BUS_SCOPE.bus_wdata = forced_data;
        force `BUS_SCOPE.bus_wr    = 1'b1;
        @(posedge `BUS_SCOPE.clk);
        #(0.5);
        force `BUS_SCOPE.bus_wr    = 1'b0;
        repeat (15) @(posedge `BUS_SCOPE.clk);
        #(0.5);
        release `BUS_SCOPE.bus_addr;
        release `BUS_SCOPE.bus_wdata;
        release `BUS_SCOPE.bus_wr;
    endtask
`else
    task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
        bench_error($sformatf("+bus_config needs the core's register bus, write to %04x not made", address));
    endtask
`endif

    int          core_releases;
    logic        core_soft_reset;
    logic [31:0] written_word;

    task automatic host_operation(input logic [7:0] which);
        case (which)
            "W": begin
                write_words.delete();
                for (int k = 0; k < op_count; k++) begin
                    void'($fscanf(host_file, "%h", op_word));
                    write_words.push_back(op_word);
                end
                if (bus_config && !start) begin
                    foreach (write_words[k])
                        bus_write(op_address + 16'(k), write_words[k]);
                end else begin
                    core_releases = reset_releases[0];
                    core_soft_reset = 1'b0;
                    foreach (write_words[k]) begin
                        written_word = write_words[k];
                        if (op_address + 16'(k) == 16'h0003 && written_word[0])
                            core_soft_reset = 1'b1;
                    end
                    written_word = write_words[0];
                    if (start && capture_sync >= 0 && op_count == 1 && written_word[0] &&
                        ((op_address >= 16'h9000 && op_address < 16'h9200 && op_address[2:0] == 3'd7) ||
                         op_address == 16'h9801))
                        timed_write(op_address, written_word);
                    else
                        spi_write(op_address);
                    if (start)
                        foreach (write_words[k])
                            $fdisplay(host_log, "%0d wr %04x %08x", stamp(), op_address + 16'(k), write_words[k]);
                    if (start && core_soft_reset)
                        first_core_read(core_releases);
                end
            end
            "R": begin
                spi_read(op_address, op_count);
                foreach (read_words[k])
                    $fdisplay(host_log, "%0d rd %04x %08x", stamp(), op_address + 16'(k), read_words[k]);
            end
            default: bench_error($sformatf("host file: unknown operation %c", which));
        endcase
    endtask

    initial begin
        host_log  = $fopen("host.log", "w");
        bench_log = $fopen("bench.log", "w");
        host_file = $fopen("bench.host", "r");
        if (host_file == 0)
            $fatal(1, "no bench.host in the run directory");

        bring_up();

        // configuration at time 0, then the origin
        forever begin
            if ($fscanf(host_file, " %c %d", kind, op_time) != 2)
                break;
            if (kind == "E") begin
                end_time = op_time;
                break;
            end
            void'($fscanf(host_file, "%h %d", op_address, op_count));
            if (op_time > 0 && !start)
                set_origin();
            if (start)
                wait_until(op_time);
            host_operation(kind);
        end
        if (!start)
            set_origin();
        wait_until(end_time);

        // status for the reader of bench.log; the checker never sees these reads
        diagnostic_read(16'h0004, 7, "global RESET_STATUS to STATUS");
        diagnostic_read(16'h0110, 20, "link 0 counters");
        diagnostic_read(16'h0200, 1, "session table entry 0");
        diagnostic_read(16'h0300, 1, "flow map entry 0");
        diagnostic_read(16'h0400, 2, "reorder entry 0");
        diagnostic_read(16'h0D00, 11, "read DMA");
        diagnostic_read(16'h1000, 1, "profile buffer 0 profile 0");
        diagnostic_read(16'h1040, 8, "profile buffer 0 counters");
        diagnostic_read(16'h8000, 16, "framer 0");
        diagnostic_read(16'h8100, 16, "framer 1");
        diagnostic_read(16'h2000, 16, "builder 0");
        diagnostic_read(16'h2400, 16, "builder 1");
        if ($test$plusargs("monitor_dump"))
            monitor_dump();
        if (on_time_check)
            check_late_symbols();
        finish_run();
    end

    // latency monitor figures of every pseudowire that carried a frame, for tb/top/latency.py, and
    // every histogram with the bounds, for tb/top/histogram.py. An entry with frames is captured by
    // a write to CLEAR, so its figures come from the snapshot and its bins from the captured bank.
    task automatic monitor_dump();
        int          handle;
        logic [31:0] frames, sum_high;
        string       text;
        handle = $fopen("monitor.log", "w");
        for (int pw = 0; pw < 64; pw++) begin
            spi_read(16'h9000 + 16'(8 * pw), 1);
            frames = read_words[0];
            if (frames == 32'hDEAD_BEEF)
                bench_error($sformatf("latency monitor entry %0d times out", pw));
            if (frames != 0 && frames != 32'hDEAD_BEEF) begin
                write_words.delete();
                write_words.push_back(32'h1);
                spi_write(16'h9000 + 16'(8 * pw) + 16'd7);
                spi_read(16'h9000 + 16'(8 * pw) + 16'd1, 6);
                sum_high = read_words[3];
                $fdisplay(handle, "pw %0d frames %0d min %0d max %0d sum %0d over %0d", pw, read_words[5],
                          read_words[0], read_words[1], {sum_high[15:0], read_words[2]}, read_words[4]);
            end
        end
        for (int pw = 0; pw < 64; pw++) begin
            spi_read(16'h9400 + 16'(16 * pw), 16);
            text = $sformatf("bins %0d", pw);
            foreach (read_words[k])
                text = {text, $sformatf(" %0d", read_words[k])};
            $fdisplay(handle, "%s", text);
        end
        spi_read(16'h9808, 15);
        text = "bounds";
        foreach (read_words[k])
            text = {text, $sformatf(" %0d", read_words[k])};
        $fdisplay(handle, "%s", text);
        spi_read(16'h9800, 6);
        $fdisplay(handle, "threshold %0d", read_words[0]);
        $fdisplay(handle, "dropped %0d %0d", read_words[2], read_words[3]);
        $fdisplay(handle, "unsent %0d %0d", read_words[4], read_words[5]);
        $fclose(handle);
    endtask

    // ASIC and link events
    int         event_file;
    logic [7:0] event_kind;
    longint     event_time;
    int         event_unit;
    int         event_action;
    longint     event_value;

    // board reset in mid-traffic, then the host reads ID from the first core cycle after it
    longint board_reset_ns = 0;
    logic   board_reset_request = 1'b0;
    int     board_core_releases;

    always @(board_reset_request) begin
        board_core_releases = reset_releases[0];
        reset_n = 1'b0;
        #(real'(board_reset_ns));
        reset_n = 1'b1;
        first_core_read(board_core_releases);
    end

    // An ASIC reset from the scenario holds the model in reset for its own time.
    longint asic0_reset_ns = 0;
    longint asic1_reset_ns = 0;
    logic   asic0_reset_request = 1'b0;
    logic   asic1_reset_request = 1'b0;

    always @(asic0_reset_request) begin
        asic_hold[0] = 1'b1;
        #(real'(asic0_reset_ns));
        asic_hold[0] = 1'b0;
    end

    always @(asic1_reset_request) begin
        asic_hold[1] = 1'b1;
        #(real'(asic1_reset_ns));
        asic_hold[1] = 1'b0;
    end

    task automatic asic_action(input int channel, input int action, input longint value);
        asic_control_t next;
        next = (channel == 0) ? control0 : control1;
        case (action)
            0: next.symbol_ns = int'(value);
            1: next.consume_ns = int'(value);
            2: next.stall = 1'b1;
            3: next.stall = 1'b0;
            4: next.timing_off = 1'b1;
            5: next.timing_off = 1'b0;
            6: if (channel == 0) begin
                asic0_reset_ns      = value;
                asic0_reset_request = !asic0_reset_request;
            end else begin
                asic1_reset_ns      = value;
                asic1_reset_request = !asic1_reset_request;
            end
            7: next.inject_crc = !next.inject_crc;
            8: next.inject_count = !next.inject_count;
            9: next.subcarriers = int'(value);
            default: bench_error($sformatf("event file: unknown ASIC action %0d", action));
        endcase
        if (channel == 0)
            control0 = next;
        else
            control1 = next;
    endtask

    initial begin
        event_file = $fopen("bench.events", "r");
        if (event_file == 0)
            $fatal(1, "no bench.events in the run directory");
        forever begin
            if ($fscanf(event_file, " %c %d %d %d %d", event_kind, event_time, event_unit, event_action,
                        event_value) != 5)
                break;
            if (event_time > 0) begin
                wait (start);
                wait_until(event_time);
            end
            apply_event();
        end
    end

    task automatic apply_event();
        case (event_kind)
            "L": link_up[event_unit] = event_action[0];
            "A": asic_action(event_unit, event_action, event_value);
            "B": begin
                board_reset_ns      = event_value;
                board_reset_request = !board_reset_request;
            end
            default: bench_error($sformatf("event file: unknown event %c", event_kind));
        endcase
        $fdisplay(bench_log, "# event %c %0d %0d %0d at %0t", event_kind, event_unit, event_action,
                  event_value, $time);
    endtask

    // unknown control outputs after reset, in a four-state simulator
`ifdef FOUR_STATE
    int unknown_reports = 0;

    // +plant_unknown leaves one LED unknown, to show the check failing
    initial
        if ($test$plusargs("plant_unknown"))
            force led[4] = 1'bx;

    // The reduction is x when any bit is x or z. Icarus's $isunknown is not used, because it also
    // tests stale bits above the width of a concatenation and reports outputs that are all known.
    always begin
        #(1.7);
        if (checking && unknown_reports < 20 &&
            ^{rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n,
              sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_bw_n,
              sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_bw_n,
              asic0_lane, asic0_clk, asic1_lane, asic1_clk,
              irq_n, asic_reset_n, led} === 1'bx) begin
            unknown_reports++;
            bench_error($sformatf("unknown control output: txc %b tx_ctl %b mdc %b phy_reset_n %b sram_a %b%b%b%b%b %b sram_b %b%b%b%b%b %b asic0 %b %b asic1 %b %b irq_n %b asic_reset_n %b led %b",
                        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n,
                        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_bw_n,
                        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_bw_n,
                        asic0_lane, asic0_clk, asic1_lane, asic1_clk, irq_n, asic_reset_n, led));
        end
    end

    // MISO released while CS_n is high and known while it is low
    // The pins are compared 10 ps after either changes, so the release in the same time step as
    // CS_n rising is not taken for a driven line.
    int miso_reports = 0;

    always @(spi_cs_n or spi_miso or posedge checking) begin
        #(0.01);
        if (checking && miso_reports < 20 &&
            ((spi_cs_n === 1'b1 && spi_miso !== 1'bz) ||
             (spi_cs_n === 1'b0 && spi_miso !== 1'b0 && spi_miso !== 1'b1))) begin
            miso_reports++;
            bench_error($sformatf("MISO %b while CS_n is %b", spi_miso, spi_cs_n));
        end
    end
`endif

    // progress for long runs
    initial
        if ($test$plusargs("progress"))
            forever begin
                #(100_000.0);
                $display("progress %0d us", longint'($realtime / 1000.0));
                $fflush();
            end

    // summary and end
    task automatic phy_summary(input int link, input int sent, input int skipped, input int cut,
                               input int late, input real worst, input int pauses, input int errors);
        $fdisplay(bench_log, "# link %0d: %0d frames sent, %0d dropped while down, %0d cut, %0d late (worst %0.0f ns), %0d PAUSE, %0d errors",
                  link, sent, skipped, cut, late, worst, pauses, errors);
        bench_errors += errors;
    endtask

    task automatic asic_summary(input int channel, input asic_status_t status);
        $fdisplay(bench_log, "# ASIC %0d: aligned %0d, %0d bursts, %0d CRC errors, %0d codewords, %0d symbols, %0d flushes, %0d underruns, %0d overflows, %0d messages, %0d late descriptors (worst %0d ns into the symbol)",
                  channel, status.aligned, status.bursts, status.crc_errors, status.codewords, status.symbols,
                  status.flushes, status.underruns, status.overflows, status.messages, status.late_descriptors,
                  status.late_worst_ns);
    endtask

    task automatic finish_run();
        phy_summary(0, phy0.frames_sent, phy0.frames_skipped, phy0.frames_cut, phy0.late_starts,
                    phy0.worst_late_ns, phy0.pause_frames, phy0.errors);
        phy_summary(1, phy1.frames_sent, phy1.frames_skipped, phy1.frames_cut, phy1.late_starts,
                    phy1.worst_late_ns, phy1.pause_frames, phy1.errors);
        phy_summary(2, phy2.frames_sent, phy2.frames_skipped, phy2.frames_cut, phy2.late_starts,
                    phy2.worst_late_ns, phy2.pause_frames, phy2.errors);
        phy_summary(3, phy3.frames_sent, phy3.frames_skipped, phy3.frames_cut, phy3.late_starts,
                    phy3.worst_late_ns, phy3.pause_frames, phy3.errors);
        $fdisplay(bench_log, "# SRAM A: %0d writes, %0d reads, %0d protocol errors", bank_a.writes, bank_a.reads,
                  bank_a.errors);
        $fdisplay(bench_log, "# SRAM B: %0d writes, %0d reads, %0d protocol errors", bank_b.writes, bank_b.reads,
                  bank_b.errors);
        bench_errors += bank_a.errors + bank_b.errors;
`ifdef SRAM_SCOPE
        $fdisplay(bench_log, "# SRAM port: %0d reads compared with the words written, %0d differ",
                  sram_reads_checked, sram_mismatches);
`endif
        asic_summary(0, asic0_status);
        asic_summary(1, asic1_status);
        $fdisplay(bench_log, "bench %0d errors", bench_errors);
        $display("bench %0d errors", bench_errors);
        $fclose(host_log);
        $fclose(bench_log);
        $finish;
    endtask

endmodule
