// Asynchronous FIFO with Gray pointers, kept in distributed RAM and read
// without an output register, so a pop moves only the read pointer. Each
// side has a hold input, which stands its pointers still and shows
// not-ready, and a clear input, which zeroes its pointers and its copy of
// the far pointer. A side is cleared only while the far side is held, and
// resumes only after the far side has cleared, so neither side ever acts on
// a multi-bit pointer step.
module sram_async_fifo #(
    parameter int WIDTH      = 8,
    parameter int DEPTH_LOG2 = 4,
    parameter bit RESERVED   = 1'b0     // writer has reserved room and keeps write_valid low while held
) (
    input  logic             write_clk,
    input  logic             write_hold,
    input  logic             write_clear,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,

    input  logic             read_clk,
    input  logic             read_hold,
    input  logic             read_clear,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);
    localparam int DEPTH = 1 << DEPTH_LOG2;
    typedef logic [DEPTH_LOG2:0] pointer_t;

    logic [WIDTH-1:0] mem [DEPTH];

    pointer_t write_bin, write_gray, read_gray_sync;
    pointer_t read_bin, read_gray, write_gray_sync;

    // write side
    // The full flag is registered like the read side's flag, against the far
    // pointer of this cycle. That pointer can only have moved on since, so
    // the flag errs towards full.
    logic full;
    pointer_t write_bin_ahead, write_gray_ahead, read_gray_limit;
    wire pointer_t write_bin_after = write_bin_ahead + 1'b1;

    assign read_gray_limit = {~read_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_sync[DEPTH_LOG2-2:0]};

    // A reserved FIFO is never written while full, and its ready only feeds
    // the bench's check, which must see the exact state.
    if (RESERVED) begin : g_exact
        assign write_ready = write_gray != read_gray_limit && !write_hold;
    end else begin : g_registered
        assign write_ready = !full && !write_hold;
    end
    wire write_take = RESERVED ? write_valid : write_valid && !write_hold && !full;

    always_ff @(posedge write_clk) begin
        if (write_take)
            mem[write_bin[DEPTH_LOG2-1:0]] <= write_data;
    end

    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_bin        <= '0;
            write_gray       <= '0;
            write_bin_ahead  <= pointer_t'(1);
            write_gray_ahead <= pointer_t'(1);
            full             <= 1'b0;
        end else begin
            if (write_take) begin
                write_bin        <= write_bin_ahead;
                write_gray       <= write_gray_ahead;
                write_bin_ahead  <= write_bin_after;
                write_gray_ahead <= write_bin_after ^ (write_bin_after >> 1);
            end
            full <= write_take ? write_gray_ahead == read_gray_limit : write_gray == read_gray_limit;
        end
    end

    sram_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
        .clk(write_clk), .clear(write_clear), .d(read_gray), .q(read_gray_sync)
    );

    // read side
    // The occupancy flag is registered and prepared for both outcomes of this
    // cycle's pop, with the next pointer kept ready in its own registers, so
    // the pop reaches only a multiplexer before the flag.
    sram_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
        .clk(read_clk), .clear(read_clear), .d(write_gray), .q(write_gray_sync)
    );

    logic available;
    pointer_t read_bin_ahead, read_gray_ahead;
    wire pointer_t read_bin_after = read_bin_ahead + 1'b1;

    assign read_valid = available && !read_hold;
    wire read_take = read_valid && read_ready;

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_bin        <= '0;
            read_gray       <= '0;
            read_bin_ahead  <= pointer_t'(1);
            read_gray_ahead <= pointer_t'(1);
            available       <= 1'b0;
        end else begin
            if (read_take) begin
                read_bin        <= read_bin_ahead;
                read_gray       <= read_gray_ahead;
                read_bin_ahead  <= read_bin_after;
                read_gray_ahead <= read_bin_after ^ (read_bin_after >> 1);
            end
            available <= read_take ? read_gray_ahead != write_gray_sync : read_gray != write_gray_sync;
        end
    end

    assign read_data = mem[read_bin[DEPTH_LOG2-1:0]];

    wire unused_read_bin = read_bin[DEPTH_LOG2];
    wire unused_write_bin = write_bin[DEPTH_LOG2];
endmodule
