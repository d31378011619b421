// Per-pseudowire latency statistics and histograms of every frame that leaves in a codeword.
// Each channel's builder hands over one record per frame end (pseudowire, start stamp, codeword
// seq), which waits in a block RAM FIFO until the framer reports that codeword as sent. The record
// is then measured against the time of that report and folded into its pseudowire's entry and
// into one bin of its live histogram bank by two read-modify-write paths that forward results, so
// they take one frame a cycle. Host reads, captures and bound writes pass the same pick stage,
// which orders them against the updates.
module latency_monitor
  import rphy_pkg::*;
#(
  parameter logic [15:0] REG_BASE  = 16'h9000,
  parameter int          BIN_WIDTH = 32
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [15:0]                     now_us,

  input  logic [CHANNELS-1:0][1:0]        frame_end,
  input  logic [CHANNELS-1:0][1:0][21:0]  frame_tag,
  input  logic [CHANNELS-1:0][7:0]        frame_seq,
  input  logic [CHANNELS-1:0][1:0]        cw_done,
  input  logic [CHANNELS-1:0][7:0]        cw_done_seq,

  input  logic [15:0]                     bus_addr,
  input  logic [31:0]                     bus_wdata,
  input  logic                            bus_wr,
  input  logic                            bus_rd,
  output logic [31:0]                     bus_rdata,
  output logic                            bus_ack
);

  localparam int RECORD_DEPTH    = 512;
  localparam int RECORD_AW       = $clog2(RECORD_DEPTH);
  localparam int DEPARTURE_DEPTH = 16;
  localparam logic [15:0] THRESHOLD_RESET = 16'd50;
  localparam int BOUNDS      = 15;
  localparam int BINS        = BOUNDS + 1;
  localparam int BIN_ADDRESS = 1 + $clog2(PSEUDOWIRES) + $clog2(BINS);
  localparam logic [14:0] BOUND_LIMIT = 15'd32766;

  typedef struct packed {
    logic [7:0]  seq;
    logic [5:0]  pw;
    logic [15:0] start;
  } record_t;

  typedef struct packed {
    logic [7:0]  first;
    logic [7:0]  last;
    logic [15:0] time_us;
  } departure_t;

  typedef struct packed {
    logic [31:0] frames;
    logic [15:0] min;
    logic [15:0] max;
    logic [47:0] sum;
    logic [31:0] over;
  } entry_t;

  // frames, min, max, sum, over
  localparam entry_t ENTRY_RESET = {32'd0, 16'hFFFF, 16'd0, 48'd0, 32'd0};

  typedef enum logic [2:0] {
    OP_UPDATE,
    OP_READ,
    OP_CLEAR,
    OP_CLEAR_ALL,
    OP_BIN_READ,
    OP_BOUND
  } op_kind_e;

  typedef struct packed {
    logic        valid;
    op_kind_e    kind;
    logic [5:0]  pw;
    logic [15:0] latency;
    logic        over;
  } op_t;

  logic [15:0] now_q;
  logic [15:0] threshold;

  always_ff @(posedge clk) now_q <= now_us;

  // ---------------------------------------------------------------------------------------------
  // Channel side: input stage, record FIFO, departures
  // ---------------------------------------------------------------------------------------------

  logic [CHANNELS-1:0]       want;
  logic [CHANNELS-1:0]       grant;
  logic [CHANNELS-1:0][5:0]  want_pw;
  logic [CHANNELS-1:0][15:0] want_latency;
  logic [CHANNELS-1:0][1:0]  dropped_now;
  logic [CHANNELS-1:0]       unsent_now;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    // input stage, two records in and one out a cycle
    record_t     stage [4];
    logic [1:0]  stage_wr, stage_rd;
    logic [2:0]  stage_count;
    logic [1:0]  offered, taken;
    record_t     offer0, offer1;
    logic        stage_pop;

    assign offered = frame_end[c][1] ? 2'd2 : {1'b0, frame_end[c][0]};
    assign offer0  = {frame_seq[c], frame_tag[c][0]};
    assign offer1  = {frame_seq[c], frame_tag[c][1]};

    always_comb begin
      taken = offered;
      if (3'(offered) > 3'd4 - stage_count)
        taken = 2'(3'd4 - stage_count);
    end

    assign dropped_now[c] = offered - taken;

    always_ff @(posedge clk) begin
      if (taken != 2'd0) stage[stage_wr] <= offer0;
      if (taken == 2'd2) stage[stage_wr + 2'd1] <= offer1;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        stage_wr    <= '0;
        stage_rd    <= '0;
        stage_count <= '0;
      end else begin
        stage_wr    <= stage_wr + taken;
        stage_rd    <= stage_rd + 2'(stage_pop);
        stage_count <= stage_count + 3'(taken) - 3'(stage_pop);
      end
    end

    // record FIFO in block RAM, read ahead into a two-word output queue
    (* ram_style = "block" *) record_t records [RECORD_DEPTH];
    logic [RECORD_AW:0]   fifo_wr, fifo_rd;
    logic                 fifo_full, fifo_unread;
    record_t              fifo_q;
    logic                 fetch, fetched;
    record_t              head [2];
    logic [1:0]           head_count;
    logic                 head_pop;
    logic [1:0]           head_after_pop;

    assign fifo_full   = fifo_wr == {~fifo_rd[RECORD_AW], fifo_rd[RECORD_AW-1:0]};
    assign fifo_unread = fifo_wr != fifo_rd;
    assign stage_pop   = stage_count != 3'd0 && !fifo_full;

    assign head_after_pop = head_count - 2'(head_pop);
    assign fetch          = fifo_unread && (head_count + 2'(fetched)) < 2'd2;

    always_ff @(posedge clk) begin
      if (stage_pop) records[fifo_wr[RECORD_AW-1:0]] <= stage[stage_rd];
      if (fetch)     fifo_q <= records[fifo_rd[RECORD_AW-1:0]];
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        fifo_wr    <= '0;
        fifo_rd    <= '0;
        fetched    <= 1'b0;
        head_count <= '0;
      end else begin
        if (stage_pop) fifo_wr <= fifo_wr + 1'b1;
        if (fetch)     fifo_rd <= fifo_rd + 1'b1;
        fetched    <= fetch;
        head_count <= head_after_pop + 2'(fetched);
      end
    end

    always_ff @(posedge clk) begin
      if (head_pop) head[0] <= head[1];
      if (fetched) head[head_after_pop[0]] <= fifo_q;
    end

    // departures
    // The FIFO's head is copied into a register, so the match below starts from flip-flops and
    // not from the LUT RAM's read port.
    departure_t  arriving, departure, departure_next;
    logic        departure_push, departure_pop, departure_empty, departure_full;
    logic        departure_valid, fifo_empty, fifo_take, queue_full;
    logic [7:0]  done_first;

    assign done_first     = cw_done_seq[c] - 8'(cw_done[c]) + 8'd1;
    assign arriving       = {done_first, cw_done_seq[c], now_q};
    assign departure_push = cw_done[c] != 2'd0 && !departure_full && !queue_full;
    assign departure_empty = !departure_valid;
    assign fifo_take      = !fifo_empty && (!departure_valid || departure_pop);

    // the head register and the FIFO hold sixteen departures together
    logic [$clog2(DEPARTURE_DEPTH):0] departure_count;

    assign queue_full = departure_valid && departure_count == ($clog2(DEPARTURE_DEPTH) + 1)'(DEPARTURE_DEPTH - 1);

    egress_fifo #(.WIDTH($bits(departure_t)), .DEPTH(DEPARTURE_DEPTH)) departures (
      .clk, .rst,
      .push  (departure_push),
      .din   (arriving),
      .pop   (fifo_take),
      .dout  (departure_next),
      .empty (fifo_empty),
      .full  (departure_full),
      .count (departure_count)
    );

    always_ff @(posedge clk or posedge rst)
      if (rst) departure_valid <= 1'b0;
      else if (fifo_take) departure_valid <= 1'b1;
      else if (departure_pop) departure_valid <= 1'b0;

    always_ff @(posedge clk)
      if (fifo_take) departure <= departure_next;

    // match the head record with the head departure
    record_t oldest;
    logic    earlier, sent_now, path_empty;

    assign oldest     = head[0];
    assign earlier    = 8'(oldest.seq - departure.first) >= 8'd128;
    assign sent_now   = !earlier && 8'(departure.last - oldest.seq) < 8'd128;
    assign path_empty = head_count == 2'd0 && !fetched && !fifo_unread && stage_count == 3'd0;

    assign want[c]         = !departure_empty && head_count != 2'd0 && sent_now;
    assign want_pw[c]      = oldest.pw;
    assign want_latency[c] = departure.time_us - oldest.start;
    assign unsent_now[c]   = !departure_empty && head_count != 2'd0 && earlier;
    assign head_pop        = grant[c] || unsent_now[c];
    assign departure_pop   = !departure_empty && (path_empty || (head_count != 2'd0 && !earlier && !sent_now));
  end

  // ---------------------------------------------------------------------------------------------
  // Host requests
  // ---------------------------------------------------------------------------------------------

  // The request is registered once more here, because the monitor sits far from the core's bus
  // register and the decode below reaches the snapshot compare and the answer.
  logic        request_rd, request_wr;
  logic [11:0] request_offset;
  logic [15:0] request_wdata;
  logic [14:0] request_bound;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_rd <= 1'b0;
      request_wr <= 1'b0;
    end else begin
      request_rd <= bus_rd && bus_addr[15:12] == REG_BASE[15:12];
      request_wr <= bus_wr && bus_addr[15:12] == REG_BASE[15:12];
    end

  always_ff @(posedge clk) begin
    request_offset <= bus_addr[11:0];
    request_wdata  <= bus_wdata[15:0];
    request_bound  <= bus_wdata[31:15] != '0 || &bus_wdata[14:0] ? BOUND_LIMIT : bus_wdata[14:0];
  end

  logic        in_entries, in_bins, in_bounds;
  logic [5:0]  bus_pw;
  logic [2:0]  bus_word;
  logic [11:0] bus_offset;
  logic [3:0]  bound_index;

  assign bus_offset  = request_offset;
  assign in_entries  = bus_offset[11:9] == 3'd0;
  assign bus_pw      = bus_offset[8:3];
  assign bus_word    = bus_offset[2:0];
  assign in_bins     = bus_offset[11:10] == 2'b01;
  // 0x808 to 0x816
  assign in_bounds   = bus_offset[11:5] == 7'h40 && bus_offset[4] != bus_offset[3] && bus_offset[4:0] != 5'h17;
  assign bound_index = {!bus_offset[3], bus_offset[2:0]};

  // a host operation waits here for stage P, and the answer waits for the snapshot
  logic        host_op_valid;
  op_kind_e    host_op_kind;
  logic [5:0]  host_op_pw;
  logic [3:0]  host_op_bin;
  // A capture empties, and a bin read reads, the bank that is not live. It is looked up from the
  // request's address, a cycle before the pick, to keep the 64-way select of the live bits off the
  // empty flags. Only a capture flips a live bit, and requests are at least 67 cycles apart, so the
  // bit still holds at the pick.
  logic        host_op_bank;
  logic [14:0] host_op_bound;
  logic        host_wait;
  logic        host_write;
  logic [2:0]  host_word;
  logic        snapshot_valid;
  logic [5:0]  snapshot_pw;
  entry_t      snapshot;
  logic        snapshot_load;
  logic [31:0] dropped_count [CHANNELS];
  logic [31:0] unsent_count [CHANNELS];
  logic [14:0] bound [BOUNDS];
  logic        bin_answer;
  logic [BIN_WIDTH-1:0] bin_answer_count;
  logic [PSEUDOWIRES-1:0] live;

  function automatic logic [31:0] entry_word(input entry_t value, input logic [2:0] word);
    case (word)
      3'd0, 3'd6: return value.frames;
      3'd1:       return {16'd0, value.min};
      3'd2:       return {16'd0, value.max};
      3'd3:       return value.sum[31:0];
      3'd4:       return {16'd0, value.sum[47:32]};
      3'd5:       return value.over;
      default:    return '0;
    endcase
  endfunction

  logic host_taken;
  logic snapshot_valid_q;
  logic answer_now;

  assign answer_now = host_wait && snapshot_valid_q;

  // A read never changes an entry, because the SPI port reads one word past the end of every read
  // frame. Reads load the snapshot at most, and only a write to CLEAR clears.
  logic entry_read, entry_load, entry_clear;

  // the snapshot holds the request's pseudowire, compared as the request is registered
  logic request_snapshot;

  assign entry_read  = request_rd && in_entries && bus_word <= 3'd6;
  assign entry_load  = entry_read && (bus_word == 3'd0 || !request_snapshot);
  assign entry_clear = request_wr && in_entries && bus_word == 3'd7 && request_wdata[0];

  // one word select serves the answer and a read of the held snapshot
  logic [2:0] snapshot_word;

  assign snapshot_word = entry_read && !entry_load && !entry_clear ? bus_word : host_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_ack       <= 1'b0;
      bus_rdata     <= '0;
      threshold     <= THRESHOLD_RESET;
      host_op_valid <= 1'b0;
      host_op_kind  <= OP_READ;
      host_op_pw    <= '0;
      host_op_bin   <= '0;
      host_op_bound <= '0;
      host_wait     <= 1'b0;
      host_write    <= 1'b0;
      host_word     <= '0;
    end else begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
      if (host_taken) host_op_valid <= 1'b0;

      if (answer_now) begin
        host_wait <= 1'b0;
        bus_ack   <= 1'b1;
        if (!host_write) bus_rdata <= entry_word(snapshot, snapshot_word);
      end

      if (bin_answer) begin
        bus_ack   <= 1'b1;
        bus_rdata <= 32'(bin_answer_count);
      end

      if (request_rd || request_wr) begin
        if (entry_load || entry_clear) begin
          host_op_valid <= 1'b1;
          if (entry_clear)
            host_op_kind <= OP_CLEAR;
          else
            host_op_kind <= OP_READ;
          host_op_pw    <= bus_pw;
          host_wait     <= 1'b1;
          host_write    <= request_wr;
          host_word     <= bus_word;
        end else if (entry_read) begin
          bus_ack   <= 1'b1;
          bus_rdata <= entry_word(snapshot, snapshot_word);
        end else if (request_rd && in_bins) begin
          host_op_valid <= 1'b1;
          host_op_kind  <= OP_BIN_READ;
          host_op_pw    <= bus_offset[9:4];
          host_op_bin   <= bus_offset[3:0];
        end else begin
          bus_ack <= 1'b1;
          if (request_wr && bus_offset == 12'h800) threshold <= request_wdata[15:0];
          if (request_wr && bus_offset == 12'h801 && request_wdata[0]) begin
            host_op_valid <= 1'b1;
            host_op_kind  <= OP_CLEAR_ALL;
          end
          if (request_wr && in_bounds) begin
            host_op_valid <= 1'b1;
            host_op_kind  <= OP_BOUND;
            host_op_bin   <= bound_index;
            host_op_bound <= request_bound;
          end
          if (request_rd) begin
            case (bus_offset)
              12'h800: bus_rdata <= {16'd0, threshold};
              12'h802: bus_rdata <= dropped_count[0];
              12'h803: bus_rdata <= dropped_count[1];
              12'h804: bus_rdata <= unsent_count[0];
              12'h805: bus_rdata <= unsent_count[1];
              default: bus_rdata <= in_bounds ? {17'd0, bound[bound_index]} : '0;
            endcase
          end
        end
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) host_op_bank <= 1'b0;
    else host_op_bank <= !live[in_bins ? bus_offset[9:4] : bus_pw];

  // counters
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        dropped_count[c] <= '0;
        unsent_count[c]  <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        dropped_count[c] <= dropped_count[c] + 32'(dropped_now[c]);
        unsent_count[c]  <= unsent_count[c] + 32'(unsent_now[c]);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Update pipeline: P pick, R read, M1 RAM output, M2 merge, W write
  // ---------------------------------------------------------------------------------------------

  logic  turn;
  op_t   pick, op_r, op_m1, op_m2;
  logic  [15:0] latency_r;

  always_comb begin
    pick       = '0;
    grant      = '0;
    host_taken = 1'b0;
    if (host_op_valid) begin
      pick.valid = host_op_kind == OP_READ || host_op_kind == OP_CLEAR || host_op_kind == OP_CLEAR_ALL;
      pick.kind  = host_op_kind;
      pick.pw    = host_op_pw;
      host_taken = 1'b1;
    end else if (want[0] && (!want[1] || !turn)) begin
      grant[0]     = 1'b1;
      pick.valid   = 1'b1;
      pick.kind    = OP_UPDATE;
      pick.pw      = want_pw[0];
      pick.latency = want_latency[0];
    end else if (want[1]) begin
      grant[1]     = 1'b1;
      pick.valid   = 1'b1;
      pick.kind    = OP_UPDATE;
      pick.pw      = want_pw[1];
      pick.latency = want_latency[1];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) turn <= 1'b0;
    else if (grant != '0) turn <= grant[0];
  end

  // The entry RAM holds only the first 64 rows of four 512 x 36 block RAMs, because the
  // entry is 144 bits wide. An entry whose valid bit is clear reads as ENTRY_RESET.
  (* ram_style = "block" *) entry_t entries [PSEUDOWIRES];
  logic [PSEUDOWIRES-1:0] entry_valid;
  entry_t  ram_q;
  logic    entry_we;
  logic [5:0] entry_waddr;
  entry_t  entry_wdata;

  // results of the two operations ahead, youngest first, for forwarding
  logic              write_valid;
  entry_t            ahead_entry [2];
  logic              clear_all_m1, clear_all_m2;

  // forwarding decisions
  logic   [2:0]      hit_r, hit_m1;
  logic              valid_r, valid_m1;
  entry_t            old_m2, new_m2;

  assign latency_r    = op_r.latency[15] ? 16'h7FFF : op_r.latency;
  assign clear_all_m1 = op_m1.valid && op_m1.kind == OP_CLEAR_ALL;

  // The operations that will be one, two and three ahead of this one in M2 are now in M1, M2 and
  // W, and the valid bit takes the write in W now. A CLEAR_ALL among them hides everything older
  // than it.
  assign hit_r[0] = op_m1.valid && op_m1.kind != OP_CLEAR_ALL && op_m1.pw == op_r.pw;
  assign hit_r[1] = op_m2.valid && op_m2.kind != OP_CLEAR_ALL && op_m2.pw == op_r.pw && !clear_all_m1;
  assign hit_r[2] = write_valid && entry_waddr == op_r.pw && !clear_all_m2 && !clear_all_m1;
  assign valid_r  = (entry_valid[op_r.pw] || (entry_we && entry_waddr == op_r.pw))
                    && !clear_all_m2 && !clear_all_m1;

  always_ff @(posedge clk) begin
    ram_q <= entries[op_r.pw];
    if (entry_we) entries[entry_waddr] <= entry_wdata;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      op_r     <= '0;
      op_m1    <= '0;
      op_m2    <= '0;
      hit_m1   <= '0;
      valid_m1 <= 1'b0;
    end else begin
      op_r <= pick;

      op_m1         <= op_r;
      op_m1.latency <= latency_r;
      op_m1.over    <= latency_r > threshold;
      hit_m1        <= hit_r;
      valid_m1      <= valid_r;

      op_m2 <= op_m1;
    end
  end

  // The operation right ahead is in M2 and its new entry is not registered yet. It is taken into
  // the M2 register straight from the adders, beside the older results and the RAM data, so M2
  // updates one entry and every carry chain of M2 starts at a register.
  always_ff @(posedge clk) begin
    if (hit_m1[0])      old_m2 <= new_m2;
    else if (hit_m1[1]) old_m2 <= ahead_entry[0];
    else if (hit_m1[2]) old_m2 <= ahead_entry[1];
    else if (valid_m1)  old_m2 <= ram_q;
    else                old_m2 <= ENTRY_RESET;
  end

  // merge
  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    logic [32:0] next;
    next = {1'b0, value} + 33'd1;
    return next[32] ? value : next[31:0];
  endfunction

  function automatic entry_t updated(input entry_t old, input logic [15:0] latency, input logic over);
    logic [48:0] sum;
    entry_t      result;
    sum           = {1'b0, old.sum} + {33'd0, latency};
    result        = old;
    result.frames = saturating_increment(old.frames);
    result.min    = latency < old.min ? latency : old.min;
    result.max    = latency > old.max ? latency : old.max;
    result.sum    = sum[48] ? '1 : sum[47:0];
    result.over   = over ? saturating_increment(old.over) : old.over;
    return result;
  endfunction

  always_comb begin
    new_m2 = updated(old_m2, op_m2.latency, op_m2.over);
    if (op_m2.kind == OP_READ)  new_m2 = old_m2;
    if (op_m2.kind == OP_CLEAR) new_m2 = ENTRY_RESET;
  end

  assign clear_all_m2  = op_m2.valid && op_m2.kind == OP_CLEAR_ALL;
  assign snapshot_load = op_m2.valid && (op_m2.kind == OP_READ || op_m2.kind == OP_CLEAR);

  // write
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_we     <= 1'b0;
      entry_waddr  <= '0;
      entry_valid  <= '0;
      write_valid  <= 1'b0;
    end else begin
      entry_we    <= op_m2.valid && (op_m2.kind == OP_UPDATE || op_m2.kind == OP_CLEAR);
      entry_waddr <= op_m2.pw;
      write_valid <= op_m2.valid && !clear_all_m2;
      if (clear_all_m2) begin
        entry_valid <= '0;
      end else if (entry_we) begin
        entry_valid[entry_waddr] <= 1'b1;
      end
    end
  end

  // The RAM's write data and the result forwarded to the M1 select are the same value. They are
  // kept in separate registers, so that one register does not sit between the RAM's write port
  // and the select.
  always_ff @(posedge clk)
    entry_wdata <= new_m2;

  (* keep *) always_ff @(posedge clk) begin
    ahead_entry[0] <= new_m2;
    ahead_entry[1] <= ahead_entry[0];
  end

  // snapshot

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snapshot_valid   <= 1'b0;
      snapshot_pw      <= '0;
      snapshot         <= ENTRY_RESET;
      snapshot_valid_q <= 1'b0;
    end else begin
      snapshot_valid_q <= snapshot_load;
      if (snapshot_load) begin
        snapshot_valid <= 1'b1;
        snapshot_pw    <= op_m2.pw;
        snapshot       <= old_m2;
      end
      if (clear_all_m2) snapshot_valid <= 1'b0;
    end
  end

  // The request is matched against the snapshot as it will be in the request's own cycle, so the
  // compare leaves the answer path and the result is the same as comparing there.
  always_ff @(posedge clk or posedge rst)
    if (rst) request_snapshot <= 1'b0;
    else request_snapshot <= (snapshot_load || snapshot_valid) && !clear_all_m2
                             && (snapshot_load ? op_m2.pw : snapshot_pw) == bus_addr[8:3];

  // ---------------------------------------------------------------------------------------------
  // Histograms: P bank flip, R bank and bound compare, K bin count, M1 RAM read, M2 choice,
  // W add, W2 write
  // ---------------------------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BIN_UPDATE,
    BIN_READ,
    BIN_CLEAR_ALL
  } bin_kind_e;

  typedef struct packed {
    logic        valid;
    bin_kind_e   kind;
    logic        bank;
    logic [5:0]  pw;
    logic [3:0]  bin;
  } bin_op_t;

  bin_op_t bin_pick, bin_r, bin_k, bin_m1, bin_m2, bin_w;
  logic    capture_p, bound_p;
  logic [2*PSEUDOWIRES-1:0] empty;

  assign capture_p = host_taken && host_op_kind == OP_CLEAR;
  assign bound_p   = host_taken && host_op_kind == OP_BOUND;

  always_comb begin
    bin_pick       = '0;
    bin_pick.valid = grant != '0 || (host_taken && (host_op_kind == OP_BIN_READ || host_op_kind == OP_CLEAR_ALL));
    bin_pick.pw    = pick.pw;
    bin_pick.bin   = host_op_bin;
    bin_pick.bank  = host_op_bank;
    if (host_taken && host_op_kind == OP_BIN_READ)
      bin_pick.kind = BIN_READ;
    else if (host_taken)
      bin_pick.kind = BIN_CLEAR_ALL;
    else
      bin_pick.kind = BIN_UPDATE;
  end

  // A capture swaps the banks in its own P cycle, so no update picked after it can reach the
  // captured bank. The new live bank last took updates before the previous capture, which is far
  // more than the six cycles to the bin write ago, so emptying it here races with nothing.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live <= '0;
      for (int i = 0; i < BOUNDS; i++) bound[i] <= 15'(5 * (i + 1));
    end else begin
      if (capture_p) live[host_op_pw] <= host_op_bank;
      if (bound_p) bound[host_op_bin] <= host_op_bound;
    end
  end

  // bank and bound compare
  logic [BOUNDS-1:0] below_r, below_k;

  // The latency saturates at 0x7FFF and a bound at 32,766, so 15 bits are compared.
  always_comb
    for (int i = 0; i < BOUNDS; i++) below_r[i] = bound[i] < latency_r[14:0];

  // count into k
  logic [3:0] bin_number;

  always_comb begin
    bin_number = '0;
    for (int i = 0; i < BOUNDS; i++) bin_number = bin_number + 4'(below_k[i]);
    if (bin_k.kind == BIN_READ) bin_number = bin_k.bin;
  end

  // results of the operation in W2 and the one past it, for forwarding
  logic                   written_w2, clear_all_w2;
  logic [BIN_ADDRESS-1:0] address_w2;
  logic [BIN_WIDTH-1:0]   count_w2, count_w3;
  logic [BINS-1:0]        word_w2, word_w3;

  // forwarding decisions, each registered a stage ahead of its use
  logic                   clear_all_m1_bin, clear_all_m2_bin, clear_all_w, clear_all_ahead;
  logic                   pair_next1, pair_next2, pair_next3, bin_next2, bin_next3;
  logic                   pair_hit1, pair_hit2, pair_hit3;
  logic                   bin_hit1, bin_hit2, bin_hit3, forward_m2;
  logic                   hidden_m2;

  assign clear_all_m1_bin = bin_m1.valid && bin_m1.kind == BIN_CLEAR_ALL;
  assign clear_all_m2_bin = bin_m2.valid && bin_m2.kind == BIN_CLEAR_ALL;
  assign clear_all_w      = bin_w.valid && bin_w.kind == BIN_CLEAR_ALL;

  // The operations that will be two and three ahead in M2 are now in W and W2. A CLEAR_ALL between
  // them and this one hides their results.
  assign pair_next2 = bin_w.valid && bin_w.kind == BIN_UPDATE && {bin_w.bank, bin_w.pw} == {bin_m1.bank, bin_m1.pw}
                      && !clear_all_m2_bin;
  assign pair_next3 = written_w2 && address_w2[BIN_ADDRESS-1:4] == {bin_m1.bank, bin_m1.pw} && !clear_all_m2_bin
                      && !clear_all_w;
  assign bin_next2  = pair_next2 && bin_w.bin == bin_m1.bin;
  assign bin_next3  = pair_next3 && address_w2[3:0] == bin_m1.bin;

  // A read that meets the write of its own address in the same cycle gets the count of the
  // operation three ahead from the forwarding, or is hidden by a CLEAR_ALL, so the RAM data of a
  // collision is never used. no_rw_check keeps synthesis from adding its bypass for that case,
  // which would put a second select behind the RAM output. The unit testbench asserts this on
  // every collision.
  (* ram_style = "block", no_rw_check *) logic [BIN_WIDTH-1:0] bin_counts [2**BIN_ADDRESS];
  (* ram_style = "distributed" *) logic [BINS-1:0] valid_words [2*PSEUDOWIRES];
  logic [BIN_WIDTH-1:0] bin_ram_q;
  logic [BINS-1:0]      valid_word_q;

  always_ff @(posedge clk) begin
    bin_ram_q    <= bin_counts[{bin_m1.bank, bin_m1.pw, bin_m1.bin}];
    valid_word_q <= valid_words[{bin_m1.bank, bin_m1.pw}];
    if (written_w2) begin
      bin_counts[address_w2] <= count_w2;
      valid_words[address_w2[BIN_ADDRESS-1:4]] <= word_w2;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bin_r           <= '0;
      bin_k           <= '0;
      bin_m1          <= '0;
      bin_m2          <= '0;
      below_k         <= '0;
      clear_all_ahead <= 1'b0;
      hidden_m2       <= 1'b1;
      pair_hit2       <= 1'b0;
      pair_hit3       <= 1'b0;
      bin_hit2        <= 1'b0;
      bin_hit3        <= 1'b0;
      forward_m2      <= 1'b0;
    end else begin
      bin_r <= bin_pick;

      bin_k   <= bin_r;
      below_k <= below_r;
      if (bin_r.kind == BIN_UPDATE) bin_k.bank <= live[bin_r.pw];

      bin_m1          <= bin_k;
      bin_m1.bin      <= bin_number;
      // a CLEAR_ALL one to three ahead in M1
      clear_all_ahead <= clear_all_m1_bin || clear_all_m2_bin || clear_all_w;

      bin_m2     <= bin_m1;
      pair_hit2  <= pair_next2;
      pair_hit3  <= pair_next3;
      bin_hit2   <= bin_next2;
      bin_hit3   <= bin_next3;
      forward_m2 <= bin_next2 || bin_next3;
      // A CLEAR_ALL three ahead, now in W2, sets the flags only at this edge
      hidden_m2  <= empty[{bin_m1.bank, bin_m1.pw}] || clear_all_ahead;
    end
  end

  // choose the older count and valid word
  (* keep *) logic [BIN_WIDTH-1:0] count_forward;
  logic [BIN_WIDTH-1:0] count_older_w;
  logic [BINS-1:0]      word_older_w, bin_bit_w;
  logic                 valid_older_w;

  always_ff @(posedge clk or posedge rst)
    if (rst) bin_w <= '0;
    else bin_w <= bin_m2;

  // The RAM data reaches the count register through one 2:1 select, because the block RAM's
  // output comes about 5 ns after the clock. The keep holds the choice between the two forwarded
  // counts in a LUT of its own, ahead of that select. Whether the bin holds a count at all is
  // decided beside it and applied in W.
  assign count_forward = bin_hit2 ? count_w2 : count_w3;

  // the operation right ahead is now in W
  assign pair_next1 = bin_w.valid && bin_w.kind == BIN_UPDATE && {bin_w.bank, bin_w.pw} == {bin_m2.bank, bin_m2.pw};

  always_ff @(posedge clk) begin
    count_older_w <= forward_m2 ? count_forward : bin_ram_q;

    valid_older_w <= bin_hit2 || bin_hit3 || (!hidden_m2 && valid_word_q[bin_m2.bin]);

    if (pair_hit2)      word_older_w <= word_w2;
    else if (pair_hit3) word_older_w <= word_w3;
    else if (hidden_m2) word_older_w <= '0;
    else                word_older_w <= valid_word_q;

    pair_hit1 <= pair_next1;
    bin_hit1  <= pair_next1 && bin_w.bin == bin_m2.bin;
    bin_bit_w <= BINS'(1) << bin_m2.bin;
  end

  // add one, with the result right ahead forwarded
  logic [BIN_WIDTH-1:0] count_w, count_ahead_next, count_older_next;

  function automatic logic [BIN_WIDTH-1:0] bin_increment(input logic [BIN_WIDTH-1:0] value);
    logic [BIN_WIDTH:0] next;
    next = {1'b0, value} + (BIN_WIDTH + 1)'(1);
    return next[BIN_WIDTH] ? value : next[BIN_WIDTH-1:0];
  endfunction

  // Both candidates are incremented and the result is chosen after the adders.
  assign count_ahead_next = bin_increment(count_w2);
  assign count_older_next = valid_older_w ? bin_increment(count_older_w) : BIN_WIDTH'(1);
  assign count_w          = bin_hit1 ? count_w2 : valid_older_w ? count_older_w : '0;

  assign bin_answer       = bin_w.valid && bin_w.kind == BIN_READ;
  assign bin_answer_count = count_w;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written_w2   <= 1'b0;
      clear_all_w2 <= 1'b0;
    end else begin
      written_w2   <= bin_w.valid && bin_w.kind == BIN_UPDATE;
      clear_all_w2 <= clear_all_w;
    end
  end

  always_ff @(posedge clk) begin
    address_w2 <= {bin_w.bank, bin_w.pw, bin_w.bin};
    count_w2   <= bin_hit1 ? count_ahead_next : count_older_next;
    word_w2    <= (pair_hit1 ? word_w2 : word_older_w) | bin_bit_w;
    count_w3   <= count_w2;
    word_w3    <= word_w2;
  end

  // empty flags
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      empty <= '1;
    end else if (clear_all_w2) begin
      empty <= '1;
    end else begin
      if (written_w2) empty[address_w2[BIN_ADDRESS-1:4]] <= 1'b0;
      if (capture_p) empty[{host_op_bank, host_op_pw}] <= 1'b1;
    end
  end

endmodule
