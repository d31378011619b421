// Planted fault for the reset check: a clk_b register asserts a clear of clk_a event
// registers, and a clk_a register on the clk_a reset alone samples them
module planted_event_clear (
  input  logic clk_a,
  input  logic clk_b,
  input  logic reset_n,
  input  logic stop_b,
  input  logic event_in,
  output logic seen
);

  // one reset per clock
  logic reset_a_n;
  logic reset_b_n;

  reset_sync reset_a (.clk(clk_a), .reset_n_in(reset_n), .reset_n(reset_a_n));
  reset_sync reset_b (.clk(clk_b), .reset_n_in(reset_n), .reset_n(reset_b_n));

  // clear of the events, asserted from clk_b
  logic running_b;
  logic event_reset_n;

  always_ff @(posedge clk_b or negedge reset_b_n) begin
    if (!reset_b_n)
      running_b <= 1'b0;
    else
      running_b <= !stop_b;
  end

  reset_sync event_reset (.clk(clk_a), .reset_n_in(reset_a_n && running_b), .reset_n(event_reset_n));

  logic event_flag;

  always_ff @(posedge clk_a or negedge event_reset_n) begin
    if (!event_reset_n)
      event_flag <= 1'b0;
    else
      event_flag <= event_in;
  end

  always_ff @(posedge clk_a or negedge reset_a_n) begin
    if (!reset_a_n)
      seen <= 1'b0;
    else if (event_flag)
      seen <= 1'b1;
  end

endmodule
