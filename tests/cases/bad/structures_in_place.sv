// Planted fault for the structure check: the DEPI receiver's former time-base
// synchronizer, two plain flip-flops written in place, beside a sync_bit
module planted_crossing (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        reset_n,
  input  logic [15:0] now_us,
  input  logic        link_up,
  output logic [15:0] now_rx,
  output logic        link_up_rx
);

  // core side
  logic [15:0] now_gray;
  logic        link_up_core;

  always_ff @(posedge core_clk) begin
    now_gray     <= now_us ^ (now_us >> 1);
    link_up_core <= link_up;
  end

  // receive side
  logic [15:0] now_sync1, now_sync2;

  always_ff @(posedge rx_clk) begin
    now_sync1 <= now_gray;
    now_sync2 <= now_sync1;
    for (int i = 0; i < 16; i++)
      now_rx[i] <= ^(now_sync2 >> i);
  end

  sync_bit link_sync (.clk(rx_clk), .reset_n(reset_n), .d(link_up_core), .q(link_up_rx));

endmodule
