// MDIO master for the PHYs (clause 22) and the PHY reset register
module mdio_master #(
  parameter logic [15:0] BASE     = 16'h0138,
  parameter int          CORE_MHZ = 75
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wr,
  input  logic        bus_rd,
  output logic [31:0] bus_rdata,
  output logic        bus_ack,

  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);

  // MDC at no more than 2.5 MHz
  localparam int HALF = (CORE_MHZ + 4) / 5;

  // The bus is registered on entry, with the address already decoded, so
  // writes and reads take effect a cycle later and start from our own flags.
  // An address register would be merged with the links' equal ones, and their
  // decode shared with ours, which made one path through both units.
  logic        write_q, read_q, command_addr, control_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] wdata_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= bus_wr;
      read_q  <= bus_rd;
    end

  always_ff @(posedge clk) begin
    command_addr <= bus_addr == BASE;
    control_addr <= bus_addr == BASE + 16'd1;
    wdata_q      <= bus_wdata;
  end

  // pad
  logic mdio_out, mdio_drive, mdio_pin, mdio_meta, mdio_in;

  // synth_ecp5 turns this into the pin's tristate buffer once flattened
  assign mdio     = mdio_drive ? mdio_out : 1'bz;
  assign mdio_pin = mdio;

  always_ff @(posedge clk) begin
    mdio_meta <= mdio_pin;
    mdio_in   <= mdio_meta;
  end

  // frame: 32 preamble ones, start, opcode, PHY, register, turnaround, data
  logic                     busy, reading, phy_reset;
  logic [$clog2(HALF)-1:0]  tick;
  logic [6:0]               bit_index;
  logic [63:0]              frame;
  logic [15:0]              read_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      busy       <= 1'b0;
      reading    <= 1'b0;
      tick       <= '0;
      bit_index  <= '0;
      frame      <= '0;
      read_data  <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b0;
      phy_reset  <= 1'b0;
    end else begin
      if (write_q && control_addr) phy_reset <= wdata_q[0];

      if (!busy) begin
        mdc        <= 1'b0;
        mdio_drive <= 1'b0;
        if (write_q && command_addr && (wdata_q[27:26] == 2'b01 || wdata_q[27:26] == 2'b10)) begin
          busy       <= 1'b1;
          reading    <= wdata_q[27:26] == 2'b10;
          tick       <= '0;
          bit_index  <= 7'd1;
          mdio_out   <= 1'b1;
          mdio_drive <= 1'b1;
          frame      <= {31'h7FFF_FFFF, 2'b01, wdata_q[27:16], 2'b10, wdata_q[15:0], 1'b0};
        end
      end else if (tick != $bits(tick)'(HALF - 1)) begin
        tick <= tick + 1'b1;
      end else begin
        tick <= '0;
        if (!mdc) begin
          // MDC rises: the PHY takes our bit, and we take the PHY's
          mdc <= 1'b1;
          if (reading && bit_index > 7'd48) read_data <= {read_data[14:0], mdio_in};
        end else begin
          // MDC falls: next bit out
          mdc <= 1'b0;
          if (bit_index == 7'd64) begin
            busy       <= 1'b0;
            mdio_drive <= 1'b0;
          end else begin
            mdio_out   <= frame[63];
            mdio_drive <= !(reading && bit_index >= 7'd46);
            frame      <= {frame[62:0], 1'b0};
            bit_index  <= bit_index + 1'b1;
          end
        end
      end
    end

  assign phy_reset_n = !phy_reset;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= (read_q || write_q) && (command_addr || control_addr);
      bus_rdata <= '0;
      if (read_q && command_addr) bus_rdata <= {busy, 15'd0, read_data};
      if (read_q && control_addr) bus_rdata <= {31'd0, phy_reset};
    end

endmodule
