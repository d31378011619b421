// ASIC link constants, crossing words and checksums
package framer_pkg;

  // link words
  localparam logic [15:0] IDLE_A      = 16'h1111;
  localparam logic [15:0] IDLE_B      = 16'hEEEE;
  localparam logic [7:0]  START_BYTE  = 8'h5C;
  localparam logic [7:0]  TYPE_CW     = 8'h01;
  localparam logic [7:0]  TYPE_SYMBOL = 8'h02;
  localparam logic [7:0]  TYPE_FLUSH  = 8'h03;

  // return message
  localparam logic [5:0]  RET_SYNC    = 6'b101100;

  // defaults after reset
  localparam logic [19:0] LOSS_PERIOD_DEFAULT   = 20'd12500;
  localparam logic [7:0]  CREDIT_WINDOW_DEFAULT = 8'd6;
  localparam logic [8:0]  START_WORDS_DEFAULT   = 9'd32;
  localparam int          LOCK_RUN              = 4;
  localparam int          FLUSH_RETRY_MESSAGES  = 16;

  typedef enum logic [1:0] {
    SYNC_HUNT   = 2'd0,
    SYNC_FLUSH  = 2'd1,
    SYNC_LOCKED = 2'd2
  } sync_state_e;

  // core to link settings
  typedef struct packed {
    logic [19:0] loss_period;
    logic [7:0]  credit_window;
    logic [8:0]  start_words;
    logic        asic_reset;
  } link_config_t;

  // link to core status and event counts since the last transfer
  typedef struct packed {
    logic        locked;
    logic        tick;
    logic [7:0]  symbol;
    logic [7:0]  consumed;
    logic        flush_done;
    sync_state_e state;
    logic        frame_lock;
    logic [7:0]  outstanding;
    logic        underrun;
    logic [3:0]  cw_bursts;
    logic [3:0]  symbol_bursts;
    logic [3:0]  flush_bursts;
    logic [3:0]  messages;
    logic [3:0]  message_errors;
    logic [3:0]  corrupt_counts;
    logic [3:0]  timing_losses;
    logic [3:0]  discarded;
    logic [1:0]  cw_done;         // codeword bursts ended with a good CRC
    logic [7:0]  cw_done_seq;     // low bits of the last one's seq
  } link_status_t;

  // CRC-32 of IEEE 802.3, reflected, over two bytes, low byte first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [15:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 16; i++)
      value = (value >> 1) ^ ((value[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // CRC-8, polynomial 0x07, zero start, over message bits 31 down to 8
  function automatic logic [7:0] crc8_message(input logic [23:0] bits);
    logic [7:0] value;
    value = 8'h00;
    for (int i = 23; i >= 0; i--)
      value = {value[6:0], 1'b0} ^ ((value[7] ^ bits[i]) ? 8'h07 : 8'h00);
    return value;
  endfunction

endpackage
