// Two-entry stream register with registered valid and ready
//
// The output side sees only the main register, and the input side sees only the skid flag, so
// neither ready nor valid passes through this stage combinationally. A word that arrives while
// the main register is held waits in the skid register. Clear empties both in the same cycle
// and wins over a word offered in that cycle.
module egress_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             advance;

  assign in_ready = !skid_valid;
  assign advance  = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (advance)
      out_data <= skid_valid ? skid_data : in_data;
    if (!skid_valid && !advance)
      skid_data <= in_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (clear) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

endmodule
