// Device top: pins, clock generation and the core
module rphy_top (
    input  logic        ref_clk,
    input  logic        reset_n,

    // RGMII, four links
    input  logic [3:0]  rgmii_rxc,
    input  logic [3:0]  rgmii_rx_ctl,
    input  logic [15:0] rgmii_rxd,
    output logic [3:0]  rgmii_txc,
    output logic [3:0]  rgmii_tx_ctl,
    output logic [15:0] rgmii_txd,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_reset_n,

    // SRAM bank A
    output logic        sram_a_clk,
    output logic        sram_a_ce_n,
    output logic        sram_a_we_n,
    output logic        sram_a_adv_ld_n,
    output logic        sram_a_oe_n,
    output logic [18:0] sram_a_addr,
    output logic [3:0]  sram_a_bw_n,
    inout  wire  [31:0] sram_a_dq,

    // SRAM bank B
    output logic        sram_b_clk,
    output logic        sram_b_ce_n,
    output logic        sram_b_we_n,
    output logic        sram_b_adv_ld_n,
    output logic        sram_b_oe_n,
    output logic [18:0] sram_b_addr,
    output logic [3:0]  sram_b_bw_n,
    inout  wire  [31:0] sram_b_dq,

    // ASIC links, LVDS true pins only
    output logic [3:0]  asic0_lane,
    output logic        asic0_clk,
    input  logic        asic0_ret,
    output logic [3:0]  asic1_lane,
    output logic        asic1_clk,
    input  logic        asic1_ret,

    // Host and board
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output wire         spi_miso,
    output logic        irq_n,
    output logic [1:0]  asic_reset_n,
    output logic [4:0]  led
);

    logic       core_clk;
    logic       gtx_clk;
    logic       gtx_clk90;
    logic       sram_clk;
    logic       sram_clk_capture;
    logic [1:0] link_eclk;
    logic [1:0] link_sclk;
    logic [3:0] pll_locked;
    logic       miso_data;

    clock_gen clocks (
        .ref_clk          (ref_clk),
        .core_clk         (core_clk),
        .gtx_clk          (gtx_clk),
        .gtx_clk90        (gtx_clk90),
        .sram_clk         (sram_clk),
        .sram_clk_capture (sram_clk_capture),
        .link_eclk        (link_eclk),
        .link_sclk        (link_sclk),
        .pll_locked       (pll_locked)
    );

    rphy_core core (
        .core_clk         (core_clk),
        .gtx_clk          (gtx_clk),
        .gtx_clk90        (gtx_clk90),
        .sram_clk         (sram_clk),
        .sram_clk_capture (sram_clk_capture),
        .link_eclk        (link_eclk),
        .link_sclk        (link_sclk),
        .pll_locked       (pll_locked),
        .reset_n          (reset_n),
        .rgmii_rxc        (rgmii_rxc),
        .rgmii_rx_ctl     (rgmii_rx_ctl),
        .rgmii_rxd        (rgmii_rxd),
        .rgmii_txc        (rgmii_txc),
        .rgmii_tx_ctl     (rgmii_tx_ctl),
        .rgmii_txd        (rgmii_txd),
        .mdc              (mdc),
        .mdio             (mdio),
        .phy_reset_n      (phy_reset_n),
        .sram_a_clk       (sram_a_clk),
        .sram_a_ce_n      (sram_a_ce_n),
        .sram_a_we_n      (sram_a_we_n),
        .sram_a_adv_ld_n  (sram_a_adv_ld_n),
        .sram_a_oe_n      (sram_a_oe_n),
        .sram_a_addr      (sram_a_addr),
        .sram_a_bw_n      (sram_a_bw_n),
        .sram_a_dq        (sram_a_dq),
        .sram_b_clk       (sram_b_clk),
        .sram_b_ce_n      (sram_b_ce_n),
        .sram_b_we_n      (sram_b_we_n),
        .sram_b_adv_ld_n  (sram_b_adv_ld_n),
        .sram_b_oe_n      (sram_b_oe_n),
        .sram_b_addr      (sram_b_addr),
        .sram_b_bw_n      (sram_b_bw_n),
        .sram_b_dq        (sram_b_dq),
        .asic0_lane       (asic0_lane),
        .asic0_clk        (asic0_clk),
        .asic0_ret        (asic0_ret),
        .asic1_lane       (asic1_lane),
        .asic1_clk        (asic1_clk),
        .asic1_ret        (asic1_ret),
        .spi_sclk         (spi_sclk),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso_data    (miso_data),
        .irq_n            (irq_n),
        .asic_reset_n     (asic_reset_n),
        .led              (led)
    );

    // MISO release
    // The enable comes straight from the CS_n pin, not from the port's synchronized select, so
    // the line is free within the pad-to-pad delay of CS_n rising instead of three core cycles
    // later, when another slave may already be driving it.
    assign spi_miso = spi_cs_n ? 1'bz : miso_data;

endmodule
