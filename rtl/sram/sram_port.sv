// Core-side port of the two SRAM banks: the clock crossings, the weighted
// arbiter and the rejoining of read data. One arbiter issues every operation
// into a stage common to both banks, and both bank pipelines have the same
// fixed latency, so the banks run in lockstep and bank A's half of a read word
// always meets bank B's half in the same cycle. Read requests are accepted only
// against free space in the read-data FIFO, and one reset handshake, a request
// and an echoed acknowledge each way, holds and clears every crossing.
module sram_port #(
    parameter int WRITE_DEPTH_LOG2   = 4,
    parameter int REQUEST_DEPTH_LOG2 = 4,
    parameter int RDATA_DEPTH_LOG2   = 4,
    parameter int READ_LATENCY       = 8
) (
    // core domain
    input  logic        core_clk,
    input  logic        core_rst,
    output logic        core_rst_ack,

    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [18:0] wr_addr,
    input  logic [63:0] wr_data,

    input  logic        rd_valid,
    output logic        rd_ready,
    input  logic [18:0] rd_addr,
    input  logic [3:0]  rd_tag,

    output logic        rdata_valid,
    input  logic        rdata_ready,
    output logic [63:0] rdata,
    output logic [3:0]  rdata_tag,

    output logic [15:0] retired_count_a,
    output logic [15:0] retired_count_b,
    output logic        sram_flush,
    output logic [15:0] dropped_writes,
    input  logic [3:0]  throttle,

    // SRAM domain
    input  logic        sram_clk,
    input  logic        sram_rst,
    output logic        sram_rst_ack,

    output logic        op_valid,
    output logic        op_write,
    output logic [18:0] op_addr,
    output logic [63:0] op_data,

    input  logic [31:0] bank_a_rdata,
    input  logic [31:0] bank_b_rdata,
    input  logic        bank_a_retired,
    input  logic        bank_b_retired
);
    localparam int RDATA_DEPTH = 1 << RDATA_DEPTH_LOG2;

    // reset handshake
    // Each side sends its domain reset, stretched by two cycles, and echoes
    // the far side's request once it holds its own half of every crossing.
    // A side is held while its own reset, the far request, or the echo of
    // its own request is present. It clears its pointers on the echo or on
    // the far request, when the far side is known to be held, and the
    // stretch makes that clear land no later than the request is withdrawn.
    logic core_rst_delayed, sram_rst_delayed;
    logic core_request, sram_request;
    logic sram_request_at_core, core_request_at_sram;
    logic core_echo, sram_echo;

    always_ff @(posedge core_clk) begin
        core_rst_delayed <= core_rst;
        core_request     <= core_rst || core_rst_delayed;
    end

    always_ff @(posedge sram_clk) begin
        sram_rst_delayed <= sram_rst;
        sram_request     <= sram_rst || sram_rst_delayed;
    end

    // The request and acknowledge synchronizers take no reset, because they
    // pass the handshake while their own domain is in reset.
    sync_bit sram_request_sync (.clk(core_clk), .reset_n(1'b1), .d(sram_request), .q(sram_request_at_core));
    sync_bit core_request_sync (.clk(sram_clk), .reset_n(1'b1), .d(core_request), .q(core_request_at_sram));

    always_ff @(posedge core_clk) sram_echo <= sram_request_at_core;
    always_ff @(posedge sram_clk) core_echo <= core_request_at_sram;

    sync_bit core_ack_sync (.clk(core_clk), .reset_n(1'b1), .d(core_echo), .q(core_rst_ack));
    sync_bit sram_ack_sync (.clk(sram_clk), .reset_n(1'b1), .d(sram_echo), .q(sram_rst_ack));

    // The ports are blocked from a register that the core reset sets at once,
    // so they show not-ready from the first cycle of a reset without the reset
    // running through their ready logic. A request from the SRAM side blocks
    // them straight from its synchronizer.
    logic block_held;
    logic core_hold, core_clear, sram_hold, sram_clear;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) block_held <= 1'b1;
        else          block_held <= core_rst_ack || sram_request_at_core;
    end

    wire core_block = block_held || sram_request_at_core;

    always_ff @(posedge core_clk) begin
        core_hold  <= core_block;
        core_clear <= core_rst_ack || sram_request_at_core;
    end

    always_ff @(posedge sram_clk) begin
        sram_hold  <= sram_rst || sram_rst_ack || core_request_at_sram;
        sram_clear <= sram_rst_ack || core_request_at_sram;
    end

    // core-to-SRAM FIFOs
    logic        write_fifo_ready, request_fifo_ready;
    logic        write_pending, request_pending;
    logic        write_offer, request_offer, write_take, request_take;
    logic [18:0] write_pending_addr, request_pending_addr;
    logic [63:0] write_pending_data;
    logic [3:0]  request_pending_tag;
    logic        credit;

    // The write FIFO's word is read at four copies of its read pointer, so no single pointer
    // reaches all 21 RAM cells. One copy for each cell spread the pop over 84 enables and failed.
    /* verilator lint_off PINCONNECTEMPTY */
    afifo #(.WIDTH(19 + 64), .DEPTH(1 << WRITE_DEPTH_LOG2), .STYLE("distributed"), .SHARED_RESET(1'b1),
            .DIRECT_READ(1'b1), .READ_COPIES(4)) write_fifo (
        .wr_clk(core_clk), .wr_reset_n(1'b1), .wr_stopped(1'b0),
        .wr_valid(wr_valid && !core_block), .wr_ready(write_fifo_ready), .wr_data({wr_addr, wr_data}),
        .wr_count(), .wr_held(), .wr_pending(),
        .rd_clk(sram_clk), .rd_reset_n(1'b1), .rd_stopped(1'b0),
        .rd_valid(write_pending), .rd_ready(write_offer), .rd_data({write_pending_addr, write_pending_data}),
        .rd_count(), .rd_held(), .rd_pending(),
        .wr_hold(core_hold), .wr_clear(core_clear), .rd_hold(sram_hold), .rd_clear(sram_clear)
    );

    afifo #(.WIDTH(19 + 4), .DEPTH(1 << REQUEST_DEPTH_LOG2), .STYLE("distributed"), .SHARED_RESET(1'b1),
            .DIRECT_READ(1'b1)) request_fifo (
        .wr_clk(core_clk), .wr_reset_n(1'b1), .wr_stopped(1'b0),
        .wr_valid(rd_valid && credit && !core_block), .wr_ready(request_fifo_ready), .wr_data({rd_addr, rd_tag}),
        .wr_count(), .wr_held(), .wr_pending(),
        .rd_clk(sram_clk), .rd_reset_n(1'b1), .rd_stopped(1'b0),
        .rd_valid(request_pending), .rd_ready(request_offer), .rd_data({request_pending_addr, request_pending_tag}),
        .rd_count(), .rd_held(), .rd_pending(),
        .wr_hold(core_hold), .wr_clear(core_clear), .rd_hold(sram_hold), .rd_clear(sram_clear)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign wr_ready = write_fifo_ready && !core_block;
    assign rd_ready = request_fifo_ready && credit && !core_block;

    // read credit
    // One free entry of the read-data FIFO is taken by each accepted request
    // and returned by each word delivered. The flag that gates acceptance is
    // registered, with both outcomes of this cycle's request prepared.
    logic [RDATA_DEPTH_LOG2:0] free_entries;
    wire rdata_take = rdata_valid && rdata_ready;
    wire [RDATA_DEPTH_LOG2:0] free_kept  = free_entries + rdata_take;
    wire [RDATA_DEPTH_LOG2:0] free_taken = free_entries + rdata_take - 1'b1;
    wire request_take_core = rd_valid && rd_ready;

    // The flag is taken from compares on the count alone, so no adder sits
    // between the handshakes and the flag.
    wire free_none = free_entries == '0;
    wire free_one  = free_entries == 1;

    always_ff @(posedge core_clk) begin
        if (core_clear) begin
            free_entries <= RDATA_DEPTH[RDATA_DEPTH_LOG2:0];
            credit       <= 1'b1;
        end else begin
            free_entries <= request_take_core ? free_taken : free_kept;
            if (request_take_core)
                credit <= rdata_take ? !free_none : !free_one;
            else
                credit <= !free_none || rdata_take;
        end
    end

    // throttle and weighted slots
    // The arbiter skips the first `throttle` cycles of every ten. Open slots
    // run through a pattern of nineteen, ten owned by writes and nine by
    // reads; an owner without work leaves its slot to the other side.
    logic [3:0] throttle_sram, throttle_limit;
    logic [3:0] slot_cycle;
    logic [4:0] slot_pattern;

    // The setting crosses as a word behind a toggle that steps on every change, so sram_clk never
    // takes a mix of two values. The copy has no reset and follows the register through a core
    // reset as well, and the SRAM side takes the word again after every hold.
    /* verilator lint_off PROCASSINIT */
    logic [3:0] throttle_word   = '0;
    logic       throttle_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clk) begin
        throttle_word <= throttle;
        if (throttle != throttle_word) throttle_toggle <= !throttle_toggle;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    sync_word #(.WIDTH(4), .LOAD_AFTER_RESET(1'b1)) throttle_capture (
        .clk     (sram_clk),
        .reset_n (!sram_hold),
        .toggle  (throttle_toggle),
        .d       (throttle_word),
        .q       (throttle_sram),
        .changed ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge sram_clk) begin
        if (sram_rst)
            throttle_limit <= '0;
        else
            throttle_limit <= throttle_sram > 4'd9 ? 4'd9 : throttle_sram;
    end

    // The open-slot flag is registered with the hold folded in, and each FIFO
    // is offered the slot without its own valid flag, which the FIFO checks
    // anyway. A pop then sits one LUT behind registers.
    logic slot_open;
    wire [3:0] slot_cycle_next = slot_cycle == 4'd9 ? 4'd0 : slot_cycle + 1'b1;
    wire write_owns = !slot_pattern[0];

    always_ff @(posedge sram_clk) begin
        if (sram_rst) begin
            slot_cycle   <= '0;
            slot_open    <= 1'b0;
            slot_pattern <= '0;
        end else begin
            slot_cycle   <= slot_cycle_next;
            slot_open    <= slot_cycle_next >= throttle_limit && !(sram_rst_ack || core_request_at_sram);
            if (slot_open)
                slot_pattern <= slot_pattern == 5'd18 ? 5'd0 : slot_pattern + 1'b1;
        end
    end

    assign write_offer   = slot_open && (write_owns || !request_pending);
    assign request_offer = slot_open && !(write_owns && write_pending);
    assign write_take    = write_offer && write_pending;
    assign request_take  = request_offer && request_pending;

    // pick register and common stage
    // The FIFO heads come straight from distributed RAM, so the pick register
    // takes the RAM read beside the FIFOs and the common stage carries the
    // operation on towards the banks, which sit on two edges of the die. Each
    // bank loads the common stage into its own issue register beside its pins.
    // Every RAM output bit is loaded into a register with no logic between,
    // both heads' addresses included, and the choice of address waits for the
    // common stage. The packer then pairs each RAM cell with registers, and the
    // placer legalises it among the first cells, while the SRAM port region
    // still has free slices; a RAM cell with no register is legalised after
    // every register pair, and found the region full (placement record, run 34).
    logic        pick_valid, pick_write;
    logic [18:0] pick_waddr, pick_raddr;
    logic [63:0] pick_data;

    always_ff @(posedge sram_clk) begin
        if (sram_rst) begin
            pick_valid <= 1'b0;
            op_valid   <= 1'b0;
        end else begin
            pick_valid <= write_take || request_take;
            op_valid   <= pick_valid;
        end
        pick_write <= write_take;
        pick_waddr <= write_pending_addr;
        pick_raddr <= request_pending_addr;
        pick_data  <= write_pending_data;
        op_write   <= pick_write;
        op_addr    <= pick_write ? pick_waddr : pick_raddr;
        op_data    <= pick_data;
    end

    // read tag pipeline
    logic [READ_LATENCY:1] tag_valid;
    logic [3:0]            tag_pipe [READ_LATENCY:1];

    always_ff @(posedge sram_clk) begin
        if (sram_hold)
            tag_valid <= '0;
        else
            tag_valid <= {tag_valid[READ_LATENCY-1:1], request_take};
        tag_pipe[1] <= request_pending_tag;
        for (int i = 2; i <= READ_LATENCY; i++)
            tag_pipe[i] <= tag_pipe[i-1];
    end

    // rejoin both halves into the read-data FIFO
    // The write side does not check for room, because a request is accepted
    // in the core only against a free entry.
    logic        rdata_fifo_ready, rdata_fifo_valid;
    logic [3:0]  joined_tag;
    logic [63:0] joined_data;

    always_ff @(posedge sram_clk) begin
        joined_tag  <= tag_pipe[READ_LATENCY];
        joined_data <= {bank_b_rdata, bank_a_rdata};
    end

    // The write strobe goes straight to the distributed RAM, so it is gated
    // here with the same term that sets sram_hold at this edge.
    logic joined_valid;
    always_ff @(posedge sram_clk)
        joined_valid <= tag_valid[READ_LATENCY] && !sram_hold
                        && !(sram_rst || sram_rst_ack || core_request_at_sram);

    /* verilator lint_off PINCONNECTEMPTY */
    afifo #(.WIDTH(4 + 64), .DEPTH(RDATA_DEPTH), .STYLE("distributed"), .SHARED_RESET(1'b1),
            .DIRECT_READ(1'b1), .RESERVED(1'b1)) rdata_fifo (
        .wr_clk(sram_clk), .wr_reset_n(1'b1), .wr_stopped(1'b0),
        .wr_valid(joined_valid), .wr_ready(rdata_fifo_ready), .wr_data({joined_tag, joined_data}),
        .wr_count(), .wr_held(), .wr_pending(),
        .rd_clk(core_clk), .rd_reset_n(1'b1), .rd_stopped(1'b0),
        .rd_valid(rdata_fifo_valid), .rd_ready(rdata_ready && !core_block), .rd_data({rdata_tag, rdata}),
        .rd_count(), .rd_held(), .rd_pending(),
        .wr_hold(sram_hold), .wr_clear(sram_clear), .rd_hold(core_hold), .rd_clear(core_clear)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign rdata_valid = rdata_fifo_valid && !core_block;

    // retired-write pointers
    // A bank's count is frozen while the SRAM side is held and zeroed only
    // once the core side is known to be held, so the core never samples a
    // multi-bit step of the Gray code.
    logic [15:0] retired_a, retired_b, retired_gray_a, retired_gray_b;

    always_ff @(posedge sram_clk) begin
        if (sram_clear) begin
            retired_a <= '0;
            retired_b <= '0;
        end else if (!sram_hold) begin
            retired_a <= retired_a + bank_a_retired;
            retired_b <= retired_b + bank_b_retired;
        end
    end

    always_ff @(posedge sram_clk) begin
        retired_gray_a <= retired_a ^ (retired_a >> 1);
        retired_gray_b <= retired_b ^ (retired_b >> 1);
    end

    logic [15:0] retired_gray_a_core, retired_gray_b_core;
    sync_bit #(.WIDTH(16), .SYNC_RESET(1'b1)) retired_a_sync (
        .clk(core_clk), .reset_n(!core_clear), .d(retired_gray_a), .q(retired_gray_a_core)
    );
    sync_bit #(.WIDTH(16), .SYNC_RESET(1'b1)) retired_b_sync (
        .clk(core_clk), .reset_n(!core_clear), .d(retired_gray_b), .q(retired_gray_b_core)
    );

    // The Gray decode takes two steps of one LUT each, the first registered:
    // the XOR of each bit with the bits above it in its nibble, then the
    // parity of the higher nibbles. A single step would be mapped as a chain
    // of sixteen XORs. The extra cycle only delays the counts, which is safe.
    logic [15:0] retired_partial_a, retired_partial_b;

    function automatic logic [15:0] nibble_suffix(input logic [15:0] gray);
        logic [15:0] partial;
        for (int i = 0; i < 16; i++)
            partial[i] = ^(gray[4*(i/4) +: 4] >> (i % 4));
        return partial;
    endfunction

    function automatic logic [15:0] gray_to_binary(input logic [15:0] partial);
        logic [15:0] binary;
        for (int i = 0; i < 16; i++) begin
            binary[i] = partial[i];
            for (int n = i / 4 + 1; n < 4; n++)
                binary[i] ^= partial[4*n];
        end
        return binary;
    endfunction

    always_ff @(posedge core_clk) begin
        if (core_clear) begin
            retired_partial_a <= '0;
            retired_partial_b <= '0;
        end else begin
            retired_partial_a <= nibble_suffix(retired_gray_a_core);
            retired_partial_b <= nibble_suffix(retired_gray_b_core);
        end
    end

    // retired-count rebase
    // While the core side is held, both counts read as the number of words
    // accepted, so every word that never retired is counted as dropped and
    // the next count continues from there.
    logic [15:0] writes_accepted, retired_base;
    logic        core_hold_seen;

    always_ff @(posedge core_clk) begin
        if (core_rst)
            writes_accepted <= '0;
        else if (wr_valid && wr_ready)
            writes_accepted <= writes_accepted + 1'b1;
    end

    always_ff @(posedge core_clk) begin
        core_hold_seen <= core_hold;
        if (core_rst) begin
            retired_base    <= '0;
            retired_count_a <= '0;
            retired_count_b <= '0;
        end else if (core_hold) begin
            retired_base    <= writes_accepted;
            retired_count_a <= writes_accepted;
            retired_count_b <= writes_accepted;
        end else begin
            retired_count_a <= retired_base + gray_to_binary(retired_partial_a);
            retired_count_b <= retired_base + gray_to_binary(retired_partial_b);
        end
    end

    // flush report
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            sram_flush     <= 1'b0;
            dropped_writes <= '0;
        end else begin
            sram_flush <= core_hold && !core_hold_seen;
            if (core_hold && !core_hold_seen)
                dropped_writes <= dropped_writes + (writes_accepted - retired_count_a);
        end
    end

`ifndef SYNTHESIS
    always @(posedge sram_clk)
        if (joined_valid && !sram_hold && !rdata_fifo_ready)
            $error("sram_port: read-data FIFO written while full");
`endif
endmodule
