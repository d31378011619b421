// ECP5 block RAM (DP16KD) of a synthesized netlist, simulation model
//
// The installed library declares DP16KD as a black box, so the bench models it here from the
// cell's documented behaviour. Only the modes that synth_ecp5 produces are modelled: 9, 18 or 36
// bits a port without the output register, with a synchronous or asynchronous output reset. Any
// other mode stops the simulation at time 0 rather than run on a wrong memory.
`timescale 1ns / 1ps
module netlist_ebr #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter [39:0] CSDECODE_A = "0b000",
    parameter [39:0] CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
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
    input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // 1,024 words of 18 bits. A 9-bit entry is half a word, low half first, and a 36-bit entry
    // is two words, low word first, which is also the order of the INITVAL words.
    logic [17:0] words [0:1023];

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

    initial
        for (int k = 0; k < 1024; k++)
            words[k] = INIT[320 * (k / 16) + 20 * (k % 16) +: 18];

    // modes
    initial begin
        if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36) ||
            (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36))
            $fatal(1, "netlist_ebr %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
            $fatal(1, "netlist_ebr %m: a 36-bit read needs a 36-bit write port");
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "netlist_ebr %m: the output register is not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "netlist_ebr %m: unknown RESETMODE %s", RESETMODE);
    end

    // pins
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;

    // CSDECODE is text such as "0b101", and bit 0 of each digit's character is its value.
    wire enable_a = CEA && {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire enable_b = CEB && {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire sync_reset_a  = RESETMODE == "SYNC" && RSTA;
    wire sync_reset_b  = RESETMODE == "SYNC" && RSTB;
    wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

    // one entry of a 9- or 18-bit port, and the same entry after a write of data
    function automatic logic [17:0] entry(input int width, input logic [13:0] address);
        if (width == 9)
            return 18'(words[address[13:4]][9 * address[3] +: 9]);
        return words[address[13:4]];
    endfunction

    function automatic logic [17:0] written(input int width, input logic [13:0] address, input logic [17:0] data);
        logic [17:0] word;
        if (width == 9)
            return 18'(data[8:0]);
        word = words[address[13:4]];
        if (address[0])
            word[8:0] = data[8:0];
        if (address[1])
            word[17:9] = data[17:9];
        return word;
    endfunction

    // writes
    task automatic write_port(input int width, input logic [13:0] address, input logic [35:0] data);
        if (width == 36) begin
            for (int lane = 0; lane < 4; lane++)
                if (address[lane])
                    words[{address[13:5], lane[1]}][9 * lane[0] +: 9] <= data[9 * lane +: 9];
        end else if (width == 18) begin
            if (address[0])
                words[address[13:4]][8:0] <= data[8:0];
            if (address[1])
                words[address[13:4]][17:9] <= data[17:9];
        end else begin
            words[address[13:4]][9 * address[3] +: 9] <= data[8:0];
        end
    endtask

    // A synchronous reset blocks its own port's write, which is what the RAM mapping assumes.
    always @(posedge clock_a)
        if (enable_a && WEA && !sync_reset_a)
            write_port(DATA_WIDTH_A, address_a, {data_in_b, data_in_a});

    always @(posedge clock_b)
        if (enable_b && WEB && !sync_reset_b && DATA_WIDTH_B != 36)
            write_port(DATA_WIDTH_B, address_b, {18'b0, data_in_b});

    // reads
    logic [17:0] latch_a;
    logic [35:0] latch_b;

    always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a || sync_reset_a)
            latch_a <= '0;
        else if (enable_a && DATA_WIDTH_A != 36) begin
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= entry(DATA_WIDTH_A, address_a);
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= written(DATA_WIDTH_A, address_a, data_in_a);
        end

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || sync_reset_b)
            latch_b <= '0;
        else if (enable_b) begin
            if (DATA_WIDTH_B == 36)
                latch_b <= {words[{address_b[13:5], 1'b1}], words[{address_b[13:5], 1'b0}]};
            else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= 36'(entry(DATA_WIDTH_B, address_b));
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= 36'(written(DATA_WIDTH_B, address_b, data_in_b));
        end

    // A 36-bit read comes out on both ports' data pins, low half on port A.
    wire [17:0] data_out_a = (DATA_WIDTH_B == 36) ? latch_b[17:0] : latch_a;
    wire [17:0] data_out_b = (DATA_WIDTH_B == 36) ? latch_b[35:18] : latch_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
