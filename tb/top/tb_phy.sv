// PHY model against the image's own RGMII receiver and PAUSE transmitter
`timescale 1ns / 1ps
module tb_phy;

    logic phy_reset_n = 1'b0;
    logic start = 1'b0;
    logic link_up = 1'b1;
    logic rxc, rx_ctl;
    logic [3:0] rxd;
    logic txc, tx_ctl;
    logic [3:0] txd;

    rgmii_phy #(.LINK(0), .PPM_BASE(-95.0), .PPM_SWING(5.0), .SWING_NS(50_000.0)) phy (
        .board_running(1'b1), .phy_reset_n, .link_up, .start, .rxc, .rx_ctl, .rxd, .txc, .tx_ctl, .txd);

    // receiver
    logic [7:0] rx_byte;
    logic       rx_dv, rx_er, inband_up, inband_duplex;
    logic [1:0] inband_speed;
    logic       rx_reset_n = 1'b0;

    rgmii_rx receiver (
        .rx_clk(rxc), .rx_reset_n, .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
        .rx_byte, .rx_dv, .rx_er, .inband_up, .inband_speed, .inband_duplex, .inband_ok());

    int received;
    int errors = 0;
    int frames = 0;
    logic in_frame = 1'b0;

    initial received = $fopen("received.txt", "w");

    always @(posedge rxc) begin
        if (rx_dv) begin
            if (!in_frame)
                $fwrite(received, "%02x", rx_byte);
            else
                $fwrite(received, " %02x", rx_byte);
            in_frame <= 1'b1;
            if (rx_er)
                errors++;
        end else if (in_frame) begin
            $fwrite(received, "\n");
            frames++;
            in_frame <= 1'b0;
        end
    end

    // transmitter
    logic gtx_clk = 1'b0, gtx_clk90 = 1'b0, gtx_reset_n = 1'b0;
    logic pause_request = 1'b0, config_toggle = 1'b0, sent_toggle;

    always #4.0 gtx_clk = !gtx_clk;
    initial begin
        #2.0;
        forever #4.0 gtx_clk90 = !gtx_clk90;
    end

    rgmii_tx transmitter (
        .gtx_clk, .gtx_clk90, .gtx_reset_n, .pause_request, .config_toggle,
        .config_mac(48'h0200_0000_0010), .config_quanta(16'h1234), .sent_toggle,
        .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd));

    initial begin
        #100;
        phy_reset_n = 1'b1;
        gtx_reset_n = 1'b1;
        #3_000;
        rx_reset_n = 1'b1;
        start = 1'b1;
        #20_000;
        pause_request = 1'b1;
        #30_000;
        pause_request = 1'b0;
        #(real'(2_000_000));
        $display("received %0d frames, %0d with RX_ER; PHY sent %0d, %0d PAUSE frames, %0d PHY errors, in-band up %b speed %b duplex %b",
                 frames, errors, phy.frames_sent, phy.pause_frames, phy.errors, inband_up, inband_speed, inband_duplex);
        if (errors == 0 && phy.errors == 0 && phy.pause_frames >= 2 && frames == phy.frames_sent &&
            inband_up && inband_speed == 2'b10 && inband_duplex)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $fclose(received);
        $finish;
    end

endmodule
