// Planted fault for the structure check: a register beside the second stage taps the
// first stage of an unchanged sync_bit
module planted_second_load (
  input  logic clk_a,
  input  logic clk_b,
  input  logic reset_n,
  input  logic level,
  output logic level_b,
  output logic early_b
);

  logic level_a;

  always_ff @(posedge clk_a) level_a <= level;

  sync_bit level_sync (.clk(clk_b), .reset_n(reset_n), .d(level_a), .q(level_b));

  always_ff @(posedge clk_b) early_b <= level_sync.meta;

endmodule
