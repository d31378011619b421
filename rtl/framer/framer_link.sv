// Link side of one framer: formatter, return receiver, timing and credit, and
// the status word that crosses to the core
module framer_link
  import rphy_pkg::*;
  import framer_pkg::*;
#(
  parameter int COUNT_WIDTH = 10
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  link_config_t           settings,

  input  logic                   fifo_valid,
  output logic                   fifo_ready,
  output logic                   fifo_ready_next,
  input  fw_word_t               fifo_word,
  input  logic [COUNT_WIDTH-1:0] fifo_count,

  input  logic                   ret,
  output logic [15:0]            word,

  output link_status_t           status,
  input  logic                   status_take
);

  // return messages
  logic        message_valid;
  logic        message_error;
  logic [31:0] message;
  logic        frame_lock;

  framer_rx receiver (
    .clk           (clk),
    .reset_n       (reset_n),
    .ret           (ret),
    .message_valid (message_valid),
    .message_error (message_error),
    .message       (message),
    .frame_lock    (frame_lock)
  );

  // timing and credit
  logic        flush_request;
  sync_state_e state;
  logic        locked;
  logic        credit_ok;
  logic [7:0]  outstanding;
  logic        tick;
  logic [7:0]  symbol;
  logic [7:0]  consumed;
  logic        flush_done;
  logic        corrupt;
  logic        loss;
  logic        cw_sent;
  logic        cw_dropped;
  logic        symbol_sent;
  logic        flush_sent;
  logic        own_flush_sent;
  logic        discarded;
  logic        underrun;
  logic        cw_done;
  logic [7:0]  cw_done_seq;

  framer_timing timing (
    .clk            (clk),
    .reset_n        (reset_n),
    .settings       (settings),
    .message_valid  (message_valid),
    .message        (message),
    .own_flush_sent (own_flush_sent),
    .cw_sent        (cw_sent),
    .cw_dropped     (cw_dropped),
    .flush_request  (flush_request),
    .state          (state),
    .locked         (locked),
    .credit_ok      (credit_ok),
    .outstanding    (outstanding),
    .tick           (tick),
    .symbol         (symbol),
    .consumed       (consumed),
    .flush_done     (flush_done),
    .corrupt        (corrupt),
    .loss           (loss)
  );

  // bursts
  framer_tx #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) formatter (
    .clk             (clk),
    .reset_n         (reset_n),
    .fifo_valid      (fifo_valid),
    .fifo_ready      (fifo_ready),
    .fifo_ready_next (fifo_ready_next),
    .fifo_word       (fifo_word),
    .fifo_count      (fifo_count),
    .locked          (locked),
    .start_words     (settings.start_words),
    .credit_ok       (credit_ok),
    .flush_request   (flush_request),
    .cw_sent         (cw_sent),
    .cw_dropped      (cw_dropped),
    .symbol_sent     (symbol_sent),
    .flush_sent      (flush_sent),
    .own_flush_sent  (own_flush_sent),
    .discarded       (discarded),
    .underrun        (underrun),
    .cw_done         (cw_done),
    .cw_done_seq     (cw_done_seq),
    .word            (word)
  );

  // status word
  // Event counts are sent as increments since the last transfer, and a tick or
  // flush-done waits here until the next transfer takes it.
  logic [3:0]      counts [8];
  logic [7:0]      increments;
  logic            tick_pending;
  logic            flush_pending;
  logic            underrun_seen;
  logic [1:0]      done_count;
  logic [7:0]      done_seq;

  assign increments = {discarded, loss, corrupt, message_error, message_valid,
                       flush_sent, symbol_sent, cw_sent};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 8; i++)
        counts[i] <= '0;
      tick_pending  <= 1'b0;
      flush_pending <= 1'b0;
      underrun_seen <= 1'b0;
      done_count    <= '0;
      done_seq      <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (status_take)
          counts[i] <= {3'b0, increments[i]};
        else if (increments[i] && counts[i] != 4'hF)
          counts[i] <= counts[i] + 4'd1;
      end
      tick_pending  <= tick || (tick_pending && !status_take);
      flush_pending <= flush_done || (flush_pending && !status_take);
      underrun_seen <= underrun || (underrun_seen && !status_take);
      if (status_take)
        done_count <= {1'b0, cw_done};
      else if (cw_done && done_count != 2'd3)
        done_count <= done_count + 2'd1;
      if (cw_done) done_seq <= cw_done_seq;
    end
  end

  assign status = {locked, tick_pending, symbol, consumed, flush_pending, state,
                   frame_lock, outstanding, underrun_seen, counts[0], counts[1], counts[2],
                   counts[3], counts[4], counts[5], counts[6], counts[7], done_count, done_seq};

endmodule
