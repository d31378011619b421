// Receive side of one link behind the capture registers: the configuration
// brought into the RX domain, the DEPI parser and the link FIFO into the core
module link_rx
  import rphy_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        parser_reset_n,
  input  logic        rx_stopped,
  input  logic [7:0]  rx_byte,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic        inband_ok,

  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        config_toggle,
  input  logic [47:0] mac,
  input  logic        ignore_inband,
  input  logic [15:0] now_gray,

  output logic        lf_valid,
  input  logic        lf_ready,
  output lf_word_t    lf_word,
  output logic        lf_held,
  output logic [10:0] fifo_level,

  output logic        event_toggle,
  output logic [4:0]  event_code
);

  // configuration into the RX domain
  logic        rx_ignore_inband, link_ok;
  logic [47:0] rx_mac;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_word #(.WIDTH(49), .LOAD_AFTER_RESET(1'b1)) config_capture (
    .clk     (rx_clk),
    .reset_n (rx_reset_n),
    .toggle  (config_toggle),
    .d       ({mac, ignore_inband}),
    .q       ({rx_mac, rx_ignore_inband}),
    .changed ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign link_ok = rx_ignore_inband || inband_ok;

  // parser
  logic     fifo_valid, fifo_ready, fifo_held;
  lf_word_t fifo_word;

  depi_rx parser (
    .clk          (rx_clk),
    .reset_n      (parser_reset_n),
    .rx_byte_in   (rx_byte),
    .rx_dv_in     (rx_dv),
    .rx_er_in     (rx_er),
    .link_ok      (link_ok),
    .mac          (rx_mac),
    .now_gray     (now_gray),
    .fifo_valid   (fifo_valid),
    .fifo_ready   (fifo_ready),
    .fifo_word    (fifo_word),
    .fifo_held    (fifo_held),
    .event_toggle (event_toggle),
    .event_code   (event_code)
  );

  // link FIFO
  // The write count and the pending flags are not needed here: the water
  // marks use the core-side count, and the reset controller waits on nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] wr_count;
  logic        wr_pending, rd_pending;
  /* verilator lint_on UNUSEDSIGNAL */

  afifo #(.WIDTH($bits(lf_word_t)), .DEPTH(1024), .STYLE("block")) link_fifo (
    .wr_clk     (rx_clk),
    .wr_reset_n (rx_reset_n),
    .wr_stopped (rx_stopped),
    .wr_valid   (fifo_valid),
    .wr_ready   (fifo_ready),
    .wr_data    (fifo_word),
    .wr_count   (wr_count),
    .wr_held    (fifo_held),
    .wr_pending (wr_pending),
    .rd_clk     (core_clk),
    .rd_reset_n (core_reset_n),
    .rd_stopped (1'b0),
    .rd_valid   (lf_valid),
    .rd_ready   (lf_ready),
    .rd_data    (lf_word),
    .rd_count   (fifo_level),
    .rd_held    (lf_held),
    .rd_pending (rd_pending)
  );

endmodule
