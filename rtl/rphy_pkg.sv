// Shared sizes and word formats of the codeword builder image
package rphy_pkg;

  // sizes
  localparam int PSEUDOWIRES    = 64;
  localparam int FLOWS          = 8;
  localparam int CHANNELS       = 2;
  localparam int PROFILES       = 16;
  localparam int SRAM_AW        = 19;      // 64-bit words over both banks, 4 MB
  localparam int RING_AW        = 17;      // 1 MB log per link
  localparam int MAX_PAYLOAD    = 1460;    // PSP payload bytes, segment table included
  localparam int MAX_FRAME      = 2000;    // DOCSIS frame bytes
  localparam int CW_DATA_BYTES  = 1777;
  localparam int CW_INFO_BYTES  = 1779;    // 2-byte header plus data
  localparam int CW_CODED_BITS  = 16200;
  localparam int CW_PARITY_BITS = 1968;
  localparam int PAGES          = 256;
  localparam int PAGE_BYTES     = 256;
  localparam int RESERVE_PAGES  = 24;      // worst case one released packet can take from a pool

  // link FIFO word, written in rx_clk and read in core_clk
  typedef enum logic [1:0] {
    LF_DATA = 2'b00,
    LF_HEAD = 2'b01,
    LF_END  = 2'b10
  } lf_kind_e;

  typedef struct packed {
    lf_kind_e    kind;        // [71:70]
    logic [5:0]  spare;       // [69:64]
    logic [63:0] body;        // data, lf_head_t or lf_end_t
  } lf_word_t;

  typedef struct packed {
    logic [8:0]  spare;
    logic [2:0]  flow;
    logic [15:0] seq;
    logic [31:0] session;
    logic [3:0]  spare2;
  } lf_head_t;

  typedef enum logic [1:0] {
    END_GOOD    = 2'd0,
    END_BAD     = 2'd1,       // FCS, length or PSP table error
    END_ABORTED = 2'd2        // RX reset, link loss or FIFO overflow mid-frame
  } end_status_e;

  typedef struct packed {
    end_status_e status;      // [63:62]
    logic [10:0] len;         // payload bytes written
    logic [15:0] arrival;     // now_us at the last byte
    logic        first_cont;
    logic        last_open;
    logic [10:0] last_off;
    logic [21:0] spare;
  } lf_end_t;

  // descriptor held by the reorder engine
  typedef struct packed {
    logic [SRAM_AW-1:0] addr;       // word address of the payload start
    logic [10:0]        len;
    logic [2:0]         flow;
    logic [15:0]        arrival;
    logic               first_cont;
    logic               last_open;
    logic [10:0]        last_off;
  } desc_t;                          // 62 bits

  // release from the reorder engine to the read DMA
  typedef struct packed {
    logic [5:0]  pw;
    logic [15:0] seq;
    logic        gap;
    desc_t       desc;
    logic [15:0] start;       // latency start stamp
  } release_t;

  // packet header beat from the read DMA to a profile buffer
  typedef struct packed {
    logic [5:0]  pw;
    logic [2:0]  flow;
    logic [3:0]  profile;
    logic        gap;
    logic        drop_first;    // first segment continues a frame whose head is gone
    logic        tail_held;     // last segment stays in SRAM as a fragment
    logic [10:0] prefix_len;    // bytes of held fragments ahead of the payload
    logic [10:0] payload_len;   // payload bytes that follow the prefix
    logic [15:0] start;         // latency start stamp, also the queue time of its frames
  } pkt_info_t;

  // builder to framer FIFO word, core_clk to link_sclk
  typedef enum logic [1:0] {
    FW_DATA   = 2'b00,
    FW_CW     = 2'b01,
    FW_SYMBOL = 2'b10,
    FW_FLUSH  = 2'b11
  } fw_kind_e;

  typedef struct packed {
    fw_kind_e    kind;        // [71:70]
    logic [5:0]  spare;
    logic [63:0] body;        // data, fw_cw_t or fw_symbol_t
  } fw_word_t;

  typedef struct packed {
    logic        fill;
    logic [3:0]  profile;
    logic [15:0] seq;
    logic [10:0] info_len;    // information bytes, codeword header included
    logic [15:0] arrival;     // oldest frame end carried, for the latency monitor
    logic [15:0] spare;
  } fw_cw_t;

  typedef struct packed {
    logic [7:0]  symbol;
    logic        has_first;
    logic [12:0] subcarrier;
    logic [15:0] seq;
    logic [25:0] spare;
  } fw_symbol_t;

endpackage
