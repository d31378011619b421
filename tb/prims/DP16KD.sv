// ECP5 block RAM, simulation model
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
// Both ports write the one array, and each may spoil the other's read data on a collision.
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
    parameter integer DATA_WIDTH_A        = 18,
    parameter integer DATA_WIDTH_B        = 18,
    parameter string  REGMODE_A           = "NOREG",
    parameter string  REGMODE_B           = "NOREG",
    parameter string  RESETMODE           = "SYNC",
    parameter string  ASYNC_RESET_RELEASE = "SYNC",
    parameter string  CSDECODE_A          = "0b000",
    parameter string  CSDECODE_B          = "0b000",
    parameter string  WRITEMODE_A         = "NORMAL",
    parameter string  WRITEMODE_B         = "NORMAL",
    parameter string  GSR                 = "ENABLED"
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

    // Modes modelled: both ports of one width (1, 2, 4, 9 or 18 bits), or the 36-bit pseudo
    // dual port, where port A writes DIB:DIA at ADA[13:5] with byte enables on ADA[3:0] and
    // port B reads DOB:DOA at ADB[13:5]. Anything else stops the simulation.
    localparam bit     PSEUDO = DATA_WIDTH_A == 36;
    localparam integer WIDTH  = PSEUDO ? 36 : DATA_WIDTH_A;
    localparam integer LOW    = PSEUDO ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
    localparam integer AW     = 14 - LOW;
    localparam integer DEPTH  = 1 << AW;

    function automatic bit known_width(input integer width);
        return width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
    endfunction

    function automatic bit known_decode(input string decode);
        if (decode.len() != 5 || decode.substr(0, 1) != "0b")
            return 1'b0;
        for (int i = 2; i < 5; i++)
            if (decode[i] != "0" && decode[i] != "1")
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit known_writemode(input string mode);
        return mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
    endfunction

    // parameter checks
    // The string parameters are copied into variables first, because Icarus cannot compare
    // strings of different lengths in a constant expression.
    string      regmode_a, regmode_b, resetmode, release_mode, decode_a, decode_b, writemode_a, writemode_b, gsr;
    bit         outreg_a, outreg_b, through_a, through_b, before_a, before_b;
    logic [2:0] select_a, select_b;

    initial begin
        regmode_a    = REGMODE_A;
        regmode_b    = REGMODE_B;
        resetmode    = RESETMODE;
        release_mode = ASYNC_RESET_RELEASE;
        decode_a     = CSDECODE_A;
        decode_b     = CSDECODE_B;
        writemode_a  = WRITEMODE_A;
        writemode_b  = WRITEMODE_B;
        gsr          = GSR;

        if (PSEUDO ? DATA_WIDTH_B != 36 : !known_width(DATA_WIDTH_A) || DATA_WIDTH_B != DATA_WIDTH_A)
            $fatal(1, "%m: DP16KD model has no mode with DATA_WIDTH_A %0d and DATA_WIDTH_B %0d",
                   DATA_WIDTH_A, DATA_WIDTH_B);
        if ((regmode_a != "NOREG" && regmode_a != "OUTREG") || (regmode_b != "NOREG" && regmode_b != "OUTREG"))
            $fatal(1, "%m: DP16KD REGMODE_A %0s or REGMODE_B %0s not modelled", regmode_a, regmode_b);
        if (PSEUDO && regmode_a != regmode_b)
            $fatal(1, "%m: DP16KD pseudo dual port needs REGMODE_A equal to REGMODE_B");
        if (!known_decode(decode_a) || !known_decode(decode_b))
            $fatal(1, "%m: DP16KD CSDECODE_A %0s or CSDECODE_B %0s not modelled", decode_a, decode_b);
        if (!known_writemode(writemode_a) || !known_writemode(writemode_b))
            $fatal(1, "%m: DP16KD WRITEMODE_A %0s or WRITEMODE_B %0s not modelled", writemode_a, writemode_b);
        if ((resetmode != "SYNC" && resetmode != "ASYNC") || (release_mode != "SYNC" && release_mode != "ASYNC"))
            $fatal(1, "%m: DP16KD RESETMODE %0s or ASYNC_RESET_RELEASE %0s not modelled", resetmode, release_mode);
        if (gsr != "ENABLED" && gsr != "DISABLED" && gsr != "AUTO")
            $fatal(1, "%m: DP16KD GSR %0s not modelled", gsr);

        outreg_a  = regmode_a == "OUTREG";
        outreg_b  = regmode_b == "OUTREG";
        through_a = writemode_a == "WRITETHROUGH";
        through_b = writemode_b == "WRITETHROUGH";
        before_a  = writemode_a == "READBEFOREWRITE";
        before_b  = writemode_b == "READBEFOREWRITE";
        select_a  = {decode_a[2] == "1", decode_a[3] == "1", decode_a[4] == "1"};
        select_b  = {decode_b[2] == "1", decode_b[3] == "1", decode_b[4] == "1"};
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

    // storage
    // The array powers up as zero, which is what the device loads without INITVAL.
    logic [WIDTH-1:0] words [DEPTH];

    initial
        for (int i = 0; i < DEPTH; i++)
            words[i] = '0;

    // Byte enables exist in the 18-bit mode (AD[1:0]) and the 36-bit mode (ADA[3:0]), 9 bits each.
    function automatic logic [WIDTH-1:0] merge(input logic [WIDTH-1:0] old_word, input logic [WIDTH-1:0] new_word,
                                               input logic [3:0] enables);
        logic [WIDTH-1:0] result;
        result = old_word;
        for (int i = 0; i < WIDTH; i++)
            if (WIDTH < 18 || enables[i / 9])
                result[i] = new_word[i];
        return result;
    endfunction

    // Reads and writes of the two ports to one word at the same instant are undefined in the
    // device, so the reading port's data goes unknown. Whichever port acts second sees the other.
    realtime          read_time_a, read_time_b, write_time_a, write_time_b;
    logic [AW-1:0]    read_word_a, read_word_b, write_word_a, write_word_b;
    logic [WIDTH-1:0] latch_a, latch_b, out_a, out_b;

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
    wire          selected_a = {CSA2, CSA1, CSA0} == select_a;
    wire [AW-1:0] word_a   = ada[13:LOW];

    always @(posedge CLKA) begin
        if (RSTA === 1'b1)
            $fatal(1, "%m: DP16KD output reset (RSTA) not modelled");
        if (CEA === 1'b1) begin
            if (!selected_a) begin
                latch_a <= 'x;
            end else if (PSEUDO) begin
                if (WEA !== 1'b1)
                    $fatal(1, "%m: DP16KD pseudo dual port write with WEA low not modelled");
                words[word_a] <= merge(words[word_a], WIDTH'({dib, dia}), ada[3:0]);
                write_time_a = $realtime;
                write_word_a = word_a;
                if (read_time_b == $realtime && read_word_b == word_a)
                    latch_b <= 'x;
            end else begin
                if (WEA === 1'b1) begin
                    words[word_a] <= merge(words[word_a], WIDTH'(dia), {2'b00, ada[1:0]});
                    write_time_a = $realtime;
                    write_word_a = word_a;
                    if (read_time_b == $realtime && read_word_b == word_a)
                        latch_b <= 'x;
                    if (through_a)
                        latch_a <= merge(words[word_a], WIDTH'(dia), {2'b00, ada[1:0]});
                    else if (before_a)
                        latch_a <= words[word_a];
                end else begin
                    latch_a <= words[word_a];
                    read_time_a = $realtime;
                    read_word_a = word_a;
                    if (write_time_b == $realtime && write_word_b == word_a)
                        latch_a <= 'x;
                end
            end
        end
        if (OCEA === 1'b1 && !PSEUDO)
            out_a <= latch_a;
    end

    // port B
    wire          selected_b = {CSB2, CSB1, CSB0} == select_b;
    wire [AW-1:0] word_b   = adb[13:LOW];

    always @(posedge CLKB) begin
        if (RSTB === 1'b1)
            $fatal(1, "%m: DP16KD output reset (RSTB) not modelled");
        if (CEB === 1'b1) begin
            if (!selected_b) begin
                latch_b <= 'x;
            end else if (WEB === 1'b1) begin
                if (PSEUDO)
                    $fatal(1, "%m: DP16KD pseudo dual port write on port B not modelled");
                words[word_b] <= merge(words[word_b], WIDTH'(dib), {2'b00, adb[1:0]});
                write_time_b = $realtime;
                write_word_b = word_b;
                if (read_time_a == $realtime && read_word_a == word_b)
                    latch_a <= 'x;
                if (through_b)
                    latch_b <= merge(words[word_b], WIDTH'(dib), {2'b00, adb[1:0]});
                else if (before_b)
                    latch_b <= words[word_b];
            end else begin
                latch_b <= words[word_b];
                read_time_b = $realtime;
                read_word_b = word_b;
                if (write_time_a == $realtime && write_word_a == word_b)
                    latch_b <= 'x;
            end
        end
        if (OCEB === 1'b1)
            out_b <= latch_b;
    end

    // outputs
    // In the pseudo dual port every read signal belongs to port B, so OCEB and CLKB also run
    // the register of the low half on DOA.
    logic [WIDTH-1:0] read_a, read_b;

    assign read_a = outreg_a ? out_a : latch_a;
    assign read_b = outreg_b ? out_b : latch_b;

    generate
        if (PSEUDO) begin : g_pseudo
            assign doa = read_b[17:0];
            assign dob = read_b[35:18];
        end else begin : g_dual
            assign doa = 18'(read_a);
            assign dob = 18'(read_b);
        end
    endgenerate

endmodule
