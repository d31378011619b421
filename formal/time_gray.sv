// Gray copy of the time base: at most one bit changed per clock, except at a board reset
module time_gray (
  input logic clk,
  input logic board_n
);

  // The reset comes through a synchronizer, as reset_ctrl's board_sync gives it, so it is
  // asserted across at least one clock edge however short the board request.
  logic        reset_n;
  logic [15:0] now_us, now_gray;

  reset_sync board_sync (.clk, .reset_n_in(board_n), .reset_n);
  timebase time_base (.clk, .reset_n, .now_us);
  timebase_gray copy (.clk, .now_us, .now_gray);

  function automatic logic one_step(input logic [15:0] earlier, input logic [15:0] later);
    logic [15:0] changed;
    changed = earlier ^ later;
    return (changed & (changed - 1'b1)) == '0;
  endfunction

  // last values, taken at the clock
  // Every register starts from any value, so the copy is checked from the second edge on.
  logic [15:0] gray_last = '0, now_last = '0;
  logic        reset_last = 1'b0;
  logic [1:0]  edges = '0;

  always_ff @(posedge clk) begin
    gray_last  <= now_gray;
    now_last   <= now_us;
    reset_last <= !reset_n;
    if (edges != 2'd2) edges <= edges + 1'b1;
  end

  // The reset takes the copy to zero in one step. Every domain is then in reset, and the RX
  // domains stay held until 100 us after the core, which reset_ctrl and the ingress unit's loss
  // detector see to and this proof does not cover.
  always_comb begin
    assert (edges != 2'd3);
    if (edges == 2'd2)
      now_gray_step: assert (one_step(gray_last, now_gray) || reset_last && now_gray == '0);

    // the copy against the count, which makes the proof inductive
    if (edges != 2'd0) begin
      assert (now_gray == (now_last ^ (now_last >> 1)));
      assert (!reset_n || now_us == now_last || now_us == now_last + 16'd1);
    end
  end

endmodule
