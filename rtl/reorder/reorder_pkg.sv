// Reorder engine tables and operation records
package reorder_pkg;

  localparam int NPW   = 64;
  localparam int NSLOT = 8192;

  // descriptor fields used by the engine
  localparam int DESC_W    = 62;
  localparam int ARR_LSB   = 13;

  typedef enum logic [1:0] {
    MODE_NONE    = 2'd0,
    MODE_PROBE   = 2'd1,
    MODE_TIMING  = 2'd2,
    MODE_BLOCKED = 2'd3
  } mode_t;

  typedef enum logic [1:0] {
    OP_CFG  = 2'd0,
    OP_ARR  = 2'd1,
    OP_HEAD = 2'd2
  } kind_t;

  typedef struct packed {
    logic        enable;
    logic        channel;
    logic [12:0] base;
    logic [13:0] length;
    logic [10:0] hold;
  } cfg_t;

  // configuration entry with the sums the pipeline needs
  typedef struct packed {
    cfg_t        f;
    logic [13:0] slot_end;    // base + length
    logic [11:0] hold_age;    // hold + 2000
  } cfg_entry_t;

  typedef struct packed {
    logic        synced;
    logic        flushing;
    logic        owe;
    logic        gap;
    logic        cand;
    logic        park_v;
    mode_t       mode;
    logic [15:0] head;
    logic [15:0] offset;      // head_slot - head, wrapping
    logic [12:0] head_slot;
    logic [13:0] count;
    logic [15:0] probe;
    logic [15:0] ptime;
    logic [15:0] cand_seq;
    logic [13:0] force_left;
  } state_t;

  typedef struct packed {
    logic [15:0]       seq;
    logic [DESC_W-1:0] desc;
  } park_t;

  // counter indices
  localparam logic [2:0] CNT_RECEIVED  = 3'd0;
  localparam logic [2:0] CNT_RELEASED  = 3'd1;
  localparam logic [2:0] CNT_LOST      = 3'd2;
  localparam logic [2:0] CNT_LATE      = 3'd3;
  localparam logic [2:0] CNT_DUPLICATE = 3'd4;
  localparam logic [2:0] CNT_AGED      = 3'd5;
  localparam logic [2:0] CNT_RESYNC    = 3'd6;
  localparam logic [2:0] CNT_DISCARDED = 3'd7;

endpackage
