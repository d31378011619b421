// RGMII receive capture in the PHY's own clock, with in-band link status
module rgmii_rx #(
  parameter int DATA_DELAY = 0
) (
  input  logic       rx_clk,
  input  logic       rx_reset_n,

  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  output logic [7:0] rx_byte,
  output logic       rx_dv,
  output logic       rx_er,
  output logic       inband_up,
  output logic [1:0] inband_speed,
  output logic       inband_duplex,
  output logic       inband_ok
);

  // input delay and DDR capture
  // The PHY adds the RXC delay (RGMII-ID). DELAYG only offsets the insertion
  // delay of RXC through its primary clock network.
  logic [4:0] pin, delayed, rise, fall;

  assign pin = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar b = 0; b < 5; b++) begin : g_bit
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) delay (
      .A (pin[b]),
      .Z (delayed[b])
    );

    IDDRX1F capture (
      .D    (delayed[b]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rise[b]),
      .Q1   (fall[b])
    );
  end

  // byte and control
  always_ff @(posedge rx_clk) begin
    rx_byte <= {fall[3:0], rise[3:0]};
    rx_dv   <= rise[4];
    rx_er   <= rise[4] ^ fall[4];
  end

  // in-band status between frames
  // The parser's link check is registered here, beside the status it reads. Left to the parser's
  // logic, it was a LUT chain that synthesis named after the link control's synchronizer input,
  // outside the receive region, feeding the parser's flip-flops on DI, and the placer's legaliser
  // found no site for it.
  always_ff @(posedge rx_clk or negedge rx_reset_n)
    if (!rx_reset_n) begin
      inband_up     <= 1'b0;
      inband_speed  <= 2'b00;
      inband_duplex <= 1'b0;
      inband_ok     <= 1'b0;
    end else if (!rise[4] && !fall[4] && rise[3:0] == fall[3:0]) begin
      inband_up     <= rise[0];
      inband_speed  <= rise[2:1];
      inband_duplex <= rise[3];
      inband_ok     <= rise[0] && rise[2:1] == 2'b10;
    end

endmodule
