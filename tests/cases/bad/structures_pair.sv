// A level crossing through one sync_bit, for planted copies of the synchronizer
module planted_pair (
  input  logic clk_a,
  input  logic clk_b,
  input  logic reset_n,
  input  logic level,
  output logic level_b
);

  logic level_a;

  always_ff @(posedge clk_a) level_a <= level;

  sync_bit level_sync (.clk(clk_b), .reset_n(reset_n), .d(level_a), .q(level_b));

endmodule
