// Retired-write counts of the SRAM port: each Gray copy changes at most one bit per sram_clk
module retired_gray (
  input logic        core_clk,
  input logic        core_rst,
  input logic        sram_clk,
  input logic        sram_rst,
  input logic [3:0]  throttle,
  input logic        bank_a_retired,
  input logic        bank_b_retired,
  input logic [31:0] bank_a_rdata,
  input logic [31:0] bank_b_rdata
);

  sram_port sram (
    .core_clk, .core_rst, .core_rst_ack(),
    .wr_valid(1'b0), .wr_ready(), .wr_addr('0), .wr_data('0),
    .rd_valid(1'b0), .rd_ready(), .rd_addr('0), .rd_tag('0),
    .rdata_valid(), .rdata_ready(1'b1), .rdata(), .rdata_tag(),
    .retired_count_a(), .retired_count_b(), .sram_flush(), .dropped_writes(), .throttle,
    .sram_clk, .sram_rst, .sram_rst_ack(),
    .op_valid(), .op_write(), .op_addr(), .op_data(),
    .bank_a_rdata, .bank_b_rdata, .bank_a_retired, .bank_b_retired
  );

  function automatic logic one_step(input logic [15:0] earlier, input logic [15:0] later);
    logic [15:0] changed;
    changed = earlier ^ later;
    return (changed & (changed - 1'b1)) == '0;
  endfunction

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // last values, taken at sram_clk
  // A clear reaches the Gray copy one clock after the count, so two clocks of each are kept.
  logic [15:0] gray_a_last = '0, gray_b_last = '0;
  logic [15:0] count_a_last = '0, count_b_last = '0, count_a_before = '0, count_b_before = '0;
  logic [1:0]  cleared = '0;
  logic [1:0]  edges = '0;

  always_ff @(posedge sram_clk) begin
    gray_a_last    <= sram.retired_gray_a;
    gray_b_last    <= sram.retired_gray_b;
    count_a_last   <= sram.retired_a;
    count_b_last   <= sram.retired_b;
    count_a_before <= count_a_last;
    count_b_before <= count_b_last;
    cleared        <= {cleared[0], sram.sram_clear};
    if (edges != 2'd2) edges <= edges + 1'b1;
  end

  // A clear zeroes a count only once the core side is held, which the SRAM bench checks and
  // this proof does not.
  always_comb begin
    assert (edges != 2'd3);
    if (edges == 2'd2) begin
      assert (one_step(gray_a_last, sram.retired_gray_a) || cleared[1] && sram.retired_gray_a == '0);
      assert (one_step(gray_b_last, sram.retired_gray_b) || cleared[1] && sram.retired_gray_b == '0);
    end

    // the copies against the counts, which makes the proof inductive
    if (edges != 2'd0) begin
      assert (sram.retired_gray_a == to_gray(count_a_last));
      assert (sram.retired_gray_b == to_gray(count_b_last));
      assert (sram.retired_a - count_a_last <= 16'd1 || cleared[0] && sram.retired_a == '0);
      assert (sram.retired_b - count_b_last <= 16'd1 || cleared[0] && sram.retired_b == '0);
    end
    if (edges == 2'd2) begin
      assert (gray_a_last == to_gray(count_a_before) && gray_b_last == to_gray(count_b_before));
      assert (count_a_last - count_a_before <= 16'd1 || cleared[1] && count_a_last == '0);
      assert (count_b_last - count_b_before <= 16'd1 || cleared[1] && count_b_last == '0);
    end
  end

endmodule
