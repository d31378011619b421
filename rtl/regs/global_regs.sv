// Global registers: identity, soft resets, interrupts and board-level controls
module global_regs #(
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
    input  logic        clk,
    input  logic        reset_n,

    input  logic [15:0] bus_addr,
    input  logic [31:0] bus_wdata,
    input  logic        bus_wr,
    input  logic        bus_rd,
    output logic [31:0] bus_rdata,
    output logic        bus_ack,
    input  logic        bus_timeout,

    input  logic [15:0] now_us,
    input  logic [3:0]  pll_locked,
    input  logic [3:0]  link_up,
    input  logic [1:0]  timing_locked,
    input  logic [8:0]  domain_in_reset,
    input  logic [31:0] irq_events,

    output logic [8:0]  soft_reset,
    output logic [3:0]  sram_throttle,
    output logic [4:0]  led,
    output logic        irq
);

    localparam logic [31:0] ID = 32'h5250_4859;

    localparam logic [7:0] REG_ID           = 8'h00;
    localparam logic [7:0] REG_VERSION      = 8'h01;
    localparam logic [7:0] REG_SCRATCH      = 8'h02;
    localparam logic [7:0] REG_SOFT_RESET   = 8'h03;
    localparam logic [7:0] REG_RESET_STATUS = 8'h04;
    localparam logic [7:0] REG_IRQ_STATUS   = 8'h05;
    localparam logic [7:0] REG_IRQ_MASK     = 8'h06;
    localparam logic [7:0] REG_THROTTLE     = 8'h07;
    localparam logic [7:0] REG_TIME         = 8'h08;
    localparam logic [7:0] REG_BUS_ERRORS   = 8'h09;
    localparam logic [7:0] REG_STATUS       = 8'h0A;
    localparam logic [7:0] REG_LED          = 8'h0C;

    logic        selected;
    logic [7:0]  offset;
    logic [31:0] scratch;
    logic [31:0] irq_status;
    logic [31:0] irq_mask;
    logic [31:0] bus_errors;
    logic        led_override;
    logic [4:0]  led_value;

    assign selected = (bus_addr[15:8] == 8'h00);

    // lock status crosses from the PLL and reference clock
    // The copies take no reset, so led[1] shows the locks while the core is held.
    logic [3:0] pll_locked_sync;

    for (genvar i = 0; i < 4; i++) begin : g_lock_sync
        sync_bit lock_sync (
            .clk     (clk),
            .reset_n (1'b1),
            .d       (pll_locked[i]),
            .q       (pll_locked_sync[i])
        );
    end
    assign offset   = bus_addr[7:0];

    // writes and interrupt capture
    // An event that arrives in the same cycle as the host clears its bit stays set, so no
    // event is lost to a clear.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scratch       <= '0;
            irq_status    <= '0;
            irq_mask      <= '0;
            bus_errors    <= '0;
            soft_reset    <= '0;
            sram_throttle <= '0;
            led_override  <= 1'b0;
            led_value     <= '0;
        end else begin
            soft_reset <= '0;
            if (bus_timeout)
                bus_errors <= bus_errors + 32'd1;

            if (selected && bus_wr) begin
                case (offset)
                    REG_SCRATCH:    scratch <= bus_wdata;
                    REG_SOFT_RESET: soft_reset <= bus_wdata[8:0];
                    REG_IRQ_MASK:   irq_mask <= bus_wdata;
                    REG_THROTTLE:   sram_throttle <= bus_wdata[3:0];
                    REG_LED: begin
                        led_override <= bus_wdata[31];
                        led_value    <= bus_wdata[4:0];
                    end
                    default: ;
                endcase
            end

            if (selected && bus_wr && offset == REG_IRQ_STATUS)
                irq_status <= (irq_status & ~bus_wdata) | irq_events;
            else
                irq_status <= irq_status | irq_events;
        end
    end

    // reads
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bus_rdata <= '0;
            bus_ack   <= 1'b0;
        end else begin
            bus_ack   <= selected && (bus_wr || bus_rd);
            bus_rdata <= '0;
            if (selected && bus_rd) begin
                case (offset)
                    REG_ID:           bus_rdata <= ID;
                    REG_VERSION:      bus_rdata <= VERSION;
                    REG_SCRATCH:      bus_rdata <= scratch;
                    REG_RESET_STATUS: bus_rdata <= {23'd0, domain_in_reset};
                    REG_IRQ_STATUS:   bus_rdata <= irq_status;
                    REG_IRQ_MASK:     bus_rdata <= irq_mask;
                    REG_THROTTLE:     bus_rdata <= {28'd0, sram_throttle};
                    REG_TIME:         bus_rdata <= {16'd0, now_us};
                    REG_BUS_ERRORS:   bus_rdata <= bus_errors;
                    REG_STATUS:       bus_rdata <= {22'd0, timing_locked, link_up, pll_locked_sync};
                    REG_LED:          bus_rdata <= {led_override, 26'd0, led_value};
                    default:          bus_rdata <= '0;
                endcase
            end
        end
    end

    // status LEDs
    always_comb begin
        if (led_override)
            led = led_value;
        else
            led = {timing_locked[1], timing_locked[0], |link_up, &pll_locked_sync, 1'b1};
    end

    assign irq = |(irq_status & irq_mask);

endmodule
