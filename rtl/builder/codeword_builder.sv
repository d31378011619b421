// Codeword builder of one channel
//
// The scheduler picks a profile (or fill) under credit from the ASIC, the packer reads that
// profile's bytes and sends the codeword to the framer, and the walk places it on the
// subcarriers with the profile's map and emits a descriptor per symbol. After timing is lost
// everything stops and is dropped, and the channel restarts with a queue flush in the ASIC, a
// new credit base and a fresh symbol a few symbols after the first ASIC symbol that finds a
// profile enabled.
module codeword_builder
  import rphy_pkg::*;
#(
  parameter logic [15:0] REG_BASE = 16'h2000,
  parameter logic [15:0] MAP_BASE = 16'h4000
) (
  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic [15:0]               now_us,

  input  logic [PROFILES-1:0][16:0] q_bytes,
  input  logic [PROFILES-1:0][15:0] q_time,
  // The frame-start marks of the data beats give the same information.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PROFILES-1:0]       q_frame_start,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      cmd_valid,
  input  logic                      cmd_ready,
  output logic [3:0]                cmd_prof,
  output logic [10:0]               cmd_bytes,
  output logic [7:0]                cmd_limit,
  input  logic                      qd_valid,
  output logic                      qd_ready,
  input  logic [63:0]               qd_data,
  input  logic [3:0]                qd_cnt,
  input  logic [7:0]                qd_fs,
  input  logic [7:0]                qd_fe,
  input  logic                      qd_last,
  input  logic [15:0]               qd_arrival,
  input  logic [1:0][21:0]          qd_tag,
  input  logic [8:0]                pool_pages_used,
  output logic [PROFILES-1:0]       profile_active,
  output logic                      chan_down,
  output logic                      fill_wanted,

  output logic                      fw_valid,
  input  logic                      fw_ready,
  output fw_word_t                  fw,
  // frame ends for the latency monitor
  output logic [1:0]                frame_end,
  output logic [1:0][21:0]          frame_tag,
  output logic [7:0]                frame_seq,

  input  logic                      timing_locked,
  input  logic                      symbol_tick,
  input  logic [7:0]                symbol,
  input  logic [7:0]                consumed,
  input  logic                      flush_done,

  input  logic [15:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  input  logic                      bus_wr,
  input  logic                      bus_rd,
  output logic [31:0]               bus_rdata,
  output logic                      bus_ack
);

  // registers
  localparam logic [9:0] REG_ENABLE        = 10'h000;
  localparam logic [9:0] REG_CLOSE_TIMEOUT = 10'h001;
  localparam logic [9:0] REG_AGE_LIMIT     = 10'h002;
  localparam logic [9:0] REG_WATERMARK     = 10'h003;
  localparam logic [9:0] REG_SUBCARRIERS   = 10'h004;
  localparam logic [9:0] REG_SYMBOL_PERIOD = 10'h005;
  localparam logic [9:0] REG_FILL_TIME     = 10'h006;
  localparam logic [9:0] REG_FILL_PROFILE  = 10'h007;
  localparam logic [9:0] REG_RESTART_LEAD  = 10'h008;
  localparam logic [9:0] REG_STATUS        = 10'h009;
  localparam logic [9:0] REG_THRESHOLD     = 10'h00A;
  localparam logic [9:0] REG_HELD          = 10'h00B;
  localparam logic [9:0] REG_COUNTERS      = 10'h010;

  localparam int COUNTERS = 8;

  logic [15:0] enable;
  logic [15:0] close_timeout;
  logic [15:0] age_limit;
  logic [8:0]  watermark;
  logic [12:0] subcarriers;
  logic [15:0] symbol_period;
  logic [15:0] fill_time;
  logic [3:0]  fill_profile;
  logic [3:0]  restart_lead;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] count;

  // channel state
  typedef enum logic [2:0] {
    CHANNEL_DOWN,
    CHANNEL_FLUSH,
    CHANNEL_FLUSH_WAIT,
    CHANNEL_SYNC,
    CHANNEL_RUN
  } channel_state_e;

  channel_state_e state;
  logic [1:0]     retry_ticks;
  logic           flush_request;
  logic           flush_taken;
  logic           rebase;
  logic           restart;
  logic           clear;
  logic [7:0]     asic_symbol;
  logic           drained;

  assign clear         = chan_down;
  assign flush_request = state == CHANNEL_FLUSH;
  assign rebase        = state == CHANNEL_FLUSH_WAIT && flush_done;
  assign restart       = state == CHANNEL_SYNC && symbol_tick && enable != '0;

  // The flush request is sent again after four symbols without an answer, because the
  // request or its answer can be lost on the link. chan_down is a register of its own that
  // follows the state exactly, so the units that take it see no logic of ours.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state          <= CHANNEL_DOWN;
      chan_down      <= 1'b1;
      retry_ticks    <= '0;
      asic_symbol    <= '0;
      profile_active <= '0;
    end else begin
      if (symbol_tick) asic_symbol <= symbol;
      if (!timing_locked) begin
        state     <= CHANNEL_DOWN;
        chan_down <= 1'b1;
      end else begin
        case (state)
          CHANNEL_DOWN:
            state <= CHANNEL_FLUSH;
          CHANNEL_FLUSH:
            if (flush_taken) begin
              state       <= CHANNEL_FLUSH_WAIT;
              retry_ticks <= '0;
            end
          CHANNEL_FLUSH_WAIT:
            if (flush_done) begin
              state <= CHANNEL_SYNC;
            end else if (symbol_tick) begin
              retry_ticks <= retry_ticks + 2'd1;
              if (retry_ticks == 2'd3) state <= CHANNEL_FLUSH;
            end
          // The walk is anchored only once a codeword can follow at once, because a walk
          // started with nothing to send falls behind the ASIC's symbols.
          CHANNEL_SYNC:
            if (symbol_tick && enable != '0) begin
              state          <= CHANNEL_RUN;
              chan_down      <= 1'b0;
              profile_active <= enable;
            end

          // With every profile disabled nothing is sent, so once the ASIC holds nothing of
          // ours we flush and wait for an enable, and the next codeword starts a new walk.
          CHANNEL_RUN:
            if (symbol_tick) begin
              profile_active <= enable;
              if (enable == '0 && profile_active == '0 && drained) begin
                state     <= CHANNEL_FLUSH;
                chan_down <= 1'b1;
              end
            end
          default: begin
            state     <= CHANNEL_DOWN;
            chan_down <= 1'b1;
          end
        endcase
      end
    end
  end

  // units
  logic        accept;
  logic        job_valid;
  logic        job_fill;
  logic        job_short;
  logic        job_stuffed;
  logic [3:0]  job_profile;
  logic [10:0] job_length;
  logic [10:0] job_info_len;
  logic [13:0] job_bits;
  logic [15:0] job_seq;
  logic [15:0] job_arrival;
  logic        packer_ready;
  logic        walk_busy;
  logic [3:0]  walk_profile;
  logic        walk_done;
  logic [16:0] walk_span;
  logic [8:0]  map_addr;
  logic [35:0] map_word;
  logic        map_hold;
  logic        desc_valid;
  logic        desc_ready;
  fw_symbol_t  desc;
  logic        symbol_queued;
  logic        symbol_late;
  logic [3:0]  outstanding;
  logic [2:0]  short_outstanding;
  logic [19:0] held;
  logic [16:0] threshold;
  logic        map_rejected;
  logic [PROFILES-1:0] locked;

  assign accept  = packer_ready && !walk_busy && !walk_done;
  assign drained = accept && outstanding == 4'd0;

  // The lock is registered. A walk only starts on a profile that is already active, and a map
  // write checks the lock many cycles into its access, so the cycle of delay opens no window.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      locked <= '0;
    end else begin
      locked <= enable | profile_active;
      if (walk_busy) locked[walk_profile] <= 1'b1;
    end
  end

  builder_scheduler scheduler (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .clear             (clear),
    .run               (!chan_down),
    .now_us            (now_us),
    .q_bytes           (q_bytes),
    .q_time            (q_time),
    .pool_pages_used   (pool_pages_used),
    .active            (profile_active),
    .active_load       (symbol_tick),
    .close_timeout     (close_timeout),
    .age_limit         (age_limit),
    .watermark         (watermark),
    .fill_profile      (fill_profile),
    .fill_time         (fill_time),
    .subcarriers       (subcarriers),
    .symbol_period     (symbol_period),
    .rebase            (rebase),
    .consumed          (consumed),
    .accept            (accept),
    .job_valid         (job_valid),
    .job_fill          (job_fill),
    .job_short         (job_short),
    .job_stuffed       (job_stuffed),
    .job_profile       (job_profile),
    .job_length        (job_length),
    .job_info_len      (job_info_len),
    .job_bits          (job_bits),
    .job_seq           (job_seq),
    .job_arrival       (job_arrival),
    .walk_done         (walk_done),
    .walk_span         (walk_span),
    .outstanding       (outstanding),
    .short_outstanding (short_outstanding),
    .held              (held),
    .threshold         (threshold),
    .fill_wanted       (fill_wanted)
  );

  // Queue data stage. The beats from the profile buffer pass two registers before the packer, so
  // qd_ready is a register and the packer sees only registered beats. The stage is emptied while
  // the packer is cleared, which keeps qd_ready high then.
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  count;
    logic [7:0]  starts;
    logic [7:0]  ends;
    logic        last;
    logic [15:0] arrival;
    logic [1:0][21:0] tag;
  } beat_t;

  beat_t beat_in;
  beat_t beat;
  beat_t beat_skid;
  logic  beat_valid;
  logic  beat_skid_valid;
  logic  beat_ready;
  logic  beat_advance;

  assign beat_in      = '{qd_data, qd_cnt, qd_fs, qd_fe, qd_last, qd_arrival, qd_tag};
  assign qd_ready     = !beat_skid_valid;
  assign beat_advance = beat_ready || !beat_valid;

  always_ff @(posedge core_clk) begin
    if (beat_advance) beat <= beat_skid_valid ? beat_skid : beat_in;
    if (!beat_skid_valid && !beat_advance) beat_skid <= beat_in;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      beat_valid      <= 1'b0;
      beat_skid_valid <= 1'b0;
    end else if (state == CHANNEL_DOWN) begin
      beat_valid      <= 1'b0;
      beat_skid_valid <= 1'b0;
    end else if (beat_advance) begin
      beat_valid      <= beat_skid_valid || qd_valid;
      beat_skid_valid <= 1'b0;
    end else if (qd_valid && !beat_skid_valid) begin
      beat_skid_valid <= 1'b1;
    end
  end

  builder_packer packer (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .clear         (state == CHANNEL_DOWN),
    .job_valid     (job_valid),
    .job_fill      (job_fill),
    .job_profile   (job_profile),
    .job_length    (job_length),
    .job_info_len  (job_info_len),
    .job_seq       (job_seq),
    .job_arrival   (job_arrival),
    .ready         (packer_ready),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_prof      (cmd_prof),
    .cmd_bytes     (cmd_bytes),
    .cmd_limit     (cmd_limit),
    .qd_valid      (beat_valid),
    .qd_ready      (beat_ready),
    .qd_data       (beat.data),
    .qd_cnt        (beat.count),
    .qd_fs         (beat.starts),
    .qd_fe         (beat.ends),
    .qd_last       (beat.last),
    .qd_arrival    (beat.arrival),
    .qd_tag        (beat.tag),
    .frame_end     (frame_end),
    .frame_tag     (frame_tag),
    .frame_seq     (frame_seq),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc          (desc),
    .flush_request (flush_request),
    .flush_taken   (flush_taken),
    .fw_valid      (fw_valid),
    .fw_ready      (fw_ready),
    .fw            (fw)
  );

  builder_placement placement (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .clear          (clear),
    .restart        (restart),
    .restart_symbol (symbol + 8'(restart_lead)),
    .subcarriers    (subcarriers),
    .asic_symbol    (asic_symbol),
    .job_start      (job_valid),
    .job_profile    (job_profile),
    .job_bits       (job_bits),
    .job_seq        (job_seq),
    .busy           (walk_busy),
    .walk_profile   (walk_profile),
    .done           (walk_done),
    .span           (walk_span),
    .map_addr       (map_addr),
    .map_hold       (map_hold),
    .map_word       (map_word),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .symbol_queued  (symbol_queued),
    .symbol_late    (symbol_late)
  );

  logic [31:0] map_rdata;
  logic        map_ack;

  builder_maps #(
    .MAP_BASE (MAP_BASE)
  ) maps (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .walk_addr    (map_addr),
    .walk_profile (walk_profile),
    .walk_word    (map_word),
    .walk_hold    (map_hold),
    .locked       (locked),
    .rejected     (map_rejected),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_wr       (bus_wr),
    .bus_rd       (bus_rd),
    .bus_rdata    (map_rdata),
    .bus_ack      (map_ack)
  );

  // counters: codewords, shortened, stuffed, fill, symbols, flushes, map rejects, late symbols
  assign count = {symbol_late, map_rejected, flush_taken, symbol_queued,
                  job_valid && job_fill, job_valid && job_stuffed, job_valid && job_short, job_valid};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int i = 0; i < COUNTERS; i++) counter[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        if (count[i]) counter[i] <= counter[i] + 32'd1;
    end
  end

  // register access
  // A read is decoded in one cycle and answered in the next, so the bus address from the core's
  // register stage only reaches the window decode before a register.
  logic        reg_hit;
  logic [9:0]  offset;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        read_pending;
  logic [9:0]  read_offset;

  assign reg_hit = bus_addr[15:10] == REG_BASE[15:10];
  assign offset  = bus_addr[9:0];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable        <= '0;
      close_timeout <= 16'd10;
      age_limit     <= 16'd20;
      watermark     <= 9'd128;
      subcarriers   <= 13'd3800;
      symbol_period <= 16'd1570;
      fill_time     <= 16'd1080;
      fill_profile  <= '0;
      restart_lead  <= 4'd2;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      read_pending  <= 1'b0;
      read_offset   <= '0;
    end else begin
      reg_ack      <= (bus_wr && reg_hit) || read_pending;
      read_pending <= bus_rd && reg_hit;
      read_offset  <= offset;
      reg_rdata    <= '0;
      if (bus_wr && reg_hit) begin
        case (offset)
          REG_ENABLE:        enable        <= bus_wdata[15:0];
          REG_CLOSE_TIMEOUT: close_timeout <= bus_wdata[15:0];
          REG_AGE_LIMIT:     age_limit     <= bus_wdata[15:0];
          REG_WATERMARK:     watermark     <= bus_wdata[8:0] > 9'd256 ? 9'd256 : bus_wdata[8:0];
          REG_SUBCARRIERS:   subcarriers   <= bus_wdata[15:0] == 16'd0 ? 13'd1 :
                                              bus_wdata[15:0] > 16'd4096 ? 13'd4096 : bus_wdata[12:0];
          REG_SYMBOL_PERIOD: symbol_period <= bus_wdata[15:0] == 16'd0 ? 16'd1 : bus_wdata[15:0];
          REG_FILL_TIME:     fill_time     <= bus_wdata[15:0];
          REG_FILL_PROFILE:  fill_profile  <= bus_wdata[3:0];
          REG_RESTART_LEAD:  restart_lead  <= bus_wdata[3:0] == 4'd0 ? 4'd1 : bus_wdata[3:0];
          default: ;
        endcase
      end
      if (read_pending) begin
        case (read_offset)
          REG_ENABLE:        reg_rdata <= 32'(enable);
          REG_CLOSE_TIMEOUT: reg_rdata <= 32'(close_timeout);
          REG_AGE_LIMIT:     reg_rdata <= 32'(age_limit);
          REG_WATERMARK:     reg_rdata <= 32'(watermark);
          REG_SUBCARRIERS:   reg_rdata <= 32'(subcarriers);
          REG_SYMBOL_PERIOD: reg_rdata <= 32'(symbol_period);
          REG_FILL_TIME:     reg_rdata <= 32'(fill_time);
          REG_FILL_PROFILE:  reg_rdata <= 32'(fill_profile);
          REG_RESTART_LEAD:  reg_rdata <= 32'(restart_lead);
          REG_STATUS:        reg_rdata <= {profile_active, 1'b0, short_outstanding, outstanding, 5'b0, 3'(state)};
          REG_THRESHOLD:     reg_rdata <= 32'(threshold);
          REG_HELD:          reg_rdata <= 32'(held);
          default:
            if (read_offset >= REG_COUNTERS && read_offset < REG_COUNTERS + 10'(COUNTERS))
              reg_rdata <= counter[read_offset[2:0]];
        endcase
      end
    end
  end

  assign bus_rdata = reg_rdata | map_rdata;
  assign bus_ack   = reg_ack | map_ack;

endmodule
