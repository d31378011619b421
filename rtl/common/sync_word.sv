// Word taken into this domain on a toggle. The source holds the word still
// and then steps the toggle, so the word has settled for two cycles by the
// time the synchronized toggle moves and loads it.
module sync_word #(
    parameter int WIDTH            = 8,
    parameter bit LOAD_AFTER_RESET = 1'b0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             toggle,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q,
    output logic             changed
);

    logic toggle_seen, toggle_last, captured;

    // The toggle's copy and its last level run through our reset, so the
    // first cycle out of it compares against the level the source holds now.
    // A level left from before the reset then counts as no change.
    sync_bit toggle_sync (.clk(clk), .reset_n(1'b1), .d(toggle), .q(toggle_seen));

    always_ff @(posedge clk) toggle_last <= toggle_seen;

    assign changed = toggle_seen != toggle_last;

    // With LOAD_AFTER_RESET the first cycle out of reset also loads, which
    // picks up a word written while this domain was held.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            captured <= 1'b0;
            q        <= '0;
        end else begin
            captured <= 1'b1;
            if (changed || (LOAD_AFTER_RESET && !captured))
                q <= d;
        end
    end

endmodule
