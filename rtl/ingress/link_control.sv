// Core-side control of one link: its registers and counters, the RXC loss
// detector and the PAUSE water marks. Counter events from the RX, TX and DMA
// sides are added into a small LUT RAM one per cycle, which the register bus
// also reads.
module link_control
  import ingress_pkg::*;
#(
  parameter logic [15:0] BASE       = 16'h0100,
  parameter int          CORE_MHZ   = 75,
  parameter int          STABLE_US  = 100
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wr,
  input  logic        bus_rd,
  output logic [31:0] bus_rdata,
  output logic        bus_ack,

  input  logic        rx_beat,
  output logic        rx_stopped,

  input  logic        inband_up,
  input  logic [1:0]  inband_speed,
  input  logic        inband_duplex,
  output logic        link_up,

  input  logic        rx_event_toggle,
  input  logic [4:0]  rx_event_code,
  input  logic        tx_sent_toggle,
  input  logic        end_event,
  input  logic [4:0]  end_code,
  input  logic        release_event,
  input  logic [4:0]  release_code,

  input  logic [10:0] fifo_level,
  input  logic        fifo_held,
  output logic        pause_request,

  output logic        config_toggle,
  output logic [47:0] mac,
  output logic [15:0] quanta,
  output logic        ignore_inband
);

  localparam int LOSS_CYCLES   = 2 * CORE_MHZ;
  localparam int STABLE_CYCLES = STABLE_US * CORE_MHZ;

  localparam logic [5:0] REG_MAC_HIGH = 6'h00;
  localparam logic [5:0] REG_MAC_LOW  = 6'h01;
  localparam logic [5:0] REG_CONTROL  = 6'h02;
  localparam logic [5:0] REG_WATER    = 6'h03;
  localparam logic [5:0] REG_STATUS   = 6'h04;

  // The bus is registered on entry, so its decode starts from our own
  // registers. Writes and reads take effect a cycle later.
  logic        write_q, read_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= bus_wr;
      read_q  <= bus_rd;
    end

  always_ff @(posedge clk) begin
    addr_q  <= bus_addr;
    wdata_q <= bus_wdata;
  end

  logic       in_window;
  logic [5:0] offset;
  logic       counter_addr;

  // offsets 0x30 to 0x3F are left to the MDIO master
  assign in_window    = addr_q[15:6] == BASE[15:6] && addr_q[5:4] != 2'b11;
  assign offset       = addr_q[5:0];
  assign counter_addr = offset[5:4] == 2'b01 || offset[5:4] == 2'b10;

  // RXC loss detector
  // RXC is seen through bit 2 of a free-running counter in its own domain.
  // The link counts as stopped after 2 us without a step, and as running
  // again only after STABLE_US without a gap.
  logic                              beat;
  logic                              beat_last;
  logic [$clog2(LOSS_CYCLES+1)-1:0]  quiet;
  logic [$clog2(STABLE_CYCLES+1)-1:0] steady;

  // The beat's copy runs through our reset, so no step is seen at its release.
  sync_bit beat_sync (.clk(clk), .reset_n(1'b1), .d(rx_beat), .q(beat));

  always_ff @(posedge clk) beat_last <= beat;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      quiet      <= '0;
      steady     <= '0;
      rx_stopped <= 1'b1;
    end else begin
      if (beat != beat_last) quiet <= '0;
      else if (quiet != LOSS_CYCLES[$bits(quiet)-1:0]) quiet <= quiet + 1'b1;

      if (quiet == LOSS_CYCLES[$bits(quiet)-1:0]) begin
        steady     <= '0;
        rx_stopped <= 1'b1;
      end else if (steady != STABLE_CYCLES[$bits(steady)-1:0]) begin
        steady <= steady + 1'b1;
      end else begin
        rx_stopped <= 1'b0;
      end
    end

  // link status
  logic       up_sync, duplex_sync;
  logic [1:0] speed_sync;

  sync_bit up_s     (.clk(clk), .reset_n(reset_n), .d(inband_up),       .q(up_sync));
  sync_bit speed0_s (.clk(clk), .reset_n(reset_n), .d(inband_speed[0]), .q(speed_sync[0]));
  sync_bit speed1_s (.clk(clk), .reset_n(reset_n), .d(inband_speed[1]), .q(speed_sync[1]));
  sync_bit duplex_s (.clk(clk), .reset_n(reset_n), .d(inband_duplex),   .q(duplex_sync));

  assign link_up = up_sync && speed_sync == 2'b10 && !rx_stopped;

  // configuration registers
  logic        pause_enable;
  logic [10:0] high_water, low_water;
  logic        pause_state;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      mac           <= '0;
      quanta        <= 16'h0200;
      pause_enable  <= 1'b1;
      ignore_inband <= 1'b0;
      high_water    <= 11'd512;
      low_water     <= 11'd256;
    end else if (write_q && in_window) begin
      case (offset)
        REG_MAC_HIGH: mac[47:32] <= wdata_q[15:0];
        REG_MAC_LOW:  mac[31:0]  <= wdata_q;
        REG_CONTROL: begin
          pause_enable  <= wdata_q[0];
          ignore_inband <= wdata_q[1];
          quanta        <= wdata_q[31:16];
        end
        REG_WATER: begin
          high_water <= wdata_q[10:0];
          low_water  <= wdata_q[26:16];
        end
        default: ;
      endcase
    end

  // settings toggle to the transmitter and the receiver
  // The toggle is left out of our reset, since the copies would otherwise see a
  // reset that clears it as a change only after an odd number of writes. It
  // steps once in the second cycle out of reset instead, so both copies take
  // the reset values whatever the earlier writes were.
  logic config_started, config_started_last;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) config_started <= 1'b0;
    else          config_started <= 1'b1;

  /* verilator lint_off PROCASSINIT */
  logic config_step = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    config_started_last <= config_started;
    if ((config_started && !config_started_last)
        || (write_q && in_window && (offset == REG_MAC_HIGH || offset == REG_MAC_LOW || offset == REG_CONTROL)))
      config_step <= !config_step;
  end

  assign config_toggle = config_step;

  // PAUSE water marks, with hysteresis
  // The request is a register because it crosses to gtx_clk.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pause_state   <= 1'b0;
      pause_request <= 1'b0;
    end else begin
      if (fifo_level >= high_water) pause_state <= 1'b1;
      else if (fifo_level <= low_water) pause_state <= 1'b0;
      pause_request <= pause_state && pause_enable;
    end

  // counter events
  logic       rx_changed, tx_seen, tx_last;
  logic       rx_pending, tx_pending, end_pending, release_pending;
  logic [4:0] rx_code, end_slot, release_slot;

  sync_word #(.WIDTH(5)) rx_event (
    .clk     (clk),
    .reset_n (reset_n),
    .toggle  (rx_event_toggle),
    .d       (rx_event_code),
    .q       (rx_code),
    .changed (rx_changed)
  );

  // A reset of ours clears the counters and sets rx_stopped, which holds the RX domain until RXC
  // has run for STABLE_US. The parser keeps an event that waits for the crossing through a reset
  // of its own domain, so while RXC is stopped the event of a frame that ended before our reset can
  // fire when RXC returns. RX events are therefore taken only once rx_stopped has fallen after our
  // reset. The parser is held until then and raises no event of its own, so none is lost.
  logic rx_counting;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)         rx_counting <= 1'b0;
    else if (!rx_stopped) rx_counting <= 1'b1;

  // The transmitter keeps its toggle through its own reset, and our copy and
  // its last level run through ours, so neither reset alone counts a frame.
  sync_bit tx_toggle_sync (.clk(clk), .reset_n(1'b1), .d(tx_sent_toggle), .q(tx_seen));

  always_ff @(posedge clk) tx_last <= tx_seen;

  // counter RAM, cleared after reset
  // The choice of event is registered, and the next cycle reads, adds and
  // writes back. A bus read takes a cycle that has no event.
  logic [31:0] counters [COUNTERS];
  logic [5:0]  sweep;
  logic        sweeping;
  logic [4:0]  pick_addr, count_addr;
  logic        pick_now, count_now, read_now, read_waiting, read_slot;
  logic [4:0]  read_code;

  assign sweeping = !sweep[5];

  always_comb begin
    pick_now  = 1'b0;
    pick_addr = read_code;
    if (!sweeping) begin
      if (end_pending) begin
        pick_now  = 1'b1;
        pick_addr = end_slot;
      end else if (release_pending) begin
        pick_now  = 1'b1;
        pick_addr = release_slot;
      end else if (rx_pending) begin
        pick_now  = 1'b1;
        pick_addr = rx_code;
      end else if (tx_pending) begin
        pick_now  = 1'b1;
        pick_addr = CNT_TX_PAUSE;
      end
    end
  end

  assign read_slot = read_waiting && !sweeping && !pick_now;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      count_now  <= 1'b0;
      read_now   <= 1'b0;
      count_addr <= '0;
    end else begin
      count_now  <= pick_now;
      read_now   <= read_slot;
      count_addr <= sweeping ? sweep[4:0] : pick_addr;
    end

  logic [31:0] ram_value;

  assign ram_value = counters[count_addr];

  always_ff @(posedge clk)
    if (sweeping) counters[sweep[4:0]] <= '0;
    else if (count_now) counters[count_addr] <= ram_value + 1'b1;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sweep       <= '0;
      rx_pending  <= 1'b0;
      tx_pending  <= 1'b0;
      end_pending     <= 1'b0;
      release_pending <= 1'b0;
      end_slot    <= '0;
      release_slot <= '0;
    end else begin
      if (sweeping) sweep <= sweep + 1'b1;

      // Each source holds one event. The DMA sources see at most one event
      // every two cycles and are served first.
      if (end_event) begin
        end_pending <= 1'b1;
        end_slot    <= end_code;
      end else if (pick_now && end_pending) begin
        end_pending <= 1'b0;
      end

      if (release_event) begin
        release_pending <= 1'b1;
        release_slot    <= release_code;
      end else if (pick_now && !end_pending && release_pending) begin
        release_pending <= 1'b0;
      end

      if (rx_changed && rx_counting) rx_pending <= 1'b1;
      else if (pick_now && !end_pending && !release_pending && rx_pending) rx_pending <= 1'b0;

      if (tx_seen != tx_last) tx_pending <= 1'b1;
      else if (pick_now && !end_pending && !release_pending && !rx_pending) tx_pending <= 1'b0;
    end

  // register reads
  logic [31:0] status;

  assign status = {5'd0, fifo_level, 9'd0, fifo_held, pause_request, rx_stopped,
                   duplex_sync, speed_sync, up_sync};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      bus_ack      <= 1'b0;
      bus_rdata    <= '0;
      read_waiting <= 1'b0;
      read_code    <= '0;
    end else begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
      if (read_q && in_window && counter_addr) begin
        read_waiting <= 1'b1;
        read_code    <= {offset[5], offset[3:0]};
      end else if (read_q && in_window) begin
        bus_ack <= 1'b1;
        case (offset)
          REG_MAC_HIGH: bus_rdata <= {16'd0, mac[47:32]};
          REG_MAC_LOW:  bus_rdata <= mac[31:0];
          REG_CONTROL:  bus_rdata <= {quanta, 14'd0, ignore_inband, pause_enable};
          REG_WATER:    bus_rdata <= {5'd0, low_water, 5'd0, high_water};
          REG_STATUS:   bus_rdata <= status;
          default:      bus_rdata <= '0;
        endcase
      end else if (write_q && in_window) begin
        bus_ack <= 1'b1;
      end
      if (read_slot) read_waiting <= 1'b0;
      if (read_now) begin
        bus_ack   <= 1'b1;
        bus_rdata <= ram_value;
      end
    end

endmodule
