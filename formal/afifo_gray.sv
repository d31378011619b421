// Gray registers of afifo that cross: each changes at most one bit per clock of its own side
module afifo_gray #(
  parameter int    DEPTH           = 16,
  parameter bit    BLOCK_RAM       = 1'b0,
  parameter bit    OUTPUT_REGISTER = 1'b0,
  parameter bit    SHARED_RESET    = 1'b0,
  parameter bit    DIRECT_READ     = 1'b0,
  parameter bit    RESERVED        = 1'b0,
  parameter int    READ_COPIES     = 1
) (
  input logic wr_clk,
  input logic wr_reset_n,
  input logic wr_stopped,
  input logic wr_valid,
  input logic wr_data,
  input logic wr_hold,
  input logic wr_clear,
  input logic rd_clk,
  input logic rd_reset_n,
  input logic rd_stopped,
  input logic rd_ready,
  input logic rd_hold,
  input logic rd_clear
);

  localparam int AW = $clog2(DEPTH);

  afifo #(
    .WIDTH           (READ_COPIES * 4),
    .DEPTH           (DEPTH),
    .STYLE           (BLOCK_RAM ? "block" : "distributed"),
    .OUTPUT_REGISTER (OUTPUT_REGISTER),
    .SHARED_RESET    (SHARED_RESET),
    .DIRECT_READ     (DIRECT_READ),
    .RESERVED        (RESERVED),
    .READ_COPIES     (READ_COPIES)
  ) fifo (
    .wr_clk, .wr_reset_n, .wr_stopped, .wr_valid, .wr_ready(), .wr_data({READ_COPIES * 4{wr_data}}),
    .wr_count(), .wr_held(), .wr_pending(),
    .rd_clk, .rd_reset_n, .rd_stopped, .rd_valid(), .rd_ready, .rd_data(), .rd_count(), .rd_held(),
    .rd_pending(),
    .wr_hold, .wr_clear, .rd_hold, .rd_clear
  );

  function automatic logic one_step(input logic [AW:0] earlier, input logic [AW:0] later);
    logic [AW:0] changed;
    changed = earlier ^ later;
    return (changed & (changed - 1'b1)) == '0;
  endfunction

  // last value of each register, taken at its own clock
  // The FIFO's registers start from any value. A pointer is checked from the first clear of
  // its side on, because the domain reset at start-up clears it before the far side looks.
  logic [AW:0] wr_gray_last = '0, rd_gray_last = '0;
  logic        wr_cleared = 1'b0, rd_cleared = 1'b0;
  logic        wr_checked = 1'b0, rd_checked = 1'b0;
  logic        wr_restart_last = 1'b0, rd_restart_last = 1'b0;
  logic [1:0]  wr_phase_last = '0, rd_phase_last = '0;
  logic [1:0]  wr_echo_last = '0, rd_echo_last = '0;

  always_ff @(posedge wr_clk) begin
    wr_gray_last    <= fifo.wr_gray;
    wr_restart_last <= fifo.wr_restart;
    wr_cleared      <= wr_cleared || fifo.wr_restart;
    wr_checked      <= wr_cleared;
    wr_phase_last   <= fifo.wr_phase;
    wr_echo_last    <= fifo.wr_echo;
  end

  always_ff @(posedge rd_clk) begin
    rd_gray_last    <= fifo.rd_gray;
    rd_restart_last <= fifo.rd_restart;
    rd_cleared      <= rd_cleared || fifo.rd_restart;
    rd_checked      <= rd_cleared;
    rd_phase_last   <= fifo.rd_phase;
    rd_echo_last    <= fifo.rd_echo;
  end

  // A clear sets the pointer to zero in one step. The reset handshake holds the far side
  // across it, which the afifo bench checks and this proof does not.
  always_comb begin
    if (wr_checked)
      wr_pointer_step: assert (one_step(wr_gray_last, fifo.wr_gray) || wr_restart_last && fifo.wr_gray == '0);
    if (rd_checked)
      rd_pointer_step: assert (one_step(rd_gray_last, fifo.rd_gray) || rd_restart_last && fifo.rd_gray == '0);

    // each pointer register against its count in the FIFO's own code, which makes the proof inductive
    if (wr_cleared) begin
      assert (fifo.wr_gray == fifo.to_gray(fifo.wr_bin));
      assert (fifo.wr_gray_step == fifo.to_gray(fifo.wr_bin + 1'b1));
    end
    if (rd_cleared) begin
      assert (fifo.rd_gray == fifo.to_gray(fifo.rd_bin));
      assert (fifo.rd_gray_step == fifo.to_gray(fifo.rd_bin + 1'b1));
    end

    // request phases and echoes of the reset handshake
    if (!SHARED_RESET) begin
      assert (one_step((AW + 1)'(wr_phase_last), (AW + 1)'(fifo.wr_phase)));
      assert (one_step((AW + 1)'(rd_phase_last), (AW + 1)'(fifo.rd_phase)));
      wr_echo_step: assert (one_step((AW + 1)'(wr_echo_last), (AW + 1)'(fifo.wr_echo)));
      rd_echo_step: assert (one_step((AW + 1)'(rd_echo_last), (AW + 1)'(fifo.rd_echo)));
    end
  end

endmodule
