// Bundled-data crossing: a word is held still while a toggle request crosses,
// and the next word is taken only after the far side has echoed the toggle
module framer_handshake #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_take,

  input  logic             dest_clk,
  input  logic             dest_reset_n,
  input  logic             dest_far_held,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_load
);

  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic [WIDTH-1:0] staged;
  logic [3:0]       staged_age;
  logic [WIDTH-1:0] hold;

  // source
  sync_bit acknowledge_sync (
    .clk     (source_clk),
    .reset_n (source_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  assign source_take = request == acknowledge_seen;

  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      request <= 1'b0;
      hold    <= RESET_VALUE;
    end else if (source_take) begin
      request <= !request;
      hold    <= source_data;
    end
  end

  // destination
  // The hold register changed at least two destination cycles before the
  // synchronized request moves, so every bit of it is settled when loaded.
  sync_bit request_sync (
    .clk     (dest_clk),
    .reset_n (dest_reset_n),
    .d       (request),
    .q       (request_seen)
  );

  // A reset of the source clears its request and hold at once, and this side
  // hears of it through the FIFO's hold three or four cycles later. A word is
  // therefore kept four cycles and dropped if that hold has risen, so a hold
  // cleared under the load never reaches dest_data. The next word is taken four
  // cycles after the last at the earliest (a synchronizer each way and the
  // source's own register), so a kept word is passed on before it is replaced.
  always_ff @(posedge dest_clk or negedge dest_reset_n) begin
    if (!dest_reset_n) begin
      acknowledge <= 1'b0;
      staged      <= RESET_VALUE;
      staged_age  <= '0;
      dest_data   <= RESET_VALUE;
      dest_load   <= 1'b0;
    end else begin
      staged_age <= {staged_age[2:0], request_seen != acknowledge};
      if (request_seen != acknowledge) begin
        acknowledge <= request_seen;
        staged      <= hold;
      end

      dest_load <= staged_age[3] && !dest_far_held;
      if (staged_age[3] && !dest_far_held)
        dest_data <= staged;
    end
  end

endmodule
