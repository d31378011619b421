`timescale 1ns / 1ps
// Smoke test of the SRAM controller against two ZBT models
module tb_sram;
    parameter int MODEL_PIPELINE = 2;
    parameter bit PLANT_SKEW = 1'b0;
    localparam int RDATA_ENTRIES = 16;

    localparam real CORE_PERIOD   = 13.333;
    localparam real SRAM_PERIOD   = 7.5;
    localparam real CAPTURE_DELAY = 5.94;
    // FPGA output delay plus flight to the SRAM, and flight back
    localparam real T_OUT  = 3.25;
    localparam real T_BACK = 0.5;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string name);
        if (ok) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    // clocks
    logic core_clk = 1'b0, sram_clk = 1'b0, sram_clk_capture = 1'b0;
    initial forever #(CORE_PERIOD / 2) core_clk = !core_clk;
    initial forever #(SRAM_PERIOD / 2) sram_clk = !sram_clk;
    initial begin
        #(SRAM_PERIOD / 2 + CAPTURE_DELAY);
        forever begin
            sram_clk_capture = 1'b1;
            #(SRAM_PERIOD / 2);
            sram_clk_capture = 1'b0;
            #(SRAM_PERIOD / 2);
        end
    end

    // device under test
    logic        core_rst = 1'b1, sram_rst = 1'b1;
    logic        core_rst_ack, sram_rst_ack;
    logic        wr_valid = 1'b0, wr_ready;
    logic [18:0] wr_addr = '0;
    logic [63:0] wr_data = '0;
    logic        rd_valid = 1'b0, rd_ready;
    logic [18:0] rd_addr = '0;
    logic [3:0]  rd_tag = '0;
    logic        rdata_valid, rdata_ready = 1'b0;
    logic [63:0] rdata;
    logic [3:0]  rdata_tag;
    logic [15:0] retired_count_a, retired_count_b, dropped_writes;
    logic        sram_flush;
    logic [3:0]  throttle = 4'd0;

    logic        a_clk, a_ce_n, a_we_n, a_adv_ld_n, a_oe_n;
    logic [18:0] a_addr;
    logic [3:0]  a_bw_n;
    logic [31:0] a_dq_o, a_dq_t, a_dq_i;
    logic        b_clk, b_ce_n, b_we_n, b_adv_ld_n, b_oe_n;
    logic [18:0] b_addr;
    logic [3:0]  b_bw_n;
    logic [31:0] b_dq_o, b_dq_t, b_dq_i;

    sram_ooc dut (
        .core_clk, .core_rst, .core_rst_ack, .sram_clk, .sram_clk_capture, .sram_rst, .sram_rst_ack,
        .wr_valid, .wr_ready, .wr_addr, .wr_data, .rd_valid, .rd_ready, .rd_addr, .rd_tag,
        .rdata_valid, .rdata_ready, .rdata, .rdata_tag,
        .retired_count_a, .retired_count_b, .sram_flush, .dropped_writes, .throttle,
        .sram_a_clk(a_clk), .sram_a_ce_n(a_ce_n), .sram_a_we_n(a_we_n), .sram_a_adv_ld_n(a_adv_ld_n),
        .sram_a_oe_n(a_oe_n), .sram_a_addr(a_addr), .sram_a_bw_n(a_bw_n),
        .sram_a_dq_o(a_dq_o), .sram_a_dq_t(a_dq_t), .sram_a_dq_i(a_dq_i),
        .sram_b_clk(b_clk), .sram_b_ce_n(b_ce_n), .sram_b_we_n(b_we_n), .sram_b_adv_ld_n(b_adv_ld_n),
        .sram_b_oe_n(b_oe_n), .sram_b_addr(b_addr), .sram_b_bw_n(b_bw_n),
        .sram_b_dq_o(b_dq_o), .sram_b_dq_t(b_dq_t), .sram_b_dq_i(b_dq_i)
    );

    // board: every FPGA output reaches the SRAM T_OUT later, read data T_BACK later
    wire        pa_clk, pa_ce_n, pa_we_n, pa_adv_ld_n, pa_oe_n;
    wire [18:0] pa_addr;
    wire [3:0]  pa_bw_n;
    wire [31:0] pa_dq_o, pa_dq_t, pa_dq;
    wire        pb_clk, pb_ce_n, pb_we_n, pb_adv_ld_n, pb_oe_n;
    wire [18:0] pb_addr;
    wire [3:0]  pb_bw_n;
    wire [31:0] pb_dq_o, pb_dq_t, pb_dq;

    assign #(T_OUT) {pa_clk, pa_ce_n, pa_we_n, pa_adv_ld_n, pa_oe_n, pa_addr, pa_bw_n} =
                    {a_clk, a_ce_n, a_we_n, a_adv_ld_n, a_oe_n, a_addr, a_bw_n};
    assign #(T_OUT) {pb_clk, pb_ce_n, pb_we_n, pb_adv_ld_n, pb_oe_n, pb_addr, pb_bw_n} =
                    {b_clk, b_ce_n, b_we_n, b_adv_ld_n, b_oe_n, b_addr, b_bw_n};
    assign #(T_OUT) pa_dq_o = a_dq_o;
    assign #(T_OUT) pa_dq_t = a_dq_t;
    assign #(T_OUT) pb_dq_o = b_dq_o;
    assign #(T_OUT) pb_dq_t = b_dq_t;

    for (genvar i = 0; i < 32; i++) begin : board_dq
        assign pa_dq[i] = pa_dq_t[i] ? 1'bz : pa_dq_o[i];
        assign pb_dq[i] = pb_dq_t[i] ? 1'bz : pb_dq_o[i];
    end

    assign #(T_BACK) a_dq_i = pa_dq;
    assign #(T_BACK) b_dq_i = pb_dq;

    zbt_model #(.PIPELINE(MODEL_PIPELINE)) zbt_a (
        .clk(pa_clk), .ce_n(pa_ce_n), .we_n(pa_we_n), .adv_ld_n(pa_adv_ld_n), .oe_n(pa_oe_n),
        .addr(pa_addr), .bw_n(pa_bw_n), .dq(pa_dq)
    );

    zbt_model #(.PIPELINE(MODEL_PIPELINE)) zbt_b (
        .clk(pb_clk), .ce_n(pb_ce_n), .we_n(pb_we_n), .adv_ld_n(pb_adv_ld_n), .oe_n(pb_oe_n),
        .addr(pb_addr), .bw_n(pb_bw_n), .dq(pb_dq)
    );

    // core-side traffic
    // Every write goes to an address never written before, and a read only
    // goes to an address whose write both banks have retired, so each read
    // has exactly one correct answer. Indices below are global write numbers.
    bit          write_enable = 0, read_enable = 0, backpressure = 0, hold_data = 0;
    int          generated = 0;
    logic [18:0] written_addr [$];
    logic [63:0] written_data [$];
    int          readable [$];
    int          epoch_base = 0;    // global number of this epoch's first write
    int          accepted = 0;      // writes accepted since the last core reset
    int          retired_a = 0, retired_b = 0, retired_both = 0;
    logic [63:0] expect_data [$];
    logic [3:0]  expect_tag [$];
    logic [3:0]  next_tag = '0;
    int          reads_checked = 0, read_errors = 0, count_errors = 0, reads_accepted = 0;
    int          flushes = 0, dropped_expected = 0;
    int          stale_reads = 0;
    longint      core_cycle = 0;
    longint      accept_cycle [$];
    int          round_trip_min = 1000, round_trip_max = 0;

    function automatic logic [18:0] unique_addr(input int k);
        return 19'((k * 40503 + 12345) % (1 << 19));
    endfunction

    function automatic int advance(input int total, input logic [15:0] count);
        return total + int'(16'(count - 16'(total)));
    endfunction

    always @(posedge core_clk) begin
        int          pick;
        logic [63:0] data;

        if (core_rst) begin
            if (wr_valid) begin
                void'(written_addr.pop_back());
                void'(written_data.pop_back());
                generated--;
            end
            wr_valid <= 1'b0;
            rd_valid <= 1'b0;
            epoch_base = generated;
            accepted = 0;
            retired_a = 0;
            retired_b = 0;
            retired_both = 0;
            expect_data.delete();
            expect_tag.delete();
            accept_cycle.delete();
        end else if (sram_flush) begin
            // The SRAM side was reset: outstanding reads are gone and every
            // write not yet retired is counted as dropped.
            flushes++;
            dropped_expected += accepted - (retired_a < retired_b ? retired_a : retired_b);
            retired_a = accepted;
            retired_b = accepted;
            retired_both = accepted;
            expect_data.delete();
            expect_tag.delete();
            accept_cycle.delete();
            rd_valid <= 1'b0;
        end else begin
            // write port
            if (wr_valid && wr_ready) begin
                accepted++;
                wr_valid <= 1'b0;
            end
            if ((!wr_valid || wr_ready) && write_enable && $urandom_range(9) < 8) begin
                data = {$urandom, $urandom};
                wr_addr  <= unique_addr(generated);
                wr_data  <= data;
                written_addr.push_back(unique_addr(generated));
                written_data.push_back(data);
                wr_valid <= 1'b1;
                generated++;
            end

            // retired counts
            retired_a = advance(retired_a, retired_count_a);
            retired_b = advance(retired_b, retired_count_b);
            if (retired_a > accepted || retired_b > accepted)
                count_errors++;
            while (retired_both < (retired_a < retired_b ? retired_a : retired_b)) begin
                readable.push_back(epoch_base + retired_both);
                retired_both++;
            end

            // read request port
            if (rd_valid && rd_ready) begin
                rd_valid <= 1'b0;
                reads_accepted++;
                accept_cycle.push_back(core_cycle);
            end
            if ((!rd_valid || rd_ready) && read_enable && readable.size() > 0 && $urandom_range(9) < 8) begin
                pick = readable[$urandom_range(readable.size() - 1)];
                rd_addr  <= written_addr[pick];
                rd_tag   <= next_tag;
                rd_valid <= 1'b1;
                expect_data.push_back(written_data[pick]);
                expect_tag.push_back(next_tag);
                next_tag <= next_tag + 1'b1;
            end
        end

        // read data port
        if (rdata_valid && rdata_ready && !core_rst) begin
            reads_checked++;
            // A flush empties the expected list, so a word requested before an SRAM reset and
            // delivered after it lands here.
            if (expect_data.size() == 0) begin
                read_errors++;
                stale_reads++;
                $display("%t read data %h tag %h with no request outstanding since the last flush", $time, rdata, rdata_tag);
            end else begin
                if (rdata !== expect_data[0] || rdata_tag !== expect_tag[0]) begin
                    read_errors++;
                    if (read_errors <= 5)
                        $display("%t read mismatch: got %h tag %h, expected %h tag %h",
                                 $time, rdata, rdata_tag, expect_data[0], expect_tag[0]);
                end
                void'(expect_data.pop_front());
                void'(expect_tag.pop_front());
            end
            if (accept_cycle.size() > 0) begin
                if (core_cycle - accept_cycle[0] < round_trip_min)
                    round_trip_min = int'(core_cycle - accept_cycle[0]);
                if (core_cycle - accept_cycle[0] > round_trip_max)
                    round_trip_max = int'(core_cycle - accept_cycle[0]);
                void'(accept_cycle.pop_front());
            end
        end
        core_cycle++;
        rdata_ready <= hold_data ? 1'b0 : backpressure ? ($urandom_range(9) < 7) : 1'b1;
    end

    // With +plant_stale_read one word shows on the read-data port once the port is ready again
    // after the first flush, as if a read from before the flush had come back.
    initial
        if ($test$plusargs("plant_stale_read")) begin
            @(posedge sram_flush);
            @(posedge rd_ready);
            force rdata_valid = 1'b1;
            do @(posedge core_clk); while (!rdata_ready);
            #0.5 release rdata_valid;
        end

    // ports must show not-ready while a side is in reset
    int busy_while_reset = 0;
    always @(posedge core_clk)
        if ((core_rst || sram_rst) && (wr_ready || rd_ready || rdata_valid) && $time > 200)
            if (core_rst || dut.port.sram_request_at_core)
                busy_while_reset++;

    // Both banks must show every operation at their pins in the same cycle.
    // The planted run compares bank A with bank B's pins of the cycle before.
    int          pin_mismatches = 0;
    logic [52:0] pins_b, pins_b_before;
    assign pins_b = PLANT_SKEW ? pins_b_before : {b_ce_n, b_we_n, b_addr, b_dq_t};

    always @(posedge sram_clk) begin
        pins_b_before <= {b_ce_n, b_we_n, b_addr, b_dq_t};
        if ({a_ce_n, a_we_n, a_addr, a_dq_t} !== pins_b)
            pin_mismatches++;
    end

    // operations issued to the banks, for the share check
    bit measure = 0;
    int measured_reads = 0, measured_writes = 0;
    always @(posedge sram_clk)
        if (measure && dut.op_valid) begin
            if (dut.op_write)
                measured_writes++;
            else
                measured_reads++;
        end

    task automatic core_cycles(input int n);
        repeat (n) @(posedge core_clk);
    endtask

    task automatic drain;
        write_enable = 0;
        read_enable = 0;
        core_cycles(300);
    endtask

    task automatic phase(input int throttle_value, input int cycles, input string name);
        int errors_before = read_errors, checked_before = reads_checked;
        throttle = 4'(throttle_value);
        backpressure = 1;
        write_enable = 1;
        read_enable = 1;
        core_cycles(cycles);
        drain();
        check(read_errors == errors_before && reads_checked - checked_before > cycles / 4
              && expect_data.size() == 0,
              $sformatf("%s: %0d reads checked for data, order and tag", name, reads_checked - checked_before));
        check(retired_a == accepted && retired_b == accepted && count_errors == 0,
              $sformatf("%s: retired counts %0d and %0d equal %0d writes accepted", name, retired_a, retired_b, accepted));
    endtask

    // First access after a reset: one write, then a read of it once retired
    task automatic first_access(input string name);
        int target;
        int errors_before = read_errors, checked_before = reads_checked;
        write_enable = 1;
        do @(posedge core_clk); while (!(wr_valid && wr_ready));
        write_enable = 0;
        target = generated - 1;
        while (readable.size() == 0 || readable[readable.size() - 1] < target)
            @(posedge core_clk);
        read_enable = 1;
        do @(posedge core_clk); while (!rd_valid);
        read_enable = 0;
        core_cycles(100);
        check(read_errors == errors_before && reads_checked > checked_before,
              $sformatf("%s: first write and read after reset", name));
    endtask

    initial begin
        string model_text;

        core_cycles(4);
        @(negedge sram_clk) sram_rst = 1'b0;
        @(negedge core_clk) core_rst = 1'b0;
        core_cycles(20);

        phase(0, 3000, "throttle 0");
        phase(3, 3000, "throttle 3");

        // both sides saturated at throttle 3
        throttle = 4'd3;
        backpressure = 0;
        write_enable = 1;
        read_enable = 1;
        core_cycles(200);
        @(posedge sram_clk);
        measure = 1;
        repeat (1900) @(posedge sram_clk);
        measure = 0;
        drain();
        check(measured_reads / (1900 * SRAM_PERIOD * 1e-3) >= 44.0
              && measured_writes / (1900 * SRAM_PERIOD * 1e-3) >= 49.0,
              $sformatf("arbiter at throttle 3: reads %.2f M/s, writes %.2f M/s",
                        measured_reads / (1900 * SRAM_PERIOD * 1e-3),
                        measured_writes / (1900 * SRAM_PERIOD * 1e-3)));

        // SRAM domain reset alone, in mid-traffic
        begin
            int flushes_before, dropped_before_expected;
            logic [15:0] dropped_before;
            flushes_before = flushes;
            dropped_before = dropped_writes;
            dropped_before_expected = dropped_expected;
            throttle = 4'd3;
            backpressure = 1;
            write_enable = 1;
            read_enable = 1;
            core_cycles(500);
            @(negedge sram_clk) sram_rst = 1'b1;
            wait (sram_rst_ack);
            @(negedge sram_clk) sram_rst = 1'b0;
            write_enable = 0;
            read_enable = 0;
            wait (wr_ready);
            first_access("SRAM reset");
            drain();
            check(flushes == flushes_before + 1 && 16'(dropped_writes - dropped_before) == 16'(dropped_expected - dropped_before_expected)
                  && retired_a == accepted && retired_b == accepted && read_errors == 0,
                  $sformatf("SRAM reset: %0d flush, %0d writes dropped (%0d counted), counts %0d %0d of %0d",
                            flushes - flushes_before, dropped_expected - dropped_before_expected,
                            16'(dropped_writes - dropped_before), retired_a, retired_b, accepted));
        end

        // core domain reset alone, in mid-traffic
        begin
            throttle = 4'd0;
            backpressure = 1;
            write_enable = 1;
            read_enable = 1;
            core_cycles(500);
            @(negedge core_clk) core_rst = 1'b1;
            wait (core_rst_ack);
            @(negedge core_clk) core_rst = 1'b0;
            write_enable = 0;
            read_enable = 0;
            wait (wr_ready);
            check(retired_count_a == 16'd0 && retired_count_b == 16'd0 && dropped_writes == 16'd0,
                  "core reset: counts restart from zero");
            first_access("core reset");
            drain();
            check(retired_a == accepted && retired_b == accepted && read_errors == 0,
                  "core reset: traffic resumes with consistent counts");
        end

        // read credit
        // With the read data held back, the port must take exactly as many
        // read requests as the read-data FIFO has entries, and then stop.
        begin
            int accepted_before, errors_before, checked_before;
            throttle = 4'd0;
            backpressure = 0;
            hold_data = 1;
            core_cycles(4);
            accepted_before = reads_accepted;
            errors_before = read_errors;
            checked_before = reads_checked;
            read_enable = 1;
            core_cycles(400);
            check(reads_accepted - accepted_before == RDATA_ENTRIES && rdata_valid,
                  $sformatf("read credit: %0d reads accepted while read data is held, %0d expected",
                            reads_accepted - accepted_before, RDATA_ENTRIES));
            hold_data = 0;
            drain();
            check(read_errors == errors_before && expect_data.size() == 0
                  && reads_checked - checked_before == reads_accepted - accepted_before,
                  "read credit: every held word delivered in order once taken");
        end

        // The credit keeps one read in flight per core cycle only while the
        // unloaded round trip fits in the read-data FIFO.
        check(round_trip_min <= RDATA_ENTRIES,
              $sformatf("read round trip %0d to %0d core cycles, shortest within %0d entries",
                        round_trip_min, round_trip_max, RDATA_ENTRIES));

        check(busy_while_reset == 0, "ports show not-ready while a side is in reset");
        check(stale_reads == 0, $sformatf("%0d read words with no request outstanding since the last flush", stale_reads));
        check(zbt_a.errors == 0 && zbt_b.errors == 0 && zbt_a.writes == zbt_b.writes && zbt_a.reads == zbt_b.reads
              && pin_mismatches == 0,
              $sformatf("banks in lockstep, %0d writes and %0d reads per bank, %0d cycles apart at the pins, no protocol error",
                        zbt_a.writes, zbt_a.reads, pin_mismatches));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
