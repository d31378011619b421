// Per-domain resets: board reset and PLL loss reset everything, soft resets one domain
//
// Each domain's reset is asserted asynchronously and released on its own clock. A soft reset
// from the host is stretched in core_clk by a counter that only the board reset clears, so
// the host can reset the core domain that holds the register port. An RX domain is also held
// while the ingress unit reports its RXC stopped; its release then waits for the clock.
module reset_ctrl #(
    parameter int STRETCH = 16
) (
    input  logic       reset_n,
    input  logic [3:0] pll_locked,

    input  logic       core_clk,
    input  logic       gtx_clk,
    input  logic [3:0] rx_clk,
    input  logic       sram_clk,
    input  logic [1:0] link_sclk,

    input  logic [8:0] soft_reset,
    input  logic [3:0] rx_stopped,

    output logic       core_reset_n,
    output logic       gtx_reset_n,
    output logic [3:0] rx_reset_n,
    output logic       sram_reset_n,
    output logic [1:0] link_reset_n,
    output logic       board_reset_n,
    output logic [8:0] domain_in_reset
);

    logic board_n;
    logic board_core_n;

    assign board_n = reset_n & (&pll_locked);

    reset_sync board_sync (
        .clk        (core_clk),
        .reset_n_in (board_n),
        .reset_n    (board_core_n)
    );

    assign board_reset_n = board_core_n;

    // soft reset stretchers
    logic [8:0] hold;

    for (genvar d = 0; d < 9; d++) begin : g_stretch
        logic [$clog2(STRETCH+1)-1:0] count;

        always_ff @(posedge core_clk or negedge board_core_n) begin
            if (!board_core_n)
                count <= '0;
            else if (soft_reset[d])
                count <= ($clog2(STRETCH+1))'(STRETCH);
            else if (count != '0)
                count <= count - 1'b1;
        end

        assign hold[d] = (count != '0);
    end

    // domain synchronizers
    logic [8:0] request_n;
    logic [8:0] domain_n;
    logic [8:0] domain_clk;

    assign domain_clk = {link_sclk, sram_clk, rx_clk, gtx_clk, core_clk};

    for (genvar d = 0; d < 9; d++) begin : g_domain
        if (d >= 2 && d <= 5) begin : g_rx
            assign request_n[d] = board_n & ~hold[d] & ~rx_stopped[d-2];
        end else begin : g_other
            assign request_n[d] = board_n & ~hold[d];
        end

        reset_sync domain_sync (
            .clk        (domain_clk[d]),
            .reset_n_in (request_n[d]),
            .reset_n    (domain_n[d])
        );

        // The domain's own reset is only sampled here, for the status register.
        /* verilator lint_off SYNCASYNCNET */
        sync_bit #(.RESET_VALUE(1'b1)) status_sync (
            .clk     (core_clk),
            .reset_n (board_core_n),
            .d       (~domain_n[d]),
            .q       (domain_in_reset[d])
        );
        /* verilator lint_on SYNCASYNCNET */
    end

    assign core_reset_n = domain_n[0];
    assign gtx_reset_n  = domain_n[1];
    assign rx_reset_n   = domain_n[5:2];
    assign sram_reset_n = domain_n[6];
    assign link_reset_n = domain_n[8:7];

endmodule
