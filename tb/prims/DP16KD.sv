// ECP5 block RAM (DP16KD), simulation model
//
// Both ports share one array of 1,024 words of 18 bits. A 9-bit entry is half a word, low half
// first, and a 36-bit entry is two words, low word first, which is also the order of the INITVAL
// words. A 1, 2 or 4-bit entry lies in the data bits (0 to 7 and 9 to 16) of a word. We model the
// modes that the RTL instantiates and that synth_ecp5 infers, and stop the simulation on any
// other mode, at time 0 for a parameter and at first use for a pin, rather than run on a wrong
// memory.
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
// Both ports write the one array, and each may spoil the other's read data on a collision.
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    // The mode parameters are bit vectors, not strings, because Icarus cannot compare strings
    // of different lengths in a constant expression.
    parameter [127:0] REGMODE_A           = "NOREG",
    parameter [127:0] REGMODE_B           = "NOREG",
    parameter [127:0] RESETMODE           = "SYNC",
    parameter [127:0] ASYNC_RESET_RELEASE = "SYNC",
    parameter [39:0]  CSDECODE_A          = "0b000",
    parameter [39:0]  CSDECODE_B          = "0b000",
    parameter [127:0] WRITEMODE_A         = "NORMAL",
    parameter [127:0] WRITEMODE_B         = "NORMAL",
    parameter [127:0] CLKAMUX             = "CLKA",
    parameter [127:0] CLKBMUX             = "CLKB",
    parameter [127:0] GSR                 = "ENABLED",
    parameter [127:0] INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
    parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
    parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
    parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
    parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
    parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
    parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
    parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
    parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
    parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
    parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
    parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
    parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
    parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
    parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
    parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA,
    input  logic CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB,
    input  logic CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // modes
    // With DATA_WIDTH_A 36 the block is a pseudo dual port: port A writes DIB:DIA at ADA[13:5]
    // with byte enables on ADA[3:0], and port B reads 9, 18 or 36 bits. A 36-bit read comes
    // out on DOB:DOA, a narrower one on DOB.
    localparam bit PSEUDO    = DATA_WIDTH_A == 36;
    localparam bit WIDE_READ = PSEUDO && DATA_WIDTH_B == 36;
    localparam bit OUTREG_A  = REGMODE_A == "OUTREG";
    localparam bit OUTREG_B  = REGMODE_B == "OUTREG";
    localparam bit ASYNC     = RESETMODE == "ASYNC";
    localparam bit THROUGH_A = WRITEMODE_A == "WRITETHROUGH";
    localparam bit THROUGH_B = WRITEMODE_B == "WRITETHROUGH";
    localparam bit BEFORE_A  = WRITEMODE_A == "READBEFOREWRITE";
    localparam bit BEFORE_B  = WRITEMODE_B == "READBEFOREWRITE";
    localparam bit INVERT_A  = CLKAMUX == "INV";
    localparam bit INVERT_B  = CLKBMUX == "INV";

    // CSDECODE is text such as "0b101", and bit 0 of each digit's character is its value.
    localparam logic [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    localparam logic [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    function automatic bit known_widths(input int width_a, input int width_b);
        if (width_a == 36)
            return width_b == 9 || width_b == 18 || width_b == 36;
        if (width_a == 9 || width_a == 18)
            return width_b == 9 || width_b == 18;
        return (width_a == 1 || width_a == 2 || width_a == 4) && width_b == width_a;
    endfunction

    function automatic bit known_decode(input logic [39:0] decode);
        return decode[39:24] == "0b" && decode[23:17] == 7'h18 && decode[15:9] == 7'h18 && decode[7:1] == 7'h18;
    endfunction

    // storage
    localparam [20479:0] INIT = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    logic [17:0] words [1024];

    initial begin
        if (!known_widths(DATA_WIDTH_A, DATA_WIDTH_B))
            $fatal(1, "%m: DP16KD model has no mode with DATA_WIDTH_A %0d and DATA_WIDTH_B %0d",
                   DATA_WIDTH_A, DATA_WIDTH_B);
        if ((REGMODE_A != "NOREG" && !OUTREG_A) || (REGMODE_B != "NOREG" && !OUTREG_B))
            $fatal(1, "%m: DP16KD REGMODE_A %0s or REGMODE_B %0s not modelled", REGMODE_A, REGMODE_B);
        if (PSEUDO && OUTREG_A != OUTREG_B)
            $fatal(1, "%m: DP16KD pseudo dual port needs REGMODE_A equal to REGMODE_B");
        if (!known_decode(CSDECODE_A) || !known_decode(CSDECODE_B))
            $fatal(1, "%m: DP16KD CSDECODE_A %0s or CSDECODE_B %0s not modelled", CSDECODE_A, CSDECODE_B);
        if ((WRITEMODE_A != "NORMAL" && !THROUGH_A && !BEFORE_A) || (WRITEMODE_B != "NORMAL" && !THROUGH_B && !BEFORE_B))
            $fatal(1, "%m: DP16KD WRITEMODE_A %0s or WRITEMODE_B %0s not modelled", WRITEMODE_A, WRITEMODE_B);
        if ((RESETMODE != "SYNC" && !ASYNC) || (ASYNC_RESET_RELEASE != "SYNC" && ASYNC_RESET_RELEASE != "ASYNC"))
            $fatal(1, "%m: DP16KD RESETMODE %0s or ASYNC_RESET_RELEASE %0s not modelled", RESETMODE, ASYNC_RESET_RELEASE);
        if ((CLKAMUX != "CLKA" && !INVERT_A) || (CLKBMUX != "CLKB" && !INVERT_B))
            $fatal(1, "%m: DP16KD CLKAMUX %0s or CLKBMUX %0s not modelled", CLKAMUX, CLKBMUX);
        if (GSR != "ENABLED" && GSR != "DISABLED" && GSR != "AUTO")
            $fatal(1, "%m: DP16KD GSR %0s not modelled", GSR);
        if (INIT_DATA != "STATIC")
            $fatal(1, "%m: DP16KD INIT_DATA %0s not modelled", INIT_DATA);
        if (DATA_WIDTH_A < 9 && |INIT)
            $fatal(1, "%m: DP16KD INITVAL with %0d-bit ports not modelled", DATA_WIDTH_A);

        for (int k = 0; k < 1024; k++)
            words[k] = INIT[320 * (k / 16) + 20 * (k % 16) +: 18];
    end

    // pins as buses
    logic [17:0] dia, dib, doa, dob;
    logic [13:0] ada, adb;

    assign dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
                  DIA2, DIA1, DIA0};
    assign dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
                  DIB2, DIB1, DIB0};
    assign ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
            DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
            DOB1, DOB0} = dob;

    // entries
    // An access covers bits of the word it names and of the next one, given as a 36-bit mask
    // with the named word in the low half.
    function automatic logic [9:0] word_of(input int width, input logic [13:0] address);
        return width == 36 ? {address[13:5], 1'b0} : address[13:4];
    endfunction

    function automatic int offset_of(input int width, input logic [13:0] address);
        logic [2:0] low;
        if (width >= 18)
            return 0;
        if (width == 9)
            return 9 * int'(address[3]);
        low = address[2:0] & 3'(~(width - 1));
        return 9 * int'(address[3]) + int'(low);
    endfunction

    // Byte enables are AD[1:0] in the 18-bit mode and ADA[3:0] in the 36-bit mode, 9 bits each.
    function automatic logic [35:0] span(input int width, input logic [13:0] address, input bit write);
        logic [35:0] mask;
        mask = '0;
        if (width >= 18) begin
            for (int lane = 0; lane < width / 9; lane++)
                if (!write || address[lane])
                    mask[9 * lane +: 9] = '1;
        end else begin
            mask = ((36'd1 << width) - 36'd1) << offset_of(width, address);
        end
        return mask;
    endfunction

    function automatic logic [35:0] stored(input int width, input logic [9:0] word);
        if (width == 36)
            return {words[word + 10'd1], words[word]};
        return {18'b0, words[word]};
    endfunction

    function automatic logic [35:0] placed(input int width, input logic [13:0] address, input logic [35:0] data);
        if (width >= 18)
            return data;
        return (data & ((36'd1 << width) - 36'd1)) << offset_of(width, address);
    endfunction

    function automatic logic [35:0] entry(input int width, input logic [13:0] address, input logic [35:0] bits);
        return (bits >> offset_of(width, address)) & ((36'd1 << width) - 36'd1);
    endfunction

    function automatic logic [35:0] shared(input logic [9:0] word, input logic [35:0] mask,
                                           input logic [9:0] other_word, input logic [35:0] other_mask);
        if (word == other_word)
            return mask & other_mask;
        if (word + 10'd1 == other_word)
            return {mask[35:18] & other_mask[17:0], 18'b0};
        if (other_word + 10'd1 == word)
            return {18'b0, mask[17:0] & other_mask[35:18]};
        return '0;
    endfunction

    // Whole 9-bit lanes are written in one go, and single bits only in the 1, 2 and 4-bit modes,
    // so that the two ports may write different parts of one word in the same time step.
    task automatic store(input logic [9:0] word, input logic [35:0] mask, input logic [35:0] bits);
        for (int lane = 0; lane < 4; lane++)
            if (mask[9 * lane +: 9] == '1)
                words[word + 10'(lane / 2)][9 * (lane % 2) +: 9] <= bits[9 * lane +: 9];
            else if (mask[9 * lane +: 9] != '0)
                for (int i = 9 * lane; i < 9 * lane + 9; i++)
                    if (mask[i])
                        words[word + 10'(i / 18)][i % 18] <= bits[i];
    endtask

    task automatic spoil(input logic [9:0] word, input logic [35:0] mask);
        for (int i = 0; i < 36; i++)
            if (mask[i])
                words[word + 10'(i / 18)][i % 18] <= 1'bx;
    endtask

    // Reads and writes of the two ports to one entry at the same instant are undefined in the
    // device, so the reading port's data goes unknown, as do the bits that both ports write.
    // Whichever port acts second sees the other.
    realtime     read_time_a, read_time_b, write_time_a, write_time_b;
    logic [9:0]  read_word_a, read_word_b, write_word_a, write_word_b;
    logic [35:0] read_mask_a, read_mask_b, write_mask_a, write_mask_b;
    logic [35:0] latch_a, latch_b, out_a, out_b;

    initial begin
        read_time_a  = -1.0;
        read_time_b  = -1.0;
        write_time_a = -1.0;
        write_time_b = -1.0;
        latch_a      = '0;
        latch_b      = '0;
        out_a        = '0;
        out_b        = '0;
    end

    // port A
    wire clock_a       = CLKA ^ INVERT_A;
    wire selected_a    = {CSA2, CSA1, CSA0} === SELECT_A;
    wire sync_reset_a  = !ASYNC && RSTA === 1'b1;
    wire async_reset_a = ASYNC && RSTA === 1'b1;

    // A synchronous output reset blocks its own port's write, as the RAM mapping of Yosys assumes.
    always @(posedge clock_a) begin : port_a_write
        logic [9:0]  word;
        logic [35:0] mask;
        if (CEA === 1'b1 && selected_a && !sync_reset_a) begin
            if (PSEUDO && WEA !== 1'b1)
                $fatal(1, "%m: DP16KD pseudo dual port write with WEA low not modelled");
            if (WEA === 1'b1) begin
                word = word_of(DATA_WIDTH_A, ada);
                mask = span(DATA_WIDTH_A, ada, 1'b1);
                store(word, mask, placed(DATA_WIDTH_A, ada, PSEUDO ? {dib, dia} : {18'b0, dia}));
                write_time_a = $realtime;
                write_word_a = word;
                write_mask_a = mask;
                if (read_time_b == $realtime && shared(word, mask, read_word_b, read_mask_b) != '0)
                    latch_b <= 'x;
                if (write_time_b == $realtime)
                    spoil(word, shared(word, mask, write_word_b, write_mask_b));
            end
        end
    end

    always @(posedge clock_a or posedge async_reset_a) begin : port_a_read
        logic [9:0]  word;
        logic [35:0] bits;
        if (async_reset_a || sync_reset_a) begin
            if (PSEUDO || OUTREG_A)
                $fatal(1, "%m: DP16KD output reset (RSTA) with the pseudo dual port or OUTREG not modelled");
            latch_a <= '0;
        end else if (CEA === 1'b1 && !PSEUDO) begin
            if (!selected_a) begin
                latch_a <= 'x;
            end else if (WEA !== 1'b1 || THROUGH_A || BEFORE_A) begin
                word = word_of(DATA_WIDTH_A, ada);
                bits = stored(DATA_WIDTH_A, word);
                if (WEA === 1'b1 && THROUGH_A)
                    bits = (bits & ~span(DATA_WIDTH_A, ada, 1'b1)) |
                           (placed(DATA_WIDTH_A, ada, {18'b0, dia}) & span(DATA_WIDTH_A, ada, 1'b1));
                latch_a <= entry(DATA_WIDTH_A, ada, bits);
                read_time_a = $realtime;
                read_word_a = word;
                read_mask_a = span(DATA_WIDTH_A, ada, 1'b0);
                if (write_time_b == $realtime && shared(word, read_mask_a, write_word_b, write_mask_b) != '0)
                    latch_a <= 'x;
            end
        end
    end

    always @(posedge clock_a)
        if (OCEA === 1'b1 && !PSEUDO)
            out_a <= latch_a;

    // port B
    wire clock_b       = CLKB ^ INVERT_B;
    wire selected_b    = {CSB2, CSB1, CSB0} === SELECT_B;
    wire sync_reset_b  = !ASYNC && RSTB === 1'b1;
    wire async_reset_b = ASYNC && RSTB === 1'b1;

    always @(posedge clock_b) begin : port_b_write
        logic [9:0]  word;
        logic [35:0] mask;
        if (CEB === 1'b1 && selected_b && !sync_reset_b && WEB === 1'b1) begin
            if (PSEUDO)
                $fatal(1, "%m: DP16KD pseudo dual port write on port B not modelled");
            word = word_of(DATA_WIDTH_B, adb);
            mask = span(DATA_WIDTH_B, adb, 1'b1);
            store(word, mask, placed(DATA_WIDTH_B, adb, {18'b0, dib}));
            write_time_b = $realtime;
            write_word_b = word;
            write_mask_b = mask;
            if (read_time_a == $realtime && shared(word, mask, read_word_a, read_mask_a) != '0)
                latch_a <= 'x;
            if (write_time_a == $realtime)
                spoil(word, shared(word, mask, write_word_a, write_mask_a));
        end
    end

    always @(posedge clock_b or posedge async_reset_b) begin : port_b_read
        logic [9:0]  word;
        logic [35:0] bits;
        if (async_reset_b || sync_reset_b) begin
            if (OUTREG_B)
                $fatal(1, "%m: DP16KD output reset (RSTB) with OUTREG not modelled");
            latch_b <= '0;
        end else if (CEB === 1'b1) begin
            if (!selected_b) begin
                latch_b <= 'x;
            end else if (WEB !== 1'b1 || THROUGH_B || BEFORE_B) begin
                word = word_of(DATA_WIDTH_B, adb);
                bits = stored(DATA_WIDTH_B, word);
                if (WEB === 1'b1 && THROUGH_B)
                    bits = (bits & ~span(DATA_WIDTH_B, adb, 1'b1)) |
                           (placed(DATA_WIDTH_B, adb, {18'b0, dib}) & span(DATA_WIDTH_B, adb, 1'b1));
                latch_b <= entry(DATA_WIDTH_B, adb, bits);
                read_time_b = $realtime;
                read_word_b = word;
                read_mask_b = span(DATA_WIDTH_B, adb, 1'b0);
                if (write_time_a == $realtime && shared(word, read_mask_b, write_word_a, write_mask_a) != '0)
                    latch_b <= 'x;
            end
        end
    end

    always @(posedge clock_b)
        if (OCEB === 1'b1)
            out_b <= latch_b;

    // outputs
    // In the pseudo dual port every read signal belongs to port B, so OCEB and CLKB also run
    // the register of the low half on DOA.
    logic [35:0] read_a, read_b;

    assign read_a = OUTREG_A ? out_a : latch_a;
    assign read_b = OUTREG_B ? out_b : latch_b;
    assign doa    = WIDE_READ ? read_b[17:0] : read_a[17:0];
    assign dob    = WIDE_READ ? read_b[35:18] : read_b[17:0];

endmodule
