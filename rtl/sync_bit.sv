// Two-stage synchronizer for levels and Gray codes
module sync_bit #(
    parameter logic RESET_VALUE = 1'b0,
    parameter int   WIDTH       = 1,
    parameter bit   SYNC_RESET  = 1'b0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] meta;

    // A Gray pointer's copy is cleared with its own side of the crossing,
    // which is a register of this domain, so that reset is taken at the edge.
    if (SYNC_RESET) begin : g_sync_reset
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                meta <= {WIDTH{RESET_VALUE}};
                q    <= {WIDTH{RESET_VALUE}};
            end else begin
                meta <= d;
                q    <= meta;
            end
        end
    end else begin : g_async_reset
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                meta <= {WIDTH{RESET_VALUE}};
                q    <= {WIDTH{RESET_VALUE}};
            end else begin
                meta <= d;
                q    <= meta;
            end
        end
    end

endmodule
