// One RGMII link: receiver and DEPI parser in its RXC domain, the link FIFO
// into the core, the PAUSE transmitter and the link's registers and counters.
module ingress_link
  import rphy_pkg::*;
#(
  parameter logic [15:0] BASE       = 16'h0100,
  parameter int          CORE_MHZ   = 75,
  parameter int          STABLE_US  = 100,
  parameter int          DATA_DELAY = 0
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        gtx_clk,
  input  logic        gtx_clk90,
  input  logic        gtx_reset_n,
  input  logic        rx_reset_n,
  output logic        rx_clk,
  output logic        rx_stopped,
  output logic        link_up,
  input  logic [15:0] now_us,

  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wr,
  input  logic        bus_rd,
  output logic [31:0] bus_rdata,
  output logic        bus_ack,

  output logic        lf_valid,
  input  logic        lf_ready,
  output lf_word_t    lf_word,
  output logic        lf_held,

  input  logic        end_event,
  input  logic [4:0]  end_code,
  input  logic        release_event,
  input  logic [4:0]  release_code,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  assign rx_clk = rgmii_rxc;

  // core side configuration and status
  logic        config_toggle, ignore_inband, pause_request;
  logic [47:0] mac;
  logic [15:0] quanta;
  logic        inband_up, inband_duplex, inband_ok;
  logic [1:0]  inband_speed;
  logic        rx_event_toggle, tx_sent_toggle;
  logic [4:0]  rx_event_code;
  logic [10:0] fifo_level;
  logic        rx_beat;

  link_control #(.BASE(BASE), .CORE_MHZ(CORE_MHZ), .STABLE_US(STABLE_US)) control (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_wr          (bus_wr),
    .bus_rd          (bus_rd),
    .bus_rdata       (bus_rdata),
    .bus_ack         (bus_ack),
    .rx_beat         (rx_beat),
    .rx_stopped      (rx_stopped),
    .inband_up       (inband_up),
    .inband_speed    (inband_speed),
    .inband_duplex   (inband_duplex),
    .link_up         (link_up),
    .rx_event_toggle (rx_event_toggle),
    .rx_event_code   (rx_event_code),
    .tx_sent_toggle  (tx_sent_toggle),
    .end_event       (end_event),
    .end_code        (end_code),
    .release_event   (release_event),
    .release_code    (release_code),
    .fifo_level      (fifo_level),
    .fifo_held       (lf_held),
    .pause_request   (pause_request),
    .config_toggle   (config_toggle),
    .mac             (mac),
    .quanta          (quanta),
    .ignore_inband   (ignore_inband)
  );

  // time base to the RX side as Gray code
  logic [15:0] now_gray;

  timebase_gray now_copy (.clk(core_clk), .now_us(now_us), .now_gray(now_gray));

  // RXC activity for the loss detector
  // The counter has no reset, because the RX domain is held in reset while
  // the detector waits for RXC to return.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] beat_count = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) beat_count <= beat_count + 1'b1;

  assign rx_beat = beat_count[2];

  // receive reset
  // The link's receive side resets from a kept register of its own, so the
  // synchronizer in the reset controller drives one flip-flop that the placer
  // keeps among the receive logic, wherever the synchronizer lands. The
  // register is set asynchronously, so a stopped RXC still holds the domain,
  // and it is active high for the same reason as the synchronizer's chain.
  logic rx_local_reset;
  logic rx_local_reset_n;

  (* keep *) always_ff @(posedge rx_clk or negedge rx_reset_n)
    if (!rx_reset_n) rx_local_reset <= 1'b1;
    else             rx_local_reset <= 1'b0;

  assign rx_local_reset_n = ~rx_local_reset;

  // The parser has a copy of its own with the same timing. From the one register the placer left
  // link 3's parser 7 ns of routing away, 37 rows from the receiver.
  logic parser_reset;

  (* keep *) always_ff @(posedge rx_clk or negedge rx_reset_n)
    if (!rx_reset_n) parser_reset <= 1'b1;
    else             parser_reset <= 1'b0;

  // receive capture
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  rgmii_rx #(.DATA_DELAY(DATA_DELAY)) receiver (
    .rx_clk        (rx_clk),
    .rx_reset_n    (rx_local_reset_n),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rx_byte       (rx_byte),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .inband_up     (inband_up),
    .inband_speed  (inband_speed),
    .inband_duplex (inband_duplex),
    .inband_ok     (inband_ok)
  );

  // receive side
  link_rx rx (
    .rx_clk        (rx_clk),
    .rx_reset_n    (rx_local_reset_n),
    .parser_reset_n (~parser_reset),
    .rx_stopped    (rx_stopped),
    .rx_byte       (rx_byte),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .inband_ok     (inband_ok),
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .config_toggle (config_toggle),
    .mac           (mac),
    .ignore_inband (ignore_inband),
    .now_gray      (now_gray),
    .lf_valid      (lf_valid),
    .lf_ready      (lf_ready),
    .lf_word       (lf_word),
    .lf_held       (lf_held),
    .fifo_level    (fifo_level),
    .event_toggle  (rx_event_toggle),
    .event_code    (rx_event_code)
  );

  // PAUSE transmitter
  // Each link releases its transmitter from a kept register of its own, so the gtx reset leaves the
  // reset controller on one short route a link instead of reaching every transmitter register.
  logic tx_reset_n;

  (* keep *) always_ff @(posedge gtx_clk or negedge gtx_reset_n)
    if (!gtx_reset_n) tx_reset_n <= 1'b0;
    else              tx_reset_n <= 1'b1;

  rgmii_tx transmitter (
    .gtx_clk       (gtx_clk),
    .gtx_clk90     (gtx_clk90),
    .gtx_reset_n   (tx_reset_n),
    .pause_request (pause_request),
    .config_toggle (config_toggle),
    .config_mac    (mac),
    .config_quanta (quanta),
    .sent_toggle   (tx_sent_toggle),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd)
  );

endmodule
