// Four-state check of the control outputs after reset, for Icarus
`timescale 1ns / 1ps
module tb_xcheck;

    localparam real REF_HALF  = 20.0;
    localparam real CHECK_US  = 150.0;
    localparam real SETTLE_US = 30.0;
    localparam real SPI_HALF  = 50.0;
    localparam real CS_HIGH   = 40.0;
    localparam [31:0] ID_VALUE = 32'h5250_4859;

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
    wire         spi_sclk;
    wire         spi_cs_n;
    wire         spi_mosi;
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

    spi_host #(.HALF_PERIOD(SPI_HALF)) host (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

    // check
    int samples = 0;
    int unknown = 0;

    // +plant_unknown leaves one LED undriven, to show the check failing
    initial
        if ($test$plusargs("plant_unknown"))
            force led[4] = 1'bx;

    // +plant_miso_driven drives MISO from the port whatever CS_n does, as release 1.0 did
    initial
        if ($test$plusargs("plant_miso_driven"))
            force spi_miso = dut.miso_data;

    // MISO released while CS_n is high and known while it is low
    // The pins are compared 10 ps after either changes, so the release in the same time step as
    // CS_n rising is not taken for a driven line.
    logic miso_checking = 1'b0;
    int   miso_events = 0;
    int   miso_faults = 0;
    int   frames = 0;
    int   read_bits = 0;

    always @(spi_cs_n or spi_miso or posedge miso_checking) begin
        #(0.01);
        if (miso_checking) begin
            miso_events++;
            if ((spi_cs_n === 1'b1 && spi_miso !== 1'bz) ||
                (spi_cs_n === 1'b0 && spi_miso !== 1'b0 && spi_miso !== 1'b1)) begin
                if (miso_faults < 10)
                    $display("MISO %b while CS_n is %b at %0.2f ns", spi_miso, spi_cs_n, $realtime);
                miso_faults++;
            end
        end
    end

    always @(posedge spi_cs_n)
        if (miso_checking)
            frames++;

    always @(posedge spi_sclk)
        if (miso_checking && !spi_cs_n) begin
            read_bits++;
            if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
                if (miso_faults < 10)
                    $display("MISO %b sampled by the host at %0.2f ns", spi_miso, $realtime);
                miso_faults++;
            end
        end

    // Three read frames, the last two with the shortest CS_n high time between them. Each word
    // must be ID, so every bit the host took was driven.
    logic [31:0] words [3];
    logic        words_right = 1'b0;
    logic        miso_right;

    initial begin
        #(2_000.0 + SETTLE_US * 1000.0);
        miso_checking = 1'b1;
        host.begin_read(16'h0000);
        host.receive_word(words[0]);
        host.end_frame();
        #(10_000.0);
        for (int k = 1; k < 3; k++) begin
            host.begin_read(16'h0000);
            host.receive_word(words[k]);
            #(SPI_HALF);
            host.cs_n = 1'b1;
            #(CS_HIGH);
        end
        host.end_frame();
        words_right = words[0] == ID_VALUE && words[1] == ID_VALUE && words[2] == ID_VALUE;
    end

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
                  irq_n, asic_reset_n, led} === 1'bx) begin
                if (unknown < 10)
                    $display("unknown control output at %0t ns: txc %b tx_ctl %b txd %h mdc %b sram_a %b%b%b%b%b %b sram_b %b%b%b%b%b %b asic %b %b %b %b irq_n %b asic_reset_n %b led %b",
                             $time, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc,
                             sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_bw_n,
                             sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_bw_n,
                             asic0_lane, asic0_clk, asic1_lane, asic1_clk, irq_n, asic_reset_n, led);
                unknown++;
            end
        end
        $display("four-state check: %0d of %0d samples with an unknown control output, %0.0f to %0.0f us",
                 unknown, samples, SETTLE_US, CHECK_US);

        // A MISO check that saw no frame, no host sample or a wrong word fails as well
        miso_right = miso_faults == 0 && frames == 3 && read_bits == 3 * 64 && words_right;
        $display("MISO check: %0d faults in %0d changes, %0d frames, %0d bits sampled, words %h %h %h",
                 miso_faults, miso_events, frames, read_bits, words[0], words[1], words[2]);
        $display("%0d passed, %0d failed", int'(unknown == 0) + int'(miso_right),
                 int'(unknown != 0) + int'(!miso_right));
        $finish;
    end

endmodule
