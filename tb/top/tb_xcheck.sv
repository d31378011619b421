// Four-state check of the control outputs after reset, for Icarus
`timescale 1ns / 1ps
module tb_xcheck;

    localparam real REF_HALF  = 20.0;
    localparam real CHECK_US  = 150.0;
    localparam real SETTLE_US = 30.0;

    logic        ref_clk = 1'b0;
    logic        reset_n = 1'b0;
    logic [3:0]  rgmii_rxc = '0;
    logic [3:0]  rgmii_rx_ctl = '0;
    logic [15:0] rgmii_rxd = '0;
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
    logic        asic0_ret = 1'b1;
    wire  [3:0]  asic1_lane;
    wire         asic1_clk;
    logic        asic1_ret = 1'b1;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    wire         irq_n;
    wire  [1:0]  asic_reset_n;
    wire  [4:0]  led;

    // board
    // The SRAM data pins idle high through the board's pull-ups, and MDIO likewise.
    pullup (mdio);
    for (genvar i = 0; i < 32; i++) begin : g_pull
        pullup (sram_a_dq[i]);
        pullup (sram_b_dq[i]);
    end

    always #(REF_HALF) ref_clk = !ref_clk;
    always #(4.0) rgmii_rxc[0] = !rgmii_rxc[0];
    always #(4.0004) rgmii_rxc[1] = !rgmii_rxc[1];
    always #(3.9996) rgmii_rxc[2] = !rgmii_rxc[2];
    always #(4.0002) rgmii_rxc[3] = !rgmii_rxc[3];

    rphy_top dut (.*);

    // check
    int samples = 0;
    int unknown = 0;

    // +plant_unknown leaves one LED undriven, to show the check failing
    initial
        if ($test$plusargs("plant_unknown"))
            force led[4] = 1'bx;

    initial begin
        #(2_000.0);
        reset_n = 1'b1;
        #(SETTLE_US * 1000.0);
        repeat (int'((CHECK_US - SETTLE_US) * 1000.0 / 3.1)) begin
            #(3.1);
            samples++;
            // x when any bit is x or z. Icarus's $isunknown is avoided, as it tests stale bits too.
            if (^{rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n,
                  sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_bw_n,
                  sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_bw_n,
                  asic0_lane, asic0_clk, asic1_lane, asic1_clk,
                  spi_miso, irq_n, asic_reset_n, led} === 1'bx) begin
                if (unknown < 10)
                    $display("unknown control output at %0t ns: txc %b tx_ctl %b txd %h mdc %b sram_a %b%b%b%b%b %b sram_b %b%b%b%b%b %b asic %b %b %b %b miso %b irq_n %b asic_reset_n %b led %b",
                             $time, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc,
                             sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_bw_n,
                             sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_bw_n,
                             asic0_lane, asic0_clk, asic1_lane, asic1_clk, spi_miso, irq_n, asic_reset_n, led);
                unknown++;
            end
        end
        $display("four-state check: %0d of %0d samples with an unknown control output, %0.0f to %0.0f us",
                 unknown, samples, SETTLE_US, CHECK_US);
        $display("%0d passed, %0d failed", unknown == 0 ? 1 : 0, unknown == 0 ? 0 : 1);
        $finish;
    end

endmodule
