// SPI host: mode 0, MSB first, frames of an opcode, a 16-bit word address and 32-bit words
`timescale 1ns / 1ps
module spi_host #(
    parameter real HALF_PERIOD = 50.0
) (
    output logic sclk,
    output logic cs_n,
    output logic mosi,
    input  logic miso
);

    initial begin
        sclk = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
    end

    // MISO is sampled on the rising edge, where the port holds it
    task automatic shift_byte(input logic [7:0] value, output logic [7:0] received);
        for (int b = 7; b >= 0; b--) begin
            mosi = value[b];
            #(HALF_PERIOD);
            sclk = 1'b1;
            received[b] = miso;
            #(HALF_PERIOD);
            sclk = 1'b0;
        end
    endtask

    task automatic begin_frame(input logic [7:0] opcode, input logic [15:0] address);
        logic [7:0] unused;
        cs_n = 1'b0;
        #(HALF_PERIOD);
        shift_byte(opcode, unused);
        shift_byte(address[15:8], unused);
        shift_byte(address[7:0], unused);
        if (opcode == 8'h03)
            shift_byte(8'h00, unused);
    endtask

    task automatic begin_write(input logic [15:0] address);
        begin_frame(8'h02, address);
    endtask

    task automatic begin_read(input logic [15:0] address);
        begin_frame(8'h03, address);
    endtask

    task automatic send_word(input logic [31:0] word);
        logic [7:0] unused;
        for (int b = 3; b >= 0; b--)
            shift_byte(word[8*b +: 8], unused);
    endtask

    // Bits from..to of a word, so that the host can pause SCLK inside a word
    task automatic send_bits(input logic [31:0] word, input int from, input int to);
        for (int b = from; b >= to; b--) begin
            mosi = word[b];
            #(HALF_PERIOD);
            sclk = 1'b1;
            #(HALF_PERIOD);
            sclk = 1'b0;
        end
    endtask

    task automatic receive_word(output logic [31:0] word);
        logic [7:0] value;
        for (int b = 3; b >= 0; b--) begin
            shift_byte(8'h00, value);
            word[8*b +: 8] = value;
        end
    endtask

    // CS_n stays high for four half periods, which the port needs to see a new frame
    task automatic end_frame();
        #(HALF_PERIOD);
        cs_n = 1'b1;
        mosi = 1'b0;
        #(4 * HALF_PERIOD);
    endtask

endmodule
