// Symbol timing and credit. Timing is taken after a run of symbol-start messages
// with consecutive symbol numbers, then the ASIC is told to drop its queue and the
// consumed count of its flush-done message becomes the credit base. While locked,
// a count that moves further than the codewords outstanding is thrown away with
// its message, and a silence of one loss period drops timing again.
module framer_timing
  import framer_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  // the start level belongs to the formatter
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_config_t settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         message_valid,
  // sync and CRC-8 were checked by the receiver
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  message,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         own_flush_sent,
  input  logic         cw_sent,
  input  logic         cw_dropped,

  output logic         flush_request,
  output sync_state_e  state,
  output logic         locked,
  output logic         credit_ok,
  output logic [7:0]   outstanding,

  output logic         tick,
  output logic [7:0]   symbol,
  output logic [7:0]   consumed,
  output logic         flush_done,
  output logic         corrupt,
  output logic         loss
);

  // message stages
  // A message is held two cycles while its count step and symbol step are
  // formed and compared. Nothing they use moves before the next message.
  logic       held;
  logic       checked;
  logic       symbol_start;
  logic       flush_flag;
  logic [7:0] message_symbol;
  logic [7:0] message_consumed;
  logic [7:0] advance;
  logic [7:0] outstanding_held;
  logic [7:0] sent;
  logic       count_ok;
  logic       symbol_next;
  logic [7:0] last_symbol;

  assign outstanding = sent - consumed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held             <= 1'b0;
      symbol_start     <= 1'b0;
      flush_flag       <= 1'b0;
      message_symbol   <= '0;
      message_consumed <= '0;
      advance          <= '0;
      outstanding_held <= '0;
      checked          <= 1'b0;
      count_ok         <= 1'b0;
      symbol_next      <= 1'b0;
    end else begin
      held        <= message_valid;
      checked     <= held;
      count_ok    <= advance <= outstanding_held;
      symbol_next <= message_symbol == last_symbol + 8'd1;
      if (message_valid) begin
        symbol_start     <= message[25];
        flush_flag       <= message[24];
        message_symbol   <= message[23:16];
        message_consumed <= message[15:8];
        advance          <= message[15:8] - consumed;
        outstanding_held <= outstanding;
      end
    end
  end

  // lock sequence
  // The silence timer is loaded with one less than the loss period and runs out
  // when it passes zero, so its top bit is the expiry flag and no wide compare
  // sits in front of the state.
  logic [20:0] silence_left;
  logic [2:0]  run;
  logic        flush_out;
  logic [4:0]  flush_wait;
  logic        expired;
  logic [2:0]  run_next;
  logic [20:0] silence_load;

  assign expired      = silence_left[20];
  assign silence_load = 21'(settings.loss_period) - 21'd1;
  assign run_next     = (run != 3'd0 && symbol_next) ? run + 3'd1 : 3'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state         <= SYNC_HUNT;
      locked        <= 1'b0;
      sent          <= '0;
      consumed      <= '0;
      symbol        <= '0;
      silence_left  <= 21'(LOSS_PERIOD_DEFAULT) - 21'd1;
      run           <= '0;
      last_symbol   <= '0;
      flush_request <= 1'b0;
      flush_out     <= 1'b0;
      flush_wait    <= '0;
      tick          <= 1'b0;
      flush_done    <= 1'b0;
      corrupt       <= 1'b0;
      loss          <= 1'b0;
      credit_ok     <= 1'b0;
    end else begin
      credit_ok <= outstanding < settings.credit_window;
      tick       <= 1'b0;
      flush_done <= 1'b0;
      corrupt    <= 1'b0;
      loss       <= 1'b0;

      if (!expired)
        silence_left <= silence_left - 21'd1;

      if (cw_sent != cw_dropped)
        sent <= cw_sent ? sent + 8'd1 : sent - 8'd1;

      if (own_flush_sent) begin
        flush_request <= 1'b0;
        flush_out     <= 1'b1;
        flush_wait    <= '0;
      end

      if (settings.asic_reset || expired) begin
        if (state == SYNC_LOCKED)
          loss <= 1'b1;
        state         <= SYNC_HUNT;
        locked        <= 1'b0;
        silence_left  <= silence_load;
        run           <= '0;
        flush_request <= 1'b0;
        flush_out     <= 1'b0;
      end else if (checked) begin
        case (state)
          SYNC_HUNT: begin
            if (symbol_start) begin
              silence_left <= silence_load;
              last_symbol <= message_symbol;
              run         <= run_next;
              if (run_next == 3'(LOCK_RUN)) begin
                state         <= SYNC_FLUSH;
                flush_request <= 1'b1;
                flush_out     <= 1'b0;
              end
            end
          end

          // Only a flush-done that follows our own flush burst sets the base. The hunt
          // before it lasts four symbols, so an older flush has long been answered.
          SYNC_FLUSH: begin
            if (symbol_start)
              silence_left <= silence_load;
            if (flush_out) begin
              if (flush_flag) begin
                state     <= SYNC_LOCKED;
                locked    <= 1'b1;
                consumed  <= message_consumed;
                sent      <= message_consumed;
                symbol    <= message_symbol;
                flush_out <= 1'b0;
              end else if (flush_wait == 5'(FLUSH_RETRY_MESSAGES - 1)) begin
                flush_request <= 1'b1;
                flush_out     <= 1'b0;
              end else begin
                flush_wait <= flush_wait + 5'd1;
              end
            end
          end

          default: begin
            if (!count_ok) begin
              corrupt <= 1'b1;
            end else begin
              consumed <= message_consumed;
              if (symbol_start) begin
                silence_left <= silence_load;
                symbol  <= message_symbol;
                tick    <= 1'b1;
              end
              if (flush_flag)
                flush_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
