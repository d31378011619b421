// Codeword builder core: every unit between the pins and the clock generator
module rphy_core
  import rphy_pkg::*;
(
    input  logic        core_clk,
    input  logic        gtx_clk,
    input  logic        gtx_clk90,
    input  logic        sram_clk,
    input  logic        sram_clk_capture,
    input  logic [1:0]  link_eclk,
    input  logic [1:0]  link_sclk,
    input  logic [3:0]  pll_locked,
    input  logic        reset_n,

    input  logic [3:0]  rgmii_rxc,
    input  logic [3:0]  rgmii_rx_ctl,
    input  logic [15:0] rgmii_rxd,
    output logic [3:0]  rgmii_txc,
    output logic [3:0]  rgmii_tx_ctl,
    output logic [15:0] rgmii_txd,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_reset_n,

    output logic        sram_a_clk,
    output logic        sram_a_ce_n,
    output logic        sram_a_we_n,
    output logic        sram_a_adv_ld_n,
    output logic        sram_a_oe_n,
    output logic [18:0] sram_a_addr,
    output logic [3:0]  sram_a_bw_n,
    inout  wire  [31:0] sram_a_dq,

    output logic        sram_b_clk,
    output logic        sram_b_ce_n,
    output logic        sram_b_we_n,
    output logic        sram_b_adv_ld_n,
    output logic        sram_b_oe_n,
    output logic [18:0] sram_b_addr,
    output logic [3:0]  sram_b_bw_n,
    inout  wire  [31:0] sram_b_dq,

    output logic [3:0]  asic0_lane,
    output logic        asic0_clk,
    input  logic        asic0_ret,
    output logic [3:0]  asic1_lane,
    output logic        asic1_clk,
    input  logic        asic1_ret,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso_data,
    output logic        irq_n,
    output logic [1:0]  asic_reset_n,
    output logic [4:0]  led
);

    // resets
    logic       core_reset_n;
    logic       core_reset_local_n;
    logic       core_reset;
    logic       gtx_reset_n;
    logic [3:0] rx_reset_n;
    logic       sram_reset_n;
    logic [1:0] link_reset_n;
    logic [8:0] soft_reset;
    logic [8:0] domain_in_reset;
    logic       board_reset_n;
    logic [3:0] rx_clk;
    logic [3:0] rx_stopped;

    reset_ctrl resets (
        .reset_n,
        .pll_locked,
        .core_clk,
        .gtx_clk,
        .rx_clk,
        .sram_clk,
        .link_sclk,
        .soft_reset,
        .rx_stopped,
        .core_reset_n    (core_reset_local_n),
        .gtx_reset_n,
        .rx_reset_n,
        .sram_reset_n,
        .link_reset_n,
        .board_reset_n,
        .domain_in_reset
    );

    // The core reset reaches about 15,000 flip-flops across the die, so it is driven onto a global
    // line instead of the fabric routing. Yosys folds the two inversions into the flip-flops.
    DCCA core_reset_buffer (
        .CLKI (~core_reset_local_n),
        .CE   (1'b1),
        .CLKO (core_reset)
    );
    assign core_reset_n = ~core_reset;

    // The time base restarts with the board reset alone. A core reset leaves it counting, because
    // every link copies it in Gray code and a jump to zero would change many bits at once.
    logic [15:0] now_us;

    timebase time_base (
        .clk     (core_clk),
        .reset_n (board_reset_n),
        .now_us
    );

    // The reorder engine, the egress unit and each builder compare arrival times against their own
    // copy of the time base, one cycle late, so that no compare waits on a route across the die.
    // The copies are kept, or Yosys would merge them back into one register.
    logic [15:0]                now_reorder;
    logic [15:0]                now_egress;
    logic [CHANNELS-1:0][15:0]  now_builder;
    logic [15:0]                now_monitor;

    (* keep *) always_ff @(posedge core_clk) begin
        now_reorder <= now_us;
        now_egress  <= now_us;
        now_builder <= {CHANNELS{now_us}};
        now_monitor <= now_us;
    end

    // register bus
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;
    logic        bus_wr;
    logic        bus_rd;
    logic        bus_timeout;

    localparam int BUS_UNITS = 10;

    logic [BUS_UNITS-1:0][15:0] unit_addr;
    logic [BUS_UNITS-1:0][31:0] unit_wdata;
    logic [BUS_UNITS-1:0]       unit_wr;
    logic [BUS_UNITS-1:0]       unit_rd;
    logic [BUS_UNITS-1:0][31:0] unit_rdata;
    logic [BUS_UNITS-1:0]       unit_ack;
    logic [BUS_UNITS-1:0][31:0] unit_rdata_q;
    logic [BUS_UNITS-1:0]       unit_ack_q;
    logic [31:0]                bus_rdata;
    logic                       bus_ack;

    // The bus reaches every unit across the die, so each unit gets its own register stage each way.
    // The copies are kept, or Yosys would merge them back into one register that drives every unit.
    // A request and its answer take three cycles more, well inside the port's 32-cycle timeout.
    for (genvar unit = 0; unit < BUS_UNITS; unit++) begin : g_bus_stage
        (* keep *) always_ff @(posedge core_clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                unit_wr[unit]    <= 1'b0;
                unit_rd[unit]    <= 1'b0;
                unit_ack_q[unit] <= 1'b0;
            end else begin
                unit_wr[unit]    <= bus_wr;
                unit_rd[unit]    <= bus_rd;
                unit_ack_q[unit] <= unit_ack[unit];
            end
        end

        (* keep *) always_ff @(posedge core_clk) begin
            unit_addr[unit]    <= bus_addr;
            unit_wdata[unit]   <= bus_wdata;
            unit_rdata_q[unit] <= unit_rdata[unit];
        end
    end

    logic [31:0] answer;

    always_comb begin
        answer = '0;
        for (int unit = 0; unit < BUS_UNITS; unit++)
            answer = answer | unit_rdata_q[unit];
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            bus_rdata <= '0;
            bus_ack   <= 1'b0;
        end else begin
            bus_rdata <= answer;
            bus_ack   <= |unit_ack_q;
        end
    end

    spi_port spi (
        .clk     (core_clk),
        .reset_n (core_reset_n),
        .spi_sclk,
        .spi_cs_n,
        .spi_mosi,
        .spi_miso (spi_miso_data),
        .bus_addr,
        .bus_wdata,
        .bus_wr,
        .bus_rd,
        .bus_rdata,
        .bus_ack,
        .bus_timeout
    );

    logic [3:0]  link_up;
    logic [1:0]  timing_locked;
    logic [3:0]  sram_throttle;
    logic        irq;
    logic [31:0] irq_events;
    logic [3:0]  link_up_last;
    logic [1:0]  timing_last;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            link_up_last <= '0;
            timing_last  <= '0;
        end else begin
            link_up_last <= link_up;
            timing_last  <= timing_locked;
        end
    end

    assign irq_events = {19'd0, bus_timeout,
                         timing_locked & ~timing_last, ~timing_locked & timing_last,
                         link_up & ~link_up_last, ~link_up & link_up_last};

    global_regs global_registers (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .bus_addr        (unit_addr[0]),
        .bus_wdata       (unit_wdata[0]),
        .bus_wr          (unit_wr[0]),
        .bus_rd          (unit_rd[0]),
        .bus_rdata       (unit_rdata[0]),
        .bus_ack         (unit_ack[0]),
        .bus_timeout,
        .now_us,
        .pll_locked,
        .link_up,
        .timing_locked,
        .domain_in_reset,
        .irq_events,
        .soft_reset,
        .sram_throttle,
        .led,
        .irq
    );

    assign irq_n = ~irq;

    // ingress: four links, write DMA and session table
    logic               wr_valid;
    logic               wr_ready;
    logic [SRAM_AW-1:0] wr_addr;
    logic [63:0]        wr_data;
    logic [15:0]        retired_count_a;
    logic [15:0]        retired_count_b;
    logic               sram_flush;
    logic               dma_arr_valid;
    logic               dma_arr_ready;
    logic [5:0]         dma_arr_pw;
    logic [15:0]        dma_arr_seq;
    desc_t              dma_arr_desc;
    logic [5:0]         flowmap_pw;
    logic [2:0]         flowmap_flow;
    logic [3:0]         flowmap_profile;
    logic               flowmap_enable;

    ingress links (
        .core_clk,
        .core_reset_n,
        .gtx_clk,
        .gtx_clk90,
        .gtx_reset_n,
        .rx_reset_n,
        .rx_clk,
        .rx_stopped,
        .link_up,
        .now_us,
        .bus_addr        (unit_addr[1]),
        .bus_wdata       (unit_wdata[1]),
        .bus_wr          (unit_wr[1]),
        .bus_rd          (unit_rd[1]),
        .bus_rdata       (unit_rdata[1]),
        .bus_ack         (unit_ack[1]),
        .wr_valid,
        .wr_ready,
        .wr_addr,
        .wr_data,
        .retired_count_a,
        .retired_count_b,
        .sram_flush,
        .arr_valid       (dma_arr_valid),
        .arr_ready       (dma_arr_ready),
        .arr_pw          (dma_arr_pw),
        .arr_seq         (dma_arr_seq),
        .arr_desc        (dma_arr_desc),
        .flowmap_pw,
        .flowmap_flow,
        .flowmap_profile,
        .flowmap_enable,
        .rgmii_rxc,
        .rgmii_rx_ctl,
        .rgmii_rxd,
        .rgmii_txc,
        .rgmii_tx_ctl,
        .rgmii_txd,
        .mdc,
        .mdio,
        .phy_reset_n
    );

    // SRAM port and the two bank controllers
    logic               rd_valid;
    logic               rd_ready;
    logic [SRAM_AW-1:0] rd_addr;
    logic [3:0]         rd_tag;
    logic               rdata_valid;
    logic               rdata_ready;
    logic [63:0]        rdata;
    logic [3:0]         rdata_tag;
    logic               op_valid;
    logic               op_write;
    logic [18:0]        op_addr;
    logic [63:0]        op_data;
    logic [31:0]        bank_a_rdata;
    logic [31:0]        bank_b_rdata;
    logic               bank_a_retired;
    logic               bank_b_retired;
    logic [15:0]        dropped_writes;
    logic               sram_core_rst_ack;
    logic               sram_side_rst_ack;
    logic               sram_core_hold;
    logic               sram_side_hold;

    // SRAM domain reset, registered once outside the port's region
    // The synchronizer then drives one kept flip-flop, which the placer pulls towards the port,
    // rather than the port's reset logic itself. Like the synchronizer's chain it is active high.
    logic sram_local_reset;

    (* keep *) always_ff @(posedge sram_clk or negedge sram_reset_n)
        if (!sram_reset_n) sram_local_reset <= 1'b1;
        else               sram_local_reset <= 1'b0;

    // SRAM crossing reset handshake
    // Each side of the SRAM port stays in reset until the far side has echoed its request,
    // however short the domain reset was. Neither clock can stop without a PLL losing lock,
    // which resets both sides anyway.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            sram_core_hold <= 1'b1;
        else if (sram_core_rst_ack)
            sram_core_hold <= 1'b0;
    end

    always_ff @(posedge sram_clk or posedge sram_local_reset) begin
        if (sram_local_reset)
            sram_side_hold <= 1'b1;
        else if (sram_side_rst_ack)
            sram_side_hold <= 1'b0;
    end

    sram_port sram (
        .core_clk,
        .core_rst        (~core_reset_n | sram_core_hold),
        .core_rst_ack    (sram_core_rst_ack),
        .wr_valid,
        .wr_ready,
        .wr_addr,
        .wr_data,
        .rd_valid,
        .rd_ready,
        .rd_addr,
        .rd_tag,
        .rdata_valid,
        .rdata_ready,
        .rdata,
        .rdata_tag,
        .retired_count_a,
        .retired_count_b,
        .sram_flush,
        .dropped_writes,
        .throttle        (sram_throttle),
        .sram_clk,
        .sram_rst        (sram_local_reset | sram_side_hold),
        .sram_rst_ack    (sram_side_rst_ack),
        .op_valid,
        .op_write,
        .op_addr,
        .op_data,
        .bank_a_rdata,
        .bank_b_rdata,
        .bank_a_retired,
        .bank_b_retired
    );

    // The two banks sit on the top and right edges, so their reset goes out on a global line. It is
    // the side hold alone, which the domain reset sets at once and which stays set until the
    // handshake ends, so it covers the domain reset as well.
    logic sram_bank_rst;

    DCCA sram_reset_buffer (
        .CLKI (sram_side_hold),
        .CE   (1'b1),
        .CLKO (sram_bank_rst)
    );

    logic [31:0] sram_a_dq_o;
    logic [31:0] sram_a_dq_t;
    logic [31:0] sram_b_dq_o;
    logic [31:0] sram_b_dq_t;
    logic [31:0] sram_a_dq_i;
    logic [31:0] sram_b_dq_i;

    sram_bank bank_a (
        .clk          (sram_clk),
        .clk_capture  (sram_clk_capture),
        .rst          (sram_bank_rst),
        .op_valid,
        .op_write,
        .op_addr,
        .op_data      (op_data[31:0]),
        .rdata        (bank_a_rdata),
        .retired      (bank_a_retired),
        .sram_clk_pin (sram_a_clk),
        .ce_n         (sram_a_ce_n),
        .we_n         (sram_a_we_n),
        .adv_ld_n     (sram_a_adv_ld_n),
        .oe_n         (sram_a_oe_n),
        .addr         (sram_a_addr),
        .bw_n         (sram_a_bw_n),
        .dq_o         (sram_a_dq_o),
        .dq_t         (sram_a_dq_t),
        .dq_i         (sram_a_dq_i)
    );

    sram_bank bank_b (
        .clk          (sram_clk),
        .clk_capture  (sram_clk_capture),
        .rst          (sram_bank_rst),
        .op_valid,
        .op_write,
        .op_addr,
        .op_data      (op_data[63:32]),
        .rdata        (bank_b_rdata),
        .retired      (bank_b_retired),
        .sram_clk_pin (sram_b_clk),
        .ce_n         (sram_b_ce_n),
        .we_n         (sram_b_we_n),
        .adv_ld_n     (sram_b_adv_ld_n),
        .oe_n         (sram_b_oe_n),
        .addr         (sram_b_addr),
        .bw_n         (sram_b_bw_n),
        .dq_o         (sram_b_dq_o),
        .dq_t         (sram_b_dq_t),
        .dq_i         (sram_b_dq_i)
    );

    // DQ buffers
    // The buffers are instantiated so that each release register drives its pin's T input
    // with no inverter between, which the tristate register of the I/O cell requires.
    for (genvar i = 0; i < 32; i++) begin : g_dq
        BB dq_a_buffer (.I(sram_a_dq_o[i]), .T(sram_a_dq_t[i]), .O(sram_a_dq_i[i]), .B(sram_a_dq[i]));
        BB dq_b_buffer (.I(sram_b_dq_o[i]), .T(sram_b_dq_t[i]), .O(sram_b_dq_i[i]), .B(sram_b_dq[i]));
    end

    // reorder engine
    logic              rel_valid;
    logic              rel_ch;
    logic [1:0]        rel_ready;
    release_t          rel;
    logic              cfg_we;
    logic [5:0]        cfg_pw;
    logic [39:0]       cfg_wdata;
    logic [41:0]       cfg_rdata;
    logic [13:0]       jump_limit;
    logic [8:0]        cnt_addr;
    logic [31:0]       cnt_rdata;
    logic              reorder_init_busy;

    // arrivals, registered on the way to the reorder engine
    // The write DMA sits by the links and the reorder engine far across the die, and the engine
    // compares the arrival's pseudowire against its pipeline in the cycle it sees it. This stage
    // keeps that long route out of the compare, for one cycle more per descriptor.
    logic        arr_valid;
    logic        arr_ready;
    logic [5:0]  arr_pw;
    logic [15:0] arr_seq;
    desc_t       arr_desc;

    egress_skid #(.WIDTH(6 + 16 + $bits(desc_t))) arrival_stage (
        .clk       (core_clk),
        .rst       (~core_reset_n),
        .clear     (1'b0),
        .in_valid  (dma_arr_valid),
        .in_ready  (dma_arr_ready),
        .in_data   ({dma_arr_pw, dma_arr_seq, dma_arr_desc}),
        .out_valid (arr_valid),
        .out_ready (arr_ready),
        .out_data  ({arr_pw, arr_seq, arr_desc})
    );

    reorder_engine reorder (
        .clk        (core_clk),
        .rst        (~core_reset_n),
        .now_us     (now_reorder),
        .arr_valid,
        .arr_ready,
        .arr_pw,
        .arr_seq,
        .arr_desc,
        .rel_valid,
        .rel_ch,
        .rel_ready,
        .rel_pw     (rel.pw),
        .rel_seq    (rel.seq),
        .rel_desc   (rel.desc),
        .rel_gap    (rel.gap),
        .rel_start  (rel.start),
        .cfg_we,
        .cfg_pw,
        .cfg_wdata,
        .cfg_rdata,
        .jump_limit,
        .cnt_addr,
        .cnt_rdata,
        .init_busy  (reorder_init_busy)
    );

    reorder_regs reorder_window (
        .clk       (core_clk),
        .reset_n   (core_reset_n),
        .bus_addr  (unit_addr[2]),
        .bus_wdata (unit_wdata[2]),
        .bus_wr    (unit_wr[2]),
        .bus_rd    (unit_rd[2]),
        .bus_rdata (unit_rdata[2]),
        .bus_ack   (unit_ack[2]),
        .cfg_we,
        .cfg_pw,
        .cfg_wdata,
        .cfg_rdata,
        .jump_limit,
        .cnt_addr,
        .cnt_rdata
    );

    // read DMA and profile buffers
    logic [CHANNELS-1:0][PROFILES-1:0][16:0] q_bytes;
    logic [CHANNELS-1:0][PROFILES-1:0][15:0] q_time;
    logic [CHANNELS-1:0][PROFILES-1:0]       q_frame_start;
    logic [CHANNELS-1:0]                     cmd_valid;
    logic [CHANNELS-1:0]                     cmd_ready;
    logic [CHANNELS-1:0][3:0]                cmd_prof;
    logic [CHANNELS-1:0][10:0]               cmd_bytes;
    logic [CHANNELS-1:0][7:0]                cmd_limit;
    logic [CHANNELS-1:0]                     qd_valid;
    logic [CHANNELS-1:0]                     qd_ready;
    logic [CHANNELS-1:0][63:0]               qd_data;
    logic [CHANNELS-1:0][3:0]                qd_cnt;
    logic [CHANNELS-1:0][7:0]                qd_fs;
    logic [CHANNELS-1:0][7:0]                qd_fe;
    logic [CHANNELS-1:0]                     qd_last;
    logic [CHANNELS-1:0][15:0]               qd_arrival;
    logic [CHANNELS-1:0][1:0][21:0]          qd_tag;
    logic [CHANNELS-1:0][8:0]                pool_used;
    // The builder applies its own watermark to the page count and leaves this flag unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CHANNELS-1:0]                     pool_high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [CHANNELS-1:0]                     chan_down;
    logic [CHANNELS-1:0]                     fill_wanted;
    logic [CHANNELS-1:0][PROFILES-1:0]       profile_active;

    egress egress_path (
        .clk             (core_clk),
        .rst             (~core_reset_n),
        .now_us          (now_egress),
        .chan_down,
        .fill_wanted,
        .profile_active,
        .sram_flush,
        .rel_valid,
        .rel_ch,
        .rel,
        .rel_ready,
        .flowmap_pw,
        .flowmap_flow,
        .flowmap_profile,
        .flowmap_enable,
        .rd_valid,
        .rd_ready,
        .rd_addr,
        .rd_tag,
        .rdata_valid,
        .rdata_ready,
        .rdata,
        .rdata_tag,
        .q_bytes,
        .q_time,
        .q_frame_start,
        .cmd_valid,
        .cmd_ready,
        .cmd_prof,
        .cmd_bytes,
        .cmd_limit,
        .qd_valid,
        .qd_ready,
        .qd_data,
        .qd_cnt,
        .qd_fs,
        .qd_fe,
        .qd_last,
        .qd_arrival,
        .qd_tag,
        .pool_used,
        .pool_high,
        .bus_addr        (unit_addr[3]),
        .bus_wdata       (unit_wdata[3]),
        .bus_wr          (unit_wr[3]),
        .bus_rd          (unit_rd[3]),
        .bus_rdata       (unit_rdata[3]),
        .bus_ack         (unit_ack[3])
    );

    // codeword builders and ASIC link framers
    logic [1:0]     fw_valid;
    logic [1:0]     fw_ready;
    fw_word_t [1:0] fw;
    logic [1:0]     symbol_tick;
    logic [1:0][7:0] symbol;
    logic [1:0][7:0] consumed;
    logic [1:0]     flush_done;
    logic [1:0][1:0] frame_end;
    logic [1:0][1:0][21:0] frame_tag;
    logic [1:0][7:0] frame_seq;
    logic [1:0][1:0] cw_done;
    logic [1:0][7:0] cw_done_seq;
    logic [1:0][3:0] asic_lane;
    logic [1:0]     asic_clk;
    logic [1:0]     asic_ret;

    assign asic_ret   = {asic1_ret, asic0_ret};
    assign asic0_lane = asic_lane[0];
    assign asic1_lane = asic_lane[1];
    assign asic0_clk  = asic_clk[0];
    assign asic1_clk  = asic_clk[1];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        codeword_builder #(
            .REG_BASE (16'h2000 + 16'(c) * 16'h0400),
            .MAP_BASE (16'h4000 + 16'(c) * 16'h2000)
        ) builder (
            .core_clk,
            .core_reset_n,
            .now_us          (now_builder[c]),
            .q_bytes         (q_bytes[c]),
            .q_time          (q_time[c]),
            .q_frame_start   (q_frame_start[c]),
            .cmd_valid       (cmd_valid[c]),
            .cmd_ready       (cmd_ready[c]),
            .cmd_prof        (cmd_prof[c]),
            .cmd_bytes       (cmd_bytes[c]),
            .cmd_limit       (cmd_limit[c]),
            .qd_valid        (qd_valid[c]),
            .qd_ready        (qd_ready[c]),
            .qd_data         (qd_data[c]),
            .qd_cnt          (qd_cnt[c]),
            .qd_fs           (qd_fs[c]),
            .qd_fe           (qd_fe[c]),
            .qd_last         (qd_last[c]),
            .qd_arrival      (qd_arrival[c]),
            .qd_tag          (qd_tag[c]),
            .pool_pages_used (pool_used[c]),
            .profile_active  (profile_active[c]),
            .chan_down       (chan_down[c]),
            .fill_wanted     (fill_wanted[c]),
            .fw_valid        (fw_valid[c]),
            .fw_ready        (fw_ready[c]),
            .fw              (fw[c]),
            .frame_end       (frame_end[c]),
            .frame_tag       (frame_tag[c]),
            .frame_seq       (frame_seq[c]),
            .timing_locked   (timing_locked[c]),
            .symbol_tick     (symbol_tick[c]),
            .symbol          (symbol[c]),
            .consumed        (consumed[c]),
            .flush_done      (flush_done[c]),
            .bus_addr        (unit_addr[4 + c]),
            .bus_wdata       (unit_wdata[4 + c]),
            .bus_wr          (unit_wr[4 + c]),
            .bus_rd          (unit_rd[4 + c]),
            .bus_rdata       (unit_rdata[4 + c]),
            .bus_ack         (unit_ack[4 + c])
        );

        asic_framer #(
            .CHANNEL (c)
        ) framer (
            .core_clk,
            .core_reset_n,
            .fw_valid      (fw_valid[c]),
            .fw_ready      (fw_ready[c]),
            .fw            (fw[c]),
            .timing_locked (timing_locked[c]),
            .symbol_tick   (symbol_tick[c]),
            .symbol        (symbol[c]),
            .consumed      (consumed[c]),
            .flush_done    (flush_done[c]),
            .cw_done       (cw_done[c]),
            .cw_done_seq   (cw_done_seq[c]),
            .bus_addr      (unit_addr[6 + c]),
            .bus_wdata     (unit_wdata[6 + c]),
            .bus_wr        (unit_wr[6 + c]),
            .bus_rd        (unit_rd[6 + c]),
            .bus_rdata     (unit_rdata[6 + c]),
            .bus_ack       (unit_ack[6 + c]),
            .asic_reset_n  (asic_reset_n[c]),
            .link_eclk     (link_eclk[c]),
            .link_sclk     (link_sclk[c]),
            .link_reset_n  (link_reset_n[c]),
            .asic_lane     (asic_lane[c]),
            .asic_clk      (asic_clk[c]),
            .asic_ret      (asic_ret[c])
        );
    end

    // SRAM port window
    logic sram_window;
    logic sram_side_ack_sync;

    sync_bit sram_ack_status (
        .clk     (core_clk),
        .reset_n (core_reset_n),
        .d       (sram_side_rst_ack),
        .q       (sram_side_ack_sync)
    );

    assign sram_window = (unit_addr[8][15:8] == 8'h0C);

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            unit_rdata[8] <= '0;
            unit_ack[8]   <= 1'b0;
        end else begin
            unit_ack[8]   <= sram_window && (unit_wr[8] || unit_rd[8]);
            unit_rdata[8] <= '0;
            if (sram_window && unit_rd[8]) begin
                case (unit_addr[8][7:0])
                    8'h00:   unit_rdata[8] <= {16'd0, dropped_writes};
                    8'h01:   unit_rdata[8] <= {retired_count_b, retired_count_a};
                    8'h02:   unit_rdata[8] <= {29'd0, reorder_init_busy, sram_side_ack_sync, sram_core_rst_ack};
                    default: unit_rdata[8] <= '0;
                endcase
            end
        end
    end

    // latency monitor
    latency_monitor #(
        .REG_BASE (16'h9000)
    ) monitor (
        .clk         (core_clk),
        .rst         (~core_reset_n),
        .now_us      (now_monitor),
        .frame_end,
        .frame_tag,
        .frame_seq,
        .cw_done,
        .cw_done_seq,
        .bus_addr    (unit_addr[9]),
        .bus_wdata   (unit_wdata[9]),
        .bus_wr      (unit_wr[9]),
        .bus_rd      (unit_rd[9]),
        .bus_rdata   (unit_rdata[9]),
        .bus_ack     (unit_ack[9])
    );

endmodule
