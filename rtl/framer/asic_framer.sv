// ASIC link framer of one channel. Builder words cross to link_sclk through the
// framer FIFO and leave as bursts on four lanes, while return messages bring the
// ASIC's symbol timing and consumed count back to the core. Status and settings
// cross through bundled-data handshakes that either domain's reset clears on both
// sides, so a reset of one side always starts the other from a clean state.
module asic_framer
  import rphy_pkg::*;
  import framer_pkg::*;
#(
  parameter int CHANNEL     = 0,
  parameter int FIFO_DEPTH  = 512,
  parameter int LANE_DELAY  = 0,
  parameter int CLOCK_DELAY = 40
) (
  // core side
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        fw_valid,
  output logic        fw_ready,
  input  fw_word_t    fw,
  output logic        timing_locked,
  output logic        symbol_tick,
  output logic [7:0]  symbol,
  output logic [7:0]  consumed,
  output logic        flush_done,
  output logic [1:0]  cw_done,
  output logic [7:0]  cw_done_seq,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wr,
  input  logic        bus_rd,
  output logic [31:0] bus_rdata,
  output logic        bus_ack,
  output logic        asic_reset_n,

  // link side
  input  logic        link_eclk,
  input  logic        link_sclk,
  input  logic        link_reset_n,

  // pins
  output logic [3:0]  asic_lane,
  output logic        asic_clk,
  input  logic        asic_ret
);

  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH) + 1;

  // framer FIFO
  logic                   wr_held;
  logic                   rd_held;
  logic                   fifo_valid;
  logic                   fifo_ready;
  logic [71:0]            fifo_data;
  logic [COUNT_WIDTH-1:0] fifo_count;
  logic [COUNT_WIDTH-1:0] fifo_level;

  // The write half takes the core reset through a kept register of this channel.
  // Synthesis would otherwise merge the reset-release registers of both channels'
  // FIFOs with every other one on the core reset, and one register would then
  // drive both write halves from opposite edges of the die. The register loads
  // core_reset_n rather than a constant 1, which is the same value, because a kept
  // register that loads a 1 draws all those other registers into itself instead.
  logic fifo_core_reset_n;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      fifo_core_reset_n <= 1'b0;
    else
      fifo_core_reset_n <= core_reset_n;
  end

  // The link domain's reset is registered once in this channel, so the synchronizer
  // in the reset controller drives one flip-flop that the placer keeps beside the
  // link side, wherever the synchronizer lands. The register is active high, as
  // the synchronizer's chain is, and loads the inverted reset rather than a 0 for
  // the same reason as the register above.
  logic link_local_reset;
  logic link_local_reset_n;

  (* keep *)
  always_ff @(posedge link_sclk or negedge link_reset_n) begin
    if (!link_reset_n)
      link_local_reset <= 1'b1;
    else
      link_local_reset <= !link_reset_n;
  end

  assign link_local_reset_n = !link_local_reset;

  // The FIFO's reset status outputs and the settings strobes are not needed here.
  /* verilator lint_off PINCONNECTEMPTY */
  afifo #(
    .WIDTH           (72),
    .DEPTH           (FIFO_DEPTH),
    .STYLE           ("block"),
    .OUTPUT_REGISTER (1'b1)
  ) framer_fifo (
    .wr_clk     (core_clk),
    .wr_reset_n (fifo_core_reset_n),
    .wr_stopped (1'b0),
    .wr_valid   (fw_valid),
    .wr_ready   (fw_ready),
    .wr_data    (fw),
    .wr_count   (fifo_level),
    .wr_held    (wr_held),
    .wr_pending (),
    .rd_clk     (link_sclk),
    .rd_reset_n (link_local_reset_n),
    .rd_stopped (1'b0),
    .rd_valid   (fifo_valid),
    .rd_ready   (fifo_ready),
    .rd_data    (fifo_data),
    .rd_count   (fifo_count),
    .rd_held    (rd_held),
    .rd_pending ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // crossing resets
  // Either domain's reset clears the crossing logic on both sides, and each side
  // leaves reset only after the FIFO handshake has released it. The far domain's
  // reset reaches each side only through the FIFO's hold, a register of that
  // side's clock, so the clear lands at one of its edges. An asynchronous clear
  // from the far domain could cut registers whose loads that clear does not
  // reset, such as the event outputs ahead of the IRQ capture and the builder.
  // Both start asserted, as their set value loads at configuration.
  /* verilator lint_off PROCASSINIT */
  logic core_side_reset = 1'b1;
  logic link_side_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic core_side_reset_n;
  logic link_side_reset_n;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      core_side_reset <= 1'b1;
    else
      core_side_reset <= wr_held;
  end

  always_ff @(posedge link_sclk or posedge link_local_reset) begin
    if (link_local_reset)
      link_side_reset <= 1'b1;
    else
      link_side_reset <= rd_held;
  end

  assign core_side_reset_n = !core_side_reset;
  assign link_side_reset_n = !link_side_reset;

  // settings to the link side
  link_config_t settings_core;
  link_config_t settings_link;

  localparam link_config_t SETTINGS_DEFAULT = {LOSS_PERIOD_DEFAULT, CREDIT_WINDOW_DEFAULT,
                                                START_WORDS_DEFAULT, 1'b0};

  /* verilator lint_off PINCONNECTEMPTY */
  framer_handshake #(
    .WIDTH       ($bits(link_config_t)),
    .RESET_VALUE (SETTINGS_DEFAULT)
  ) settings_crossing (
    .source_clk     (core_clk),
    .source_reset_n (core_side_reset_n),
    .source_data    (settings_core),
    .source_take    (),
    .dest_clk       (link_sclk),
    .dest_reset_n   (link_side_reset_n),
    .dest_far_held  (rd_held),
    .dest_data      (settings_link),
    .dest_load      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // status to the core
  link_status_t status_link;
  link_status_t status_core;
  logic         status_take;
  logic         status_load;

  framer_handshake #(
    .WIDTH ($bits(link_status_t))
  ) status_crossing (
    .source_clk     (link_sclk),
    .source_reset_n (link_side_reset_n),
    .source_data    (status_link),
    .source_take    (status_take),
    .dest_clk       (core_clk),
    .dest_reset_n   (core_side_reset_n),
    .dest_far_held  (wr_held),
    .dest_data      (status_core),
    .dest_load      (status_load)
  );

  // core side
  framer_regs #(
    .CHANNEL     (CHANNEL),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) registers (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .event_reset_n (core_side_reset_n),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_wr        (bus_wr),
    .bus_rd        (bus_rd),
    .bus_rdata     (bus_rdata),
    .bus_ack       (bus_ack),
    .status        (status_core),
    .status_load   (status_load),
    .fifo_level    (fifo_level),
    .settings      (settings_core),
    .timing_locked (timing_locked),
    .symbol_tick   (symbol_tick),
    .symbol        (symbol),
    .consumed      (consumed),
    .flush_done    (flush_done),
    .asic_reset_n  (asic_reset_n)
  );

  // codewords that left, for the latency monitor
  always_ff @(posedge core_clk or negedge core_side_reset_n) begin
    if (!core_side_reset_n) begin
      cw_done     <= '0;
      cw_done_seq <= '0;
    end else begin
      cw_done     <= status_load ? status_core.cw_done : 2'd0;
      cw_done_seq <= status_core.cw_done_seq;
    end
  end

  // link side
  // The read side takes nothing while its own logic is still in reset.
  logic [15:0]            word;
  logic                   skid_ready;
  logic                   head_valid;
  logic                   head_take;
  logic                   head_take_next;
  logic [71:0]            head_data;
  logic [1:0]             head_level;
  logic [COUNT_WIDTH-1:0] link_count;

  assign fifo_ready = skid_ready && link_side_reset_n;

  // The word count is registered and may run up to two words ahead of the
  // FIFO for a cycle, which only moves the start of a codeword burst.
  always_ff @(posedge link_sclk or negedge link_side_reset_n) begin
    if (!link_side_reset_n)
      link_count <= '0;
    else
      link_count <= fifo_count + COUNT_WIDTH'(head_level);
  end

  framer_skid #(
    .WIDTH (72)
  ) head (
    .clk            (link_sclk),
    .reset_n        (link_side_reset_n),
    .in_valid       (fifo_valid),
    .in_ready       (skid_ready),
    .in_data        (fifo_data),
    .out_valid      (head_valid),
    .out_ready      (head_take),
    .out_ready_next (head_take_next),
    .out_data       (head_data),
    .level          (head_level)
  );

  framer_link #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) link (
    .clk             (link_sclk),
    .reset_n         (link_side_reset_n),
    .settings        (settings_link),
    .fifo_valid      (head_valid),
    .fifo_ready      (head_take),
    .fifo_ready_next (head_take_next),
    .fifo_word       (fw_word_t'(head_data)),
    .fifo_count      (link_count),
    .ret             (asic_ret),
    .word            (word),
    .status          (status_link),
    .status_take     (status_take)
  );

  framer_phy #(
    .LANE_DELAY  (LANE_DELAY),
    .CLOCK_DELAY (CLOCK_DELAY)
  ) phy (
    .eclk     (link_eclk),
    .sclk     (link_sclk),
    .reset    (!link_local_reset_n),
    .word     (word),
    .lane     (asic_lane),
    .lane_clk (asic_clk)
  );

endmodule
