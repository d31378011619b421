// Microsecond time base for arrival stamps, holds and timeouts
module timebase #(
    parameter int CYCLES_PER_US = 75
) (
    input  logic        clk,
    input  logic        reset_n,
    output logic [15:0] now_us
);

    logic [$clog2(CYCLES_PER_US)-1:0] prescale;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            prescale <= '0;
            now_us   <= '0;
        end else if (prescale == ($clog2(CYCLES_PER_US))'(CYCLES_PER_US - 1)) begin
            prescale <= '0;
            now_us   <= now_us + 16'd1;
        end else begin
            prescale <= prescale + 1'b1;
        end
    end

endmodule

// Gray copy of the time base for a synchronizer in another clock domain
/* verilator lint_off DECLFILENAME */
module timebase_gray (
    input  logic        clk,
    input  logic [15:0] now_us,
    output logic [15:0] now_gray
);

    // Kept, so that synthesis joins the copy neither with another link's nor with a unit's own
    // register of now_us, whose top bit is the same.
    (* keep *) always_ff @(posedge clk) now_gray <= now_us ^ (now_us >> 1);

endmodule
/* verilator lint_on DECLFILENAME */
