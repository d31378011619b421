// I/O pipeline of one 32-bit ZBT bank, placed beside the bank's pins. It
// loads each operation from the port's common stage into its own issue
// register, then into the I/O cells, drives the write data two cycles after
// the address, and returns read data a fixed six cycles after the operation
// arrives. It never stalls, so two instances fed from one common stage stay
// in lockstep.
module sram_bank (
    input  logic        clk,
    input  logic        clk_capture,
    input  logic        rst,

    input  logic        op_valid,
    input  logic        op_write,
    input  logic [18:0] op_addr,
    input  logic [31:0] op_data,

    output logic [31:0] rdata,
    output logic        retired,

    output logic        sram_clk_pin,
    output logic        ce_n,
    output logic        we_n,
    output logic        adv_ld_n,
    output logic        oe_n,
    output logic [18:0] addr,
    output logic [3:0]  bw_n,
    output logic [31:0] dq_o,
    output logic [31:0] dq_t,
    input  logic [31:0] dq_i
);
    // issue register
    // Every register in this module is kept. The two banks hold identical
    // control registers, and the per-pin registers repeat one value, but each
    // copy must stay beside its own pins rather than be merged.
    logic        issue_valid, issue_write, issue_release;
    logic [18:0] issue_addr;
    logic [31:0] issue_data;

    (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid   <= 1'b0;
            issue_write   <= 1'b0;
            issue_release <= 1'b1;
        end else begin
            issue_valid   <= op_valid;
            issue_write   <= op_valid && op_write;
            issue_release <= !(op_valid && op_write);
        end
        issue_addr <= op_addr;
        issue_data <= op_data;
    end

    // forwarded clock
    // The SRAM clock leaves inverted, so address and control launched on the
    // rising edge arrive half a cycle ahead of the SRAM's rising edge.
    ODDRX1F forward_clock (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk_pin));

    // address and control in the I/O registers
    (* syn_useioff *) logic        ce_n_io, we_n_io;
    (* syn_useioff *) logic [18:0] addr_io;

    (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
            ce_n_io <= 1'b1;
            we_n_io <= 1'b1;
        end else begin
            ce_n_io <= !issue_valid;
            we_n_io <= !issue_write;
        end
        addr_io <= issue_addr;
    end

    assign ce_n = ce_n_io;
    assign we_n = we_n_io;
    assign addr = addr_io;

    // static controls
    // These outputs only follow the reset, and synthesis would merge a plain register of
    // the reset with any other one in the domain, which then no longer fits the I/O cell.
    // An output DDR cell with both halves equal is an I/O register that is never merged.
    ODDRX1F adv_ld_register (.SCLK(clk), .RST(1'b0), .D0(rst), .D1(rst), .Q(adv_ld_n));
    ODDRX1F oe_register (.SCLK(clk), .RST(1'b0), .D0(rst), .D1(rst), .Q(oe_n));

    for (genvar i = 0; i < 4; i++) begin : byte_write
        ODDRX1F bw_register (.SCLK(clk), .RST(1'b0), .D0(rst), .D1(rst), .Q(bw_n[i]));
    end

    // write data, two cycles behind the address
    logic [31:0] write_data_1, write_data_2;

    (* keep *) always_ff @(posedge clk) begin
        write_data_1 <= issue_data;
        write_data_2 <= write_data_1;
    end

    // release flag fan-out
    // The flag goes through one register per group of eight pins and then one
    // per pin, because the DQ pins spread along most of one edge of the device
    // and a single register cannot reach them all in a cycle. For the same
    // reason the reset stops at issue_release: a reset releases the pins two
    // cycles later, after any write data already on its way, as in normal
    // operation. The copies start released after configuration.
    for (genvar g = 0; g < 4; g++) begin : dq_group
        /* verilator lint_off PROCASSINIT */
        logic release_1 = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *) always_ff @(posedge clk)
            release_1 <= issue_release;
    end

    // DQ output, enable and capture registers
    // All three registers of a DQ pin share the pin's I/O clock, so the data
    // and enable are launched by the capture phase as well. Launched there,
    // they change about 2.2 ns after the SRAM clock edge at the pins, between
    // the SRAM's earliest output turn-on and latest turn-off.
    logic [31:0] capture_io;

    for (genvar i = 0; i < 32; i++) begin : dq_pin
        /* verilator lint_off PROCASSINIT */
        logic release_2 = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *) always_ff @(posedge clk)
            release_2 <= dq_group[i / 8].release_1;

        (* syn_useioff *) logic out_io;
        (* syn_useioff *) logic release_io;
        (* syn_useioff *) logic in_io;

        (* keep *) always_ff @(posedge clk_capture) begin
            out_io     <= write_data_2[i];
            release_io <= release_2;
            in_io      <= dq_i[i];
        end

        assign dq_o[i]       = out_io;
        assign dq_t[i]       = release_io;
        assign capture_io[i] = in_io;
    end

    // bring read data into clk
    // The capture edge comes about three quarters of a cycle after the clk
    // edge, so the data goes through a falling-edge register first.
    logic [31:0] read_fall;

    (* keep *) always_ff @(negedge clk)
        read_fall <= capture_io;

    (* keep *) always_ff @(posedge clk)
        rdata <= read_fall;

    // retire each write after its data cycle
    logic [4:1] write_age;

    (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
            write_age <= '0;
            retired   <= 1'b0;
        end else begin
            write_age <= {write_age[3:1], issue_write};
            retired   <= write_age[4];
        end
    end
endmodule
