// Two-word register stage on the framer FIFO's read side, so the FIFO's read
// strobe comes from a flop and not from the formatter's decisions
module framer_skid #(
  parameter int WIDTH = 72
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  input  logic             out_ready_next,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       level
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             pop;
  logic             out_valid_next;
  logic             spare_valid_next;
  logic             out_free;

  assign in_ready = !spare_valid;
  assign take     = in_valid && in_ready;
  assign pop      = out_valid && out_ready;
  assign level    = 2'(out_valid) + 2'(spare_valid);

  assign out_valid_next   = pop ? spare_valid || take : out_valid || take;
  assign spare_valid_next = pop ? spare_valid && take : spare_valid || (take && out_valid);

  // out_free is !out_valid || out_ready a cycle early, formed from the next values of both, so
  // the output register's enable comes straight from a flop. The bench checks that the two agree.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      out_free    <= 1'b1;
    end else begin
      out_valid   <= out_valid_next;
      spare_valid <= spare_valid_next;
      out_free    <= !out_valid_next || out_ready_next;
    end
  end

  // The output register loads whenever it is free and the spare register whenever it is
  // empty. A word loaded that way while nothing valid arrives is never marked valid.
  always_ff @(posedge clk) begin
    if (out_free)
      out_data <= spare_valid ? spare_data : in_data;
    if (!spare_valid)
      spare_data <= in_data;
  end

endmodule
