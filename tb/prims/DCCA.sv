// ECP5 primary clock buffer with glitch-free enable, simulation model
`timescale 1ns / 1ps
module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);

    // The enable is taken while the clock is low, so the output never shortens a pulse. It starts
    // set, as a buffer whose CE is tied high passes its input from configuration on.
    logic enable = 1'b1;

    always @(negedge CLKI)
        enable <= CE;

    assign CLKO = CLKI & enable;

endmodule
