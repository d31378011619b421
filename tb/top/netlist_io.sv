// ECP5 I/O cell (TRELLIS_IO) of a synthesized netlist, simulation model
//
// The installed library's model compares T with 'z', so Verilator takes T for a tristate net
// and refuses the top-level I/O, and we use this one instead. B is the pad, I drives it while T
// is low and O reads it back.
`timescale 1ns / 1ps
module netlist_io #(
    parameter DIR = "INPUT"
) (
    inout  wire  B,
    input  logic I,
    input  logic T,
    output logic O
);

    if (DIR == "INPUT") begin : g_input
        assign B = 1'bz;
        assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
        assign B = T ? 1'bz : I;
        assign O = 1'bx;
    end else if (DIR == "BIDIR") begin : g_bidir
        assign B = T ? 1'bz : I;
        assign O = B;
    end else begin : g_unknown
        initial $fatal(1, "netlist_io %m: unknown DIR %s", DIR);
    end

endmodule
