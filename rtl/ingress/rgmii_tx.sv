// RGMII transmitter of one link: sends 802.3x PAUSE frames and is otherwise
// idle. A PAUSE with the configured quanta goes out when the link FIFO passes
// its high-water mark and again every half quanta while it stays above, and a
// PAUSE with zero quanta goes out once the FIFO has drained below low water.
module rgmii_tx
  import ingress_pkg::*;
(
  input  logic        gtx_clk,
  input  logic        gtx_clk90,
  input  logic        gtx_reset_n,

  input  logic        pause_request,
  input  logic        config_toggle,
  input  logic [47:0] config_mac,
  input  logic [15:0] config_quanta,

  output logic        sent_toggle,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  // configuration from the core
  // The core holds the values steady and then steps the toggle. The capture
  // after reset picks up the values written while this domain was held.
  logic        pause_on;
  logic [47:0] mac;
  logic [15:0] quanta;

  sync_bit pause_sync (.clk(gtx_clk), .reset_n(gtx_reset_n), .d(pause_request), .q(pause_on));

  /* verilator lint_off PINCONNECTEMPTY */
  sync_word #(.WIDTH(64), .LOAD_AFTER_RESET(1'b1)) config_capture (
    .clk     (gtx_clk),
    .reset_n (gtx_reset_n),
    .toggle  (config_toggle),
    .d       ({config_mac, config_quanta}),
    .q       ({mac, quanta}),
    .changed ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // frame sequencing
  // The byte for index n is looked up in one cycle and leaves, or enters the
  // CRC, in the next, so the FCS bytes see the CRC of every byte before them.
  localparam int FRAME_BYTES = 72;
  localparam int GAP_BYTES   = 12;

  logic        sending, paused_sent, refresh_due;
  logic [6:0]  index, index_last;
  logic        byte_live;
  logic [20:0] refresh;
  logic [31:0] crc;
  logic [7:0]  byte_last;
  logic        start_on, start_off;

  assign start_on  = pause_on && (!paused_sent || refresh_due);
  assign start_off = !pause_on && paused_sent;

  // The first 26 bytes (preamble to quanta) are loaded at the start and
  // shifted out, and the pad that follows is zero.
  localparam int HEAD_BYTES = 26;

  logic [8*HEAD_BYTES-1:0] head;
  logic [15:0]             start_quanta;

  assign start_quanta = start_on ? quanta : 16'h0000;

  logic [7:0] tx_byte;
  logic       tx_en, tx_last;

  always_ff @(posedge gtx_clk or negedge gtx_reset_n)
    if (!gtx_reset_n) begin
      sending      <= 1'b0;
      paused_sent  <= 1'b0;
      refresh_due  <= 1'b0;
      index        <= '0;
      index_last   <= '0;
      byte_live    <= 1'b0;
      byte_last    <= '0;
      head         <= '0;
      refresh      <= '0;
      crc          <= '1;
      tx_byte      <= '0;
      tx_en        <= 1'b0;
      tx_last      <= 1'b0;
    end else begin
      if (refresh != '0) refresh <= refresh - 1'b1;
      if (refresh == 21'd1) refresh_due <= 1'b1;

      // lookup stage
      byte_live  <= sending && index < 7'(FRAME_BYTES);
      index_last <= index;
      byte_last  <= head[8*HEAD_BYTES-1 -: 8];
      head       <= {head[8*HEAD_BYTES-9:0], 8'h00};

      if (!sending) begin
        if (start_on || start_off) begin
          sending      <= 1'b1;
          index        <= '0;
          head         <= {{7{8'h55}}, 8'hD5, 48'h0180_C200_0001, mac, 16'h8808, 16'h0001, start_quanta};
          paused_sent  <= start_on;
          refresh_due  <= 1'b0;
          // Refresh after half the pause time: quanta x 512 bit times is
          // quanta x 64 cycles, and half of it quanta x 32.
          refresh      <= {quanta, 5'd0} | 21'd1;
        end
      end else begin
        index <= index + 1'b1;
        if (index == 7'(FRAME_BYTES + GAP_BYTES - 1))
          sending <= 1'b0;
      end

      // output stage
      tx_en   <= byte_live;
      tx_last <= byte_live && index_last == 7'(FRAME_BYTES - 1);
      if (!byte_live) begin
        tx_byte <= 8'h00;
        crc     <= '1;
      end else begin
        case (index_last)
          7'd68:   tx_byte <= ~crc[7:0];
          7'd69:   tx_byte <= ~crc[15:8];
          7'd70:   tx_byte <= ~crc[23:16];
          7'd71:   tx_byte <= ~crc[31:24];
          default: tx_byte <= byte_last;
        endcase
        if (index_last >= 7'd8 && index_last < 7'd68) crc <= crc32_byte(crc, byte_last);
      end
    end

  // frames sent, to the core's counter
  // A frame counts on the edge at which the ODDRX1F registers take its last FCS byte, since from
  // there a reset of this domain no longer cuts it short. The count reads the same tx_en register
  // that feeds TX_CTL, so a reset that clears it in time both cuts the frame and skips the count.
  // The toggle is left out of our reset, since a toggle cleared by a reset of
  // this domain alone would reach the core as one more frame.
  /* verilator lint_off PROCASSINIT */
  logic sent_step = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge gtx_clk)
    if (tx_en && tx_last)
      sent_step <= !sent_step;

  assign sent_toggle = sent_step;

  // DDR outputs, TXC forwarded from the 90 degree clock
  ODDRX1F txc_ddr (.SCLK(gtx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F ctl_ddr (.SCLK(gtx_clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

  for (genvar b = 0; b < 4; b++) begin : g_txd
    ODDRX1F txd_ddr (.SCLK(gtx_clk), .RST(1'b0), .D0(tx_byte[b]), .D1(tx_byte[4 + b]), .Q(rgmii_txd[b]));
  end

endmodule
