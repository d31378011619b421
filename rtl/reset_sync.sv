// Reset synchronizer, asserted asynchronously and released on the clock
module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_n
);

    // The chain holds the reset active high, so its last stage drives the set-reset inputs of the
    // domain's flip-flops directly. Synthesis folds the inversion below into them, where an
    // active-low chain would leave one inverter LUT in front of the whole domain. The chain starts
    // asserted, as the flip-flops' set value loads at configuration.
    logic [STAGES-1:0] asserted = '1;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in)
            asserted <= '1;
        else
            asserted <= {asserted[STAGES-2:0], 1'b0};
    end

    assign reset_n = ~asserted[STAGES-1];

endmodule
