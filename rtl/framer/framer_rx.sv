// Return message receiver. The 25 Mb/s return line is sampled five times per bit
// by link_sclk, and each edge restarts the bit phase so that the bit is taken in
// its third sample. Messages are found by sliding bit by bit until the sync
// pattern and CRC-8 agree, and then checked every 32 bits until one fails.
module framer_rx
  import framer_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ret,

  output logic        message_valid,
  output logic        message_error,
  output logic [31:0] message,
  output logic        frame_lock
);

  // line sampling
  logic ret_sample;
  logic ret_last;
  logic [2:0] phase;
  logic bit_strobe;

  sync_bit ret_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (ret),
    .q       (ret_sample)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ret_last   <= 1'b0;
      phase      <= '0;
      bit_strobe <= 1'b0;
    end else begin
      ret_last   <= ret_sample;
      bit_strobe <= phase == 3'd2;
      if (ret_sample != ret_last)
        phase <= 3'd1;
      else if (phase == 3'd4)
        phase <= 3'd0;
      else
        phase <= phase + 3'd1;
    end
  end

  // bit shifter
  // The strobe is one cycle late, so the sample it takes is ret_last.
  logic [31:0] shifter;
  logic        shifted;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shifter <= '0;
      shifted <= 1'b0;
    end else begin
      shifted <= bit_strobe;
      if (bit_strobe)
        shifter <= {shifter[30:0], ret_last};
    end
  end

  // message framing
  // The check takes two register stages on a copy of the shifter, because the CRC and the compare
  // in one cycle were seven LUTs deep and missed link_sclk. Framing acts on the copy that was checked.
  logic [31:0] candidate;
  logic [7:0]  crc_calc;
  logic        sync_ok;
  logic        checked;
  logic        good;
  logic        judged;
  logic [4:0]  bit_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      candidate <= '0;
      crc_calc  <= '0;
      sync_ok   <= 1'b0;
      checked   <= 1'b0;
      good      <= 1'b0;
      judged    <= 1'b0;
    end else begin
      if (shifted) begin
        candidate <= shifter;
        crc_calc  <= crc8_message(shifter[31:8]);
        sync_ok   <= shifter[31:26] == RET_SYNC;
      end
      checked <= shifted;
      good    <= sync_ok && crc_calc == candidate[7:0];
      judged  <= checked;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_lock    <= 1'b0;
      bit_count     <= '0;
      message_valid <= 1'b0;
      message_error <= 1'b0;
      message       <= '0;
    end else begin
      message_valid <= 1'b0;
      message_error <= 1'b0;
      if (judged) begin
        if (!frame_lock) begin
          if (good) begin
            frame_lock    <= 1'b1;
            bit_count     <= '0;
            message_valid <= 1'b1;
            message       <= candidate;
          end
        end else if (bit_count == 5'd31) begin
          bit_count <= '0;
          if (good) begin
            message_valid <= 1'b1;
            message       <= candidate;
          end else begin
            message_error <= 1'b1;
            frame_lock    <= 1'b0;
          end
        end else begin
          bit_count <= bit_count + 5'd1;
        end
      end
    end
  end

endmodule
