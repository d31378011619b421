// Profile buffer of one channel.
// The parser walks each packet from the read DMA: held prefix bytes, the PSP segment table, then the
// segments. The writer packs every kept frame into the page pool behind a header word and links it onto
// its profile's queue only when the frame is complete. The reader serves the builder's commands from the
// queue heads and returns each page to the free list once it has been read past. While the channel is
// down the reader drains every queue itself, and packets that arrive meanwhile are discarded.
// Fields of the shared word formats, register data bits and FIFO status outputs that this unit does
// not need are left unused on purpose.
/* verilator lint_off UNUSEDSIGNAL */
module profile_buffer
  import rphy_pkg::*;
#(
  parameter logic [15:0] REG_BASE = 16'h1000
) (
  input  logic        clk,
  input  logic        rst,

  // packets from the read DMA
  input  logic        pb_valid,
  output logic        pb_ready,
  input  logic        pb_first,
  input  logic        pb_abort,
  input  logic [63:0] pb_data,
  input  logic [2:0]  pb_lo,
  input  logic [3:0]  pb_cnt,
  input  logic        pb_last,

  input  logic [3:0]  res_prof,
  output logic        res_ok,
  input  logic        res_take,

  // channel state from the codeword builder
  input  logic [PROFILES-1:0] profile_active,
  input  logic        chan_down,
  input  logic        fill_wanted,

  // queues to the codeword builder
  output logic [PROFILES-1:0][16:0] q_bytes,
  output logic [PROFILES-1:0][15:0] q_time,
  output logic [PROFILES-1:0]       q_frame_start,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [3:0]  cmd_prof,
  input  logic [10:0] cmd_bytes,
  input  logic [7:0]  cmd_limit,
  output logic        qd_valid,
  input  logic        qd_ready,
  output logic [63:0] qd_data,
  output logic [3:0]  qd_cnt,
  output logic [7:0]  qd_fs,
  output logic [7:0]  qd_fe,
  output logic        qd_last,
  output logic [15:0] qd_arrival,
  output logic [1:0][21:0] qd_tag,    // first and last frame ending in the beat, in that order

  output logic [8:0]  pool_used,
  output logic        pool_high,

  // register bus
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wr,
  input  logic        bus_rd,
  output logic [31:0] bus_rdata,
  output logic        bus_ack
);

  localparam int MIN_FRAME  = 6;
  localparam int PAGE_WORDS = PAGE_BYTES / 8;
  localparam int POOL_WORDS = PAGES * PAGE_WORDS;
  localparam logic [10:0] RES = 11'(RESERVE_PAGES);

  // A quota below a reservation, the tail page and a full codeword's pages could never admit a
  // packet, and the packet at the head of the release queue would hold the whole channel, so a
  // smaller quota is raised to this.
  localparam logic [8:0] MIN_QUOTA = 9'(RESERVE_PAGES + 16);

  typedef struct packed {
    logic [7:0] page;
    logic [5:0] word;       // 0..32, where 32 means the page is used up
  } pos_t;

  typedef struct packed {
    pos_t        pos;
    logic [2:0]  lane;
    logic [11:0] rem;
    logic [21:0] arr;         // pseudowire and start stamp
    logic        start;
  } head_t;

  typedef enum logic [2:0] {P_HEAD, P_PREFIX, P_TABLE, P_SETUP, P_DATA, P_SKIP} pstate_e;
  typedef enum logic [2:0] {W_IDLE, W_FLUSH, W_HEADER, W_ROLLBACK, W_REFUND} wstate_e;
  typedef enum logic [2:0] {R_IDLE, R_START, R_RUN, R_HWAIT, R_REFUND} rstate_e;

  typedef struct packed {
    logic        valid;
    logic        header;
    logic [2:0]  lo;
    logic [3:0]  cnt;
    logic        fs;
    logic        fe;
    logic        last;
    logic [21:0] arr;
  } rmeta_t;

  function automatic pos_t pos_inc(pos_t p);
    pos_t n;
    n = p;
    if (p.word != 6'd32) n.word = p.word + 6'd1;
    return n;
  endfunction

  function automatic pos_t page_start(logic [7:0] page);
    pos_t n;
    n.page = page;
    n.word = 6'd0;
    return n;
  endfunction

  // The page decision tests fill + count >= 8 through this table, so that no carry chain comes
  // before it. The sum itself is still added for the new fill.
  function automatic logic [255:0] word_full_table();
    logic [255:0] t;
    for (int i = 0; i < 256; i++) t[i] = (i / 16) + (i % 16) >= 8;
    return t;
  endfunction

  localparam logic [255:0] WORD_FULL = word_full_table();

  function automatic logic [3:0] clip(logic [11:0] n);
    return (n[11:4] == 8'd0) ? n[3:0] : 4'd15;
  endfunction

  function automatic logic [63:0] byte_mask(logic [3:0] n);
    logic [63:0] m;
    for (int k = 0; k < 8; k++) m[8*k +: 8] = (4'(k) < n) ? 8'hFF : 8'h00;
    return m;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------------------------

  // free list and links
  (* ram_style = "block", no_rw_check *)
  logic [7:0]  free_mem [PAGES];
  (* ram_style = "block", no_rw_check *)
  logic [7:0]  next_mem [PAGES];
  logic [7:0]  free_rd, free_wr, free_head, free_rd_next, free_q, free_fwd_q;
  logic        free_fwd_hit;
  logic [7:0]  next_raddr, next_q, rb_addr, rb_next_q;
  logic [8:0]  free_count;
  logic        free_pop, free_push;
  logic [7:0]  spare_page;         // popped ahead of the writer's next allocation
  logic        spare_valid, spare_take, w_alloc_want;
  logic        spare_held, spare_taken;
  logic [7:0]  free_push_page;
  logic        init_done;
  logic [7:0]  init_page;
  logic        link_we, link_we_q;
  logic [7:0]  link_from, link_from_q, link_to_q;

  // pool
  logic        pool_we, pool_re;
  logic [12:0] pool_waddr, pool_raddr;
  logic [71:0] pool_wdata, pool_q, pool_q2, pool_wdata_q;
  logic        pool_we_q;
  logic [12:0] pool_waddr_q;
  logic [71:0] pool_mem [POOL_WORDS];

  // configuration and accounting
  logic [PROFILES-1:0]      prof_enable;
  logic [PROFILES-1:0]      prof_on;       // enabled here and active in the builder
  (* ram_style = "distributed" *)
  logic [8:0]               quota_mem [PROFILES];
  logic [PROFILES-1:0]      quota_set;
  logic [8:0]               quota_res, quota_bus, quota_q;
  logic [3:0]               room_prof_q;
  logic [8:0]               watermark;
  (* ram_style = "distributed" *)
  logic [8:0]               writer_held [PROFILES];
  (* ram_style = "distributed" *)
  logic [9:0]               writer_res  [PROFILES];
  (* ram_style = "distributed" *)
  logic [8:0]               freed       [PROFILES];
  (* ram_style = "distributed" *)
  logic [9:0]               taken       [PROFILES];
  logic [8:0]               held_check, held_bus;
  logic [9:0]               res_check;
  logic [8:0]               held_q;
  logic [9:0]               res_q;
  logic [9:0]               pool_res;
  logic                     ok_q;
  logic [3:0]               ok_prof_q;
  logic [2:0]               take_guard;
  logic                     pool_room;
  logic [8:0]               free_count_d;
  logic signed [10:0]       a_res_delta;
  logic signed [1:0]        a_held_delta;
  logic                     a_rfree, a_take;
  logic                     a_alloc, a_unalloc, a_refund, a_grow, a_shrink;
  logic [10:0]              a_refund_pages;
  logic [3:0]               a_prof, a_rprof, a_take_prof;
  logic                     fate_push, fate_pop, fate_out, fate_empty, fate_full;
  logic [3:0]               res_prof_q, take_prof_q;
  logic                     take_q, take_on_q;
  logic [3:0]               fate_count;

  // parser
  pstate_e     pstate;
  logic        bv, bfirst, blast, babort, bconsume, beat_take;
  logic        pkt_down;
  logic [63:0] bdata, bshift;
  logic [3:0]  bcur, bavail;
  logic        skid_valid, skid_first, skid_last, skid_abort;
  logic [63:0] skid_data;
  logic [2:0]  skid_lo;
  logic [3:0]  skid_cnt;
  logic        in_valid, in_first, in_last, in_abort;
  logic [63:0] in_data;
  logic [2:0]  in_lo;
  logic [3:0]  in_cnt;
  logic [63:0] table_word;       // the beat from the current table entry on
  pkt_info_t   info, hdr;
  logic        keep, fate, hdr_fate;
  logic        hdr_on;            // prof_on of the profile in the beat register
  pkt_info_t   in_hdr;
  logic [11:0] rem;              // bytes left of the prefix, or of the segment
  logic [3:0]  rem4;             // the same, clipped to 15
  logic [11:0] rem_less;
  logic [8:0]  tbl_n, tbl_next, n_eff, seg;
  logic        tbl_first, tbl_any, tbl_full;
  logic signed [13:0] tbl_left;    // payload bytes beyond the table read so far and its next entry
  logic signed [13:0] t_diff;
  logic        left_zero;
  logic        seg_keep, seg_close, open_pend, wopen;
  (* ram_style = "block", no_rw_check *)
  logic [14:0] tbl_mem [256];      // length below 16, joined ok, length ok, end bit, length
  logic        tbl_we;
  logic [14:0] tbl_entry, entry_q, entry_q2, entry_first_q, t_checked;
  logic [7:0]  tbl_raddr;
  logic        seg_first;
  logic [7:0]  seg_next;
  logic        pstep;
  logic [3:0]  take;
  logic        rem_done, rem_beat;
  logic [15:0] t_entry;
  logic        t_held_end, t_done, t_bad, t_shape;
  logic        ev_disabled, ev_length, ev_open, ev_malformed, ev_first, ev_packet, ev_overflow;
  logic        ev_aborted, ev_drained;

  logic [7:0]  head_of_frame;

  // writer command
  logic        wc_valid, wc_ready;
  logic        wc_open, wc_close, wc_abort, wc_end, wc_fate;
  logic [3:0]  wc_prof;
  logic [21:0] wc_arr;
  logic [63:0] wc_bytes;
  logic [3:0]  wc_cnt;
  pos_t        wc_tail;           // tail of wc_prof's queue, kept current while the command waits

  // writer
  wstate_e      wstate;
  (* ram_style = "distributed" *)
  pos_t         tail_mem [PROFILES];
  pos_t         tail_rd;
  logic [3:0]   tail_raddr;
  pos_t         w_pos, w_slot;
  logic [7:0]   w_start_page;
  logic [63:0]  w_acc;
  logic [3:0]   w_fill;
  logic [11:0]  w_len;
  logic [21:0]  w_arr;
  logic [3:0]   w_fprof, w_pprof;
  logic         w_pfate;
  logic [4:0]   w_pages;
  logic         w_broken, w_end_pend;
  logic [10:0]  w_net;
  logic [7:0]   rb_cur;
  logic [4:0]   rb_left;
  logic         rb_first, rb_fetch;
  logic         w_accept;
  pos_t         slot_base, slot_new, pos0, waddr_pos;
  logic         slot_alloc, data_alloc, write_now, open_broken, flush_alloc;
  logic [127:0] merged;
  logic [4:0]   merged_n;
  logic         word_full;
  pos_t         pos0_next;
  logic         w_alloc, w_unalloc, w_refund, w_drop_page;
  logic [10:0]  w_refund_pages;
  logic [3:0]   w_prof;
  logic         w_fate;
  logic         writer_free;
  logic [7:0]   writer_free_page;
  logic         commit, direct_set, refund_now, counts_busy;
  logic         empty_q, drop_q, busy_d, wb_d, w_fresh;
  logic [7:0]   head_page_q;

  // queue heads, shared by writer and reader
  (* ram_style = "distributed" *)
  head_t       head_mem [PROFILES];
  (* ram_style = "distributed" *)
  logic [7:0]  head_page_mem [PROFILES];
  head_t       head_rd, head_wdata;
  logic        head_we;
  logic [3:0]  head_waddr;
  logic [15:0] harr  [PROFILES];
  logic        hstart[PROFILES];
  logic        harr_we, harr_start;
  logic [3:0]  harr_waddr;
  logic [15:0] harr_wdata;
  (* ram_style = "distributed" *)
  logic [12:0] frames_in [PROFILES];
  (* ram_style = "distributed" *)
  logic [12:0] frames_out[PROFILES];
  (* ram_style = "distributed" *)
  logic [12:0] frames_out_plus[PROFILES];   // frames_out plus one, for the compare below
  logic [12:0] frames_in_com, frames_in_r, frames_out_r, frames_out_plus_r, frames_r;
  logic [PROFILES-1:0] queued;
  logic        init_table;
  logic [3:0]  init_index;
  logic [16:0] qbytes[PROFILES];
  (* ram_style = "distributed" *)
  logic [16:0] bytes_in [PROFILES];
  (* ram_style = "distributed" *)
  logic [16:0] bytes_out[PROFILES];
  logic [16:0] bytes_in_sel, bytes_out_sel;
  logic [16:0] in_com, out_com, in_acc, out_acc, in_new, out_new, bytes_com, bytes_acc, bytes_sel, bytes_bus;
  logic        same_prof;
  logic        com_q, fin_q, acc_q;
  logic        load_com, load_acc;
  logic [3:0]  load_com_prof, load_acc_prof;
  logic [16:0] load_com_bytes, load_acc_bytes;
  logic [3:0]  com_prof, fin_prof, acc_prof;
  logic [11:0] com_len;
  logic [16:0] acc_len;

  // reader
  rstate_e     rstate;
  logic [3:0]  r_prof;
  logic [10:0] r_left;
  pos_t        r_pos, r_at;
  logic [2:0]  r_lane;
  logic [11:0] r_rem;
  logic [21:0] r_arr;
  logic        r_start;
  logic        r_follow;
  logic [3:0]  r_take, r_room, r_rem4, r_left4;
  logic [11:0] rem_less_left, rem_less_room, r_rem_next;
  logic [10:0] left_less_rem, left_less_room, r_left_next;
  logic        r_word_end;
  logic        r_frame_end, r_cmd_end;
  logic        r_more, frames_zero_q, frames_one_q, com_same, commit_same, commit_ready;
  logic        r_issue_data, r_issue_hdr, r_accept, r_finish, wb;
  logic [10:0] r_cmd_len, r_req;
  logic [16:0] r_qsel;
  logic        r_qzero;
  logic        r_sized;
  logic        reader_free;
  logic        r_drain, drain_start, drain_any;
  logic [3:0]  drain_prof, r_sel;
  rmeta_t      m1, m2, m3;
  logic [63:0] m3_data;
  logic [2:0]  inflight;
  logic        credit;
  logic        hurry;
  logic [7:0]  r_cycles;
  logic        r_stop;

  // output aligner and FIFO
  logic [63:0]  a_data;
  logic [3:0]   a_fill;
  logic [7:0]   a_fs, a_fe;
  logic [21:0]  a_arr, a_first;
  logic [127:0] a_merged;
  logic [15:0]  a_mfs, a_mfe;
  logic [4:0]   a_n;
  logic         a_emit, a_spill, a_pend;
  logic [21:0]  a_out_arr, a_out_first;
  logic         out_push, out_pop, out_empty, out_full;
  logic [4:0]   out_count;
  logic [128:0] out_din, out_dout;

  // registers
  localparam int COUNTERS = 10;
  logic [15:0][1:0] count_event;
  logic [15:0][4:0] pending;
  (* ram_style = "distributed" *)
  logic [31:0]      count_mem [16];
  logic [3:0]       flush_index;
  logic [31:0]      count_bus;
  logic        in_window;
  logic [9:0]  offset;

  // ---------------------------------------------------------------------------------------------
  // Free page list and page links
  // ---------------------------------------------------------------------------------------------
  // The list is read a cycle ahead from the pointer's next value. A page pushed into the word being
  // read is taken from the push, since the block returns the old word then.
  assign free_rd_next = free_rd + {7'd0, free_pop};
  assign free_head    = free_fwd_hit ? free_fwd_q : free_q;

  // The writer allocates from a page popped in advance, so its decision never reaches the list
  // pointers. Allocations are at least two cycles apart, which leaves a cycle to refill it.
  // A take is registered and masks the held page for one cycle, so the allocation decision
  // ends at that flip-flop and reaches the spare page logic only in the next cycle.
  assign spare_valid = spare_held && !spare_taken;
  assign free_pop    = init_done && !spare_valid && free_count != 9'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      spare_held  <= 1'b0;
      spare_taken <= 1'b0;
    end else begin
      spare_held  <= free_pop || spare_valid;
      spare_taken <= spare_take;
    end
  end

  always_ff @(posedge clk) begin
    if (free_pop) spare_page <= free_head;
  end

`ifndef SYNTHESIS
  // The checks of the distributed and block RAM timing start at the first reset, because the state
  // they look at means nothing before it.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk or posedge rst) if (rst) checks_on <= 1'b1;

  always @(posedge clk)
    if ((w_alloc_want || (wstate == W_FLUSH && flush_alloc)) && !spare_valid && free_count != 9'd0)
      $error("profile_buffer: allocation before the spare page was refilled");

  always @(posedge clk)
    if (checks_on && w_accept && word_full != (merged_n >= 5'd8))
      $error("profile_buffer: word table disagrees with the fill sum");
`endif

  // The reader owns the push port. The writer frees only in a cycle the reader leaves idle.
  always_comb begin
    free_push      = 1'b0;
    free_push_page = init_page;
    if (!init_done) begin
      free_push = 1'b1;
    end else if (reader_free) begin
      free_push      = 1'b1;
      free_push_page = r_pos.page;
    end else if (writer_free) begin
      free_push      = 1'b1;
      free_push_page = writer_free_page;
    end
  end

  always_ff @(posedge clk) begin
    if (free_push) free_mem[free_wr] <= free_push_page;
    free_q       <= free_mem[free_rd_next];
    free_fwd_hit <= free_push && free_wr == free_rd_next;
    free_fwd_q   <= free_push_page;
  end

  // The reader's copy of the links is read from the page it will stand on in the next cycle, so the
  // link is ready when it reaches the end of that page. The rollback walk has a copy of its own.
  assign next_raddr = rstate == R_START ? head_rd.pos.page : r_pos.page;
  assign rb_addr    = rb_first ? w_start_page : rb_cur;

  always_ff @(posedge clk) begin
    if (link_we_q) next_mem[link_from_q] <= link_to_q;
    next_q    <= next_mem[next_raddr];
    rb_next_q <= next_mem[rb_addr];
  end

`ifndef SYNTHESIS
  logic [7:0] next_raddr_q;
  logic       next_hit_q;
  always @(posedge clk) begin
    next_raddr_q <= next_raddr;
    next_hit_q   <= link_we_q && link_from_q == next_raddr;
    if (checks_on && rstate == R_RUN && r_follow && (next_raddr_q != r_pos.page || next_hit_q))
      $error("profile_buffer: page link followed before it was read");
  end
`endif

  // Link writes land one cycle late. A link is first followed well after its frame commits.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) link_we_q <= 1'b0;
    else     link_we_q <= link_we;
  end

  always_ff @(posedge clk) begin
    link_from_q <= link_from;
    link_to_q   <= spare_page;
  end

  // Pages 0 to 15 start as the tail pages of the sixteen queues. The rest are pushed after reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_rd    <= '0;
      free_wr    <= '0;
      free_count <= '0;
      init_page  <= 8'(PROFILES);
      init_done  <= 1'b0;
    end else begin
      if (free_push) free_wr <= free_wr + 8'd1;
      if (free_pop)  free_rd <= free_rd + 8'd1;
      free_count <= free_count + {8'd0, free_push} - {8'd0, free_pop};
      if (!init_done) begin
        init_page <= init_page + 8'd1;
        if (init_page == 8'(PAGES - 1)) init_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Page pool
  // ---------------------------------------------------------------------------------------------
  // Writes land one cycle late. The reader reads a frame's data only after its commit has reached the
  // queue counts, and its header two cycles after the commit at the soonest.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) pool_we_q <= 1'b0;
    else     pool_we_q <= pool_we;
  end

  always_ff @(posedge clk) begin
    pool_waddr_q <= pool_waddr;
    pool_wdata_q <= pool_wdata;
    if (pool_we_q) pool_mem[pool_waddr_q] <= pool_wdata_q;
  end

  always_ff @(posedge clk) begin
    if (pool_re) pool_q <= pool_mem[pool_raddr];
    pool_q2 <= pool_q;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (checks_on && pool_re && pool_we_q && pool_raddr == pool_waddr_q)
      $error("profile_buffer: pool read meets the pending write of its word");
`endif

  // ---------------------------------------------------------------------------------------------
  // Reservations and page accounting
  // ---------------------------------------------------------------------------------------------
  // A take is applied a cycle after the read DMA makes it, and the profile it names is registered
  // before the tables are read, so no path runs from the read DMA's logic into this unit's.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      take_q      <= 1'b0;
      take_on_q   <= 1'b0;
      take_prof_q <= '0;
      res_prof_q  <= '0;
    end else begin
      take_q      <= res_take;
      take_on_q   <= prof_on[res_prof_q];
      take_prof_q <= res_prof_q;
      res_prof_q  <= res_prof;
    end
  end

  assign fate_push = take_q;

  egress_fifo #(.WIDTH(1), .DEPTH(8)) fate_fifo (
    .clk, .rst,
    .push(fate_push), .din(take_on_q),
    .pop(fate_pop), .dout(fate_out),
    .empty(fate_empty), .full(fate_full), .count(fate_count)
  );

  // The pages of the profile the read DMA presents are picked and added up in one cycle and checked
  // against its quota in the next, and res_ok is a register, so it follows a change of res_prof four
  // cycles late. The pool's room is registered alongside, so both parts of the check come from the same
  // cycle's counts.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pool_room   <= 1'b0;
      held_q      <= '0;
      res_q       <= '0;
      quota_q     <= '0;
      room_prof_q <= '0;
      ok_q        <= 1'b0;
      ok_prof_q   <= '0;
    end else begin
      pool_room   <= 11'(free_count_d) >= 11'(pool_res) + RES;
      held_q      <= held_check;
      res_q       <= res_check;
      quota_q     <= quota_res;
      room_prof_q <= res_prof_q;
      ok_prof_q   <= room_prof_q;
      ok_q        <= !prof_on[room_prof_q] || (pool_room && 11'(quota_q) >= 11'(held_q) + 11'(res_q) + RES);
    end
  end

  // A take shows in ok_q five cycles after the read DMA makes it, so no take is granted in between.
  // res_ok is not cleared by the take itself, to keep the read DMA's logic off its input, and may be
  // high in the cycle after a take. The read DMA never takes then, because a take ends its reserving
  // state, and it takes only on a res_prof that it has held for a cycle, which is the one checked here.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) res_ok <= 1'b0;
    else     res_ok <= init_done && take_guard == 3'd0 && !take_q && !fate_full && ok_q &&
                       ok_prof_q == res_prof;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (res_take && !res_ok) $error("profile_buffer: take without res_ok");
    if (res_take && take_q)  $error("profile_buffer: takes in two cycles in a row");
    if (res_take && res_prof != res_prof_q)
      $error("profile_buffer: take on a profile that has just changed");
  end
`endif

  // The writer's and reader's page events and the takes are applied one cycle late, and the free count
  // seen by the reservation check is delayed to match, so the check never sees a page twice. The
  // writer's events are exclusive, so they fold into one signed change per cycle. They are registered
  // apart and folded after the register, which keeps the fold off the writer's decision.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_alloc        <= 1'b0;
      a_unalloc      <= 1'b0;
      a_refund       <= 1'b0;
      a_refund_pages <= '0;
      a_grow         <= 1'b0;
      a_shrink       <= 1'b0;
      a_prof       <= '0;
      a_rfree      <= 1'b0;
      a_rprof      <= '0;
      a_take       <= 1'b0;
      a_take_prof  <= '0;
      free_count_d <= '0;
    end else begin
      a_alloc        <= w_fate && w_alloc;
      a_unalloc      <= w_fate && w_unalloc;
      a_refund       <= w_fate && w_refund;
      a_refund_pages <= w_refund_pages;
      a_grow         <= w_alloc;
      a_shrink       <= w_unalloc || w_drop_page;
      a_prof       <= w_prof;
      a_rfree      <= reader_free;
      a_rprof      <= r_prof;
      a_take       <= take_q && take_on_q;
      a_take_prof  <= take_prof_q;
      free_count_d <= free_count;
    end
  end

  assign a_res_delta  = a_refund ? -$signed(a_refund_pages)
                                 : (a_unalloc ? 11'sd1 : (a_alloc ? -11'sd1 : 11'sd0));
  assign a_held_delta = a_shrink ? -2'sd1 : (a_grow ? 2'sd1 : 2'sd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      take_guard <= '0;
      pool_res   <= '0;
    end else begin
      take_guard <= take_q ? 3'd4 : (take_guard != 3'd0 ? take_guard - 3'd1 : 3'd0);
      pool_res   <= pool_res + a_res_delta[9:0] + (a_take ? RES[9:0] : 10'd0);
    end
  end

  // Pages per profile
  // A profile's pages held and reserved are split into running counts by source, the writer, the
  // reader's frees and the takes, so each count has one write port and lives in distributed RAM. A
  // profile holds one page more than its counts show, its tail page from reset.
  always_ff @(posedge clk) begin
    if (init_table) begin
      writer_held[init_index] <= '0;
      writer_res[init_index]  <= '0;
    end else begin
      writer_held[a_prof] <= writer_held[a_prof] + 9'(a_held_delta);
      writer_res[a_prof]  <= writer_res[a_prof] + a_res_delta[9:0];
    end
    if (init_table || a_rfree)
      freed[init_table ? init_index : a_rprof] <= init_table ? 9'd0 : freed[a_rprof] + 9'd1;
    if (init_table || a_take)
      taken[init_table ? init_index : a_take_prof] <= init_table ? 10'd0 : taken[a_take_prof] + RES[9:0];
  end

  assign held_check = 9'd1 + writer_held[res_prof_q] - freed[res_prof_q];
  assign res_check  = writer_res[res_prof_q] + taken[res_prof_q];
  assign held_bus   = 9'd1 + writer_held[offset[3:0]] - freed[offset[3:0]];

  assign pool_used = 9'(PAGES) - free_count - {8'd0, spare_valid};
  assign pool_high = pool_used > watermark;

  // ---------------------------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------------------------
  // The set-up step of segment s takes its entry from block RAM through a second register, which keeps
  // the block's slow output off the parser's decisions. The block is read at index s from the set-up
  // step of segment s - 1 on, and a segment takes at least two cycles, so the entry is in the second
  // register by the time segment s sets up. The block is already read at s + 1 while that set-up step
  // waits for the writer, so the second register holds until the step is taken. The first entry can
  // be written in the last cycle of the table, so it is kept in a register of its own. The length
  // checks are stored with each entry.
  assign t_checked = {t_entry[10:4] == 7'd0,
                      {1'b0, info.prefix_len} + {1'b0, t_entry[10:0]} <= 12'(MAX_FRAME),
                      t_entry[10:0] >= 11'(MIN_FRAME) && t_entry[10:0] <= 11'(MAX_FRAME),
                      t_entry[14], t_entry[10:0]};
  assign tbl_raddr = seg_next;

  always_ff @(posedge clk) begin
    if (tbl_we) tbl_mem[tbl_n[7:0]] <= t_checked;
    entry_q  <= tbl_mem[tbl_raddr];
    if (pstate != P_SETUP || pstep) entry_q2 <= entry_q;
    if (tbl_we && tbl_first) entry_first_q <= t_checked;
  end

  assign tbl_entry = seg_first ? entry_first_q : entry_q2;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (checks_on && pstep && pstate == P_SETUP && !seg_first && entry_q2 != tbl_mem[seg[7:0]])
      $error("profile_buffer: segment entry read too late");
`endif

  assign pstep     = (!wc_valid || wc_ready) && init_done && (pstate == P_SETUP || bv);
  // the same as !bv || bconsume, written out flat
  assign beat_take = init_done && (!bv || ((!wc_valid || wc_ready) &&
                     (pstate == P_HEAD || pstate == P_SKIP || (pstate == P_TABLE && bavail <= 4'd2) ||
                      ((pstate == P_PREFIX || pstate == P_DATA) && rem_beat))));
  assign fate_pop  = pstep && bv && pstate == P_HEAD && bfirst && !fate_empty;

  // Input stage
  // pb_ready is a register, so the read DMA never waits on the parser's decision in the same cycle. A
  // beat that arrives while the parser holds its own waits in the skid register, and the parser takes
  // the skid register first.
  assign in_valid = skid_valid || (pb_valid && pb_ready);
  assign {in_data, in_first, in_last, in_abort, in_lo, in_cnt} =
      skid_valid ? {skid_data, skid_first, skid_last, skid_abort, skid_lo, skid_cnt}
                 : {pb_data, pb_first, pb_last, pb_abort, pb_lo, pb_cnt};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bv         <= 1'b0;
      skid_valid <= 1'b0;
      pb_ready   <= 1'b0;
    end else begin
      if (beat_take) bv <= in_valid;
      if (beat_take)                 skid_valid <= 1'b0;
      else if (pb_valid && pb_ready) skid_valid <= 1'b1;
      pb_ready <= init_done && (beat_take || !(skid_valid || pb_valid && pb_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (pb_ready) begin
      skid_data  <= pb_data;
      skid_first <= pb_first;
      skid_last  <= pb_last;
      skid_abort <= pb_abort;
      skid_lo    <= pb_lo;
      skid_cnt   <= pb_cnt;
    end
    // a take with no beat waiting loads junk, which is never used because bv falls
    if (beat_take) begin
      bdata  <= in_data;
      bfirst <= in_first;
      blast  <= in_last;
      babort <= in_abort;
    end
  end

  // The table step reads its entry from the bottom of a register that shifts by one entry a step, so
  // no lane select sits in front of the length compares. Without a beat nothing reads it, so it shifts
  // whenever the writer can take a command. A payload beat starts at lane 0, so the register is loaded
  // unshifted, and the simulation compares it with the entry at the lane pointer.
  always_ff @(posedge clk) begin
    if (beat_take)
      table_word <= in_data;
    else if (pstate == P_TABLE && (!wc_valid || wc_ready))
      table_word <= table_word >> 16;
  end

`ifndef SYNTHESIS
  // The table register is loaded only at a beat, so the table must start in a beat of its own. The
  // read DMA never puts prefix and payload bytes in one beat.
  always @(posedge clk) begin
    if (pstep && bv && !babort && pstate == P_PREFIX && rem_done && !rem_beat)
      $error("profile_buffer: prefix ends inside a beat");
    if (pstep && bv && !babort && pstate == P_TABLE && t_entry != {bshift[7:0], bshift[15:8]})
      $error("profile_buffer: table register out of step with the lane pointer");
    if (init_done && beat_take != (!bv || bconsume))
      $error("profile_buffer: beat take differs from the parser's consume");
  end
`endif

  assign bshift = bdata >> {bcur[2:0], 3'b000};
  assign hdr    = pkt_info_t'(bdata[$bits(pkt_info_t)-1:0]);
  assign in_hdr = pkt_info_t'(in_data[$bits(pkt_info_t)-1:0]);

  // The enable of a header's profile is looked up as the beat is loaded, from the value prof_on takes
  // in the next cycle, so it is exactly prof_on of that profile without a select behind the register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)            hdr_on <= 1'b0;
    else if (beat_take) hdr_on <= prof_enable[in_hdr.profile] && profile_active[in_hdr.profile];
    else                hdr_on <= prof_enable[hdr.profile] && profile_active[hdr.profile];
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (checks_on && hdr_on != prof_on[hdr.profile])
      $error("profile_buffer: profile enable looked up wrongly");
`endif

  assign hdr_fate = !fate_empty && fate_out;

  // segment table entries are big-endian: begin bit, end bit, 14-bit length
  always_comb begin
    // A beat holds at most 8 bytes, so the count is compared in its clipped form. A step that leaves
    // bytes in the beat always takes the whole count, and the lane pointer and count left are only
    // used again in that case, so they move by the clipped count alone.
    rem_done   = rem4 <= bavail;
    rem_beat   = rem4 >= bavail;
    take       = rem_done ? rem4 : bavail;
    rem_less   = rem - 12'(bavail);
    // entries sit on even lanes, since the payload starts at lane 0
    t_entry    = {table_word[7:0], table_word[15:8]};
    t_diff     = tbl_left - $signed({3'b0, t_entry[10:0]});
    t_shape    = t_entry[13:0] != 14'd0 && t_entry[13:11] == 3'd0;
    t_held_end = info.tail_held && left_zero;
    // the match is an equality of the bits, which keeps it off the carry chain
    t_done     = t_held_end || (!info.tail_held && t_shape && tbl_left[13:11] == 3'd0 &&
                                t_entry[10:0] == tbl_left[10:0]);
    t_bad      = bavail < 4'd2 || (!t_held_end && (!t_shape || tbl_full)) || tbl_left[13] ||
                 (!info.tail_held && tbl_left[13:11] == 3'd0 && t_entry[10:0] > tbl_left[10:0]);

    tbl_we   = 1'b0;
    bconsume = 1'b0;
    if (pstep && bv) begin
      case (pstate)
        P_HEAD:   bconsume = 1'b1;
        P_PREFIX: bconsume = rem_beat;
        P_TABLE: begin
          bconsume = bavail <= 4'd2;
          // an entry that is not kept is simply overwritten by the next one
          tbl_we   = 1'b1;
        end
        P_DATA:   bconsume = rem_beat;
        P_SKIP:   bconsume = 1'b1;
        default:  bconsume = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pstate       <= P_HEAD;
      bcur         <= '0;
      bavail       <= '0;
      info         <= '0;
      keep         <= 1'b0;
      fate         <= 1'b0;
      rem          <= '0;
      rem4         <= '0;
      tbl_n        <= '0;
      tbl_next     <= 9'd1;
      tbl_first    <= 1'b1;
      tbl_any      <= 1'b0;
      tbl_full     <= 1'b0;
      tbl_left     <= '0;
      left_zero    <= 1'b1;
      n_eff        <= '0;
      seg          <= '0;
      seg_first    <= 1'b1;
      seg_next     <= 8'd1;
      seg_keep     <= 1'b0;
      seg_close    <= 1'b0;
      open_pend    <= 1'b0;
      wopen        <= 1'b0;
      wc_valid     <= 1'b0;
      wc_open      <= 1'b0;
      wc_close     <= 1'b0;
      wc_abort     <= 1'b0;
      wc_end       <= 1'b0;
      wc_fate      <= 1'b0;
      wc_prof      <= '0;
      wc_arr       <= '0;
      wc_bytes     <= '0;
      wc_cnt       <= '0;
      wc_tail      <= '0;
      ev_disabled  <= 1'b0;
      ev_length    <= 1'b0;
      ev_open      <= 1'b0;
      ev_malformed <= 1'b0;
      ev_first     <= 1'b0;
      ev_packet    <= 1'b0;
      ev_aborted   <= 1'b0;
      pkt_down     <= 1'b0;
    end else begin
      ev_aborted   <= 1'b0;
      ev_disabled  <= 1'b0;
      ev_length    <= 1'b0;
      ev_open      <= 1'b0;
      ev_malformed <= 1'b0;
      ev_first     <= 1'b0;
      ev_packet    <= 1'b0;
      if (wc_valid && wc_ready) wc_valid <= 1'b0;
      if (commit && w_fprof == wc_prof) wc_tail <= w_pos;

      if (pstep) begin
        wc_valid <= 1'b0;
        wc_open  <= 1'b0;
        wc_close <= 1'b0;
        wc_abort <= 1'b0;
        wc_end   <= 1'b0;
        wc_cnt   <= '0;
        wc_bytes <= '0;
        wc_prof  <= info.profile;
        wc_tail  <= (commit && w_fprof == tail_raddr) ? w_pos : tail_rd;
        wc_arr   <= {info.pw, info.start};
        wc_fate  <= fate;

        if (bv && babort && pstate != P_HEAD && pstate != P_SETUP) begin
          // The rest of the packet was lost to an SRAM reset. An abort beat holds no bytes, so every
          // state consumes it without a term of its own on pb_ready, and an entry it writes into the
          // table is never read.
          wc_abort   <= wopen;
          wc_end     <= blast;
          wc_valid   <= wopen || blast;
          wopen      <= 1'b0;
          open_pend  <= 1'b0;
          ev_aborted <= blast;
          if (blast) pstate <= P_HEAD;
          else       pstate <= P_SKIP;
        end else case (pstate)
          P_HEAD: begin
            // a stray data beat outside a packet is dropped
            if (bfirst) begin
              ev_packet <= 1'b1;
              info      <= hdr;
              fate      <= hdr_fate;
              keep      <= hdr_fate && hdr_on && !chan_down;
              pkt_down  <= chan_down;
              rem       <= {1'b0, hdr.prefix_len};
              rem4      <= clip({1'b0, hdr.prefix_len});
              tbl_n     <= '0;
              tbl_next  <= 9'd1;
              tbl_first <= 1'b1;
              tbl_any   <= 1'b0;
              tbl_full  <= 1'b0;
              tbl_left  <= $signed({3'b0, hdr.payload_len}) - 14'sd2;
              left_zero <= hdr.payload_len == 11'd2;
              seg       <= '0;
              seg_first <= 1'b1;
              seg_next  <= 8'd1;
              wc_prof   <= hdr.profile;
              wc_tail   <= (commit && w_fprof == tail_raddr) ? w_pos : tail_rd;
              wc_arr    <= {hdr.pw, hdr.start};
              wc_fate   <= hdr_fate;
              wopen     <= 1'b0;
              if (blast) begin
                wc_end   <= 1'b1;
                wc_valid <= 1'b1;
              end else if (hdr.prefix_len != 0) begin
                pstate <= P_PREFIX;
                if (hdr_fate && hdr_on && !chan_down) begin
                  wopen    <= 1'b1;
                  wc_open  <= 1'b1;
                  wc_valid <= 1'b1;
                end else begin
                  ev_disabled <= 1'b1;
                end
              end else begin
                pstate <= P_TABLE;
              end
            end
          end

          P_PREFIX: begin
            rem      <= rem_done ? 12'd0 : rem_less;
            rem4     <= rem_done ? 4'd0 : clip(rem_less);
            bcur     <= bcur + rem4;
            bavail   <= bavail - rem4;
            wc_bytes <= bshift & byte_mask(take);
            wc_cnt   <= wopen ? take : 4'd0;
            wc_valid <= wopen;
            if (rem_done) pstate <= P_TABLE;
            if (blast && rem_beat) begin
              // the payload never came
              wc_abort     <= wopen;
              wc_end       <= 1'b1;
              wc_valid     <= 1'b1;
              wopen        <= 1'b0;
              pstate       <= P_HEAD;
              ev_malformed <= 1'b1;
            end
          end

          P_TABLE: begin
            logic [8:0] n;
            logic       last_beat;
            n         = t_held_end ? tbl_n : tbl_next;
            last_beat = blast && bavail <= 4'd2;
            bcur   <= bcur + 4'd2;
            bavail <= bavail - 4'd2;
            if (!t_held_end && !t_bad) begin
              tbl_n     <= tbl_next;
              tbl_next  <= tbl_next + 9'd1;
              tbl_first <= 1'b0;
              tbl_any   <= 1'b1;
              tbl_full  <= tbl_next >= 9'd255;
              tbl_left  <= t_diff - 14'sd2;
              left_zero <= t_diff == 14'sd2;
            end
            if (t_done && (!t_held_end || tbl_any) && !last_beat) begin
              n_eff  <= n;
              pstate <= P_SETUP;
            end else if (t_done || t_bad || last_beat) begin
              // bad table, a payload that ends inside it, or nothing but a held tail
              wc_abort <= wopen;
              wc_valid <= wopen;
              wopen    <= 1'b0;
              pstate   <= P_SKIP;
              if (!(t_done && t_held_end && !tbl_any)) ev_malformed <= 1'b1;
              if (last_beat) begin
                wc_end   <= 1'b1;
                wc_valid <= 1'b1;
                pstate   <= P_HEAD;
              end
            end
          end

          P_SETUP: begin
            logic [10:0] len;
            len = tbl_entry[10:0];
            rem       <= {1'b0, len};
            rem4      <= tbl_entry[14] ? len[3:0] : 4'd15;
            seg_close <= tbl_entry[11];
            open_pend <= 1'b0;
            if (seg == 9'd0 && info.prefix_len != 0) begin
              if (wopen && !tbl_entry[13]) begin
                wc_abort  <= 1'b1;
                wc_valid  <= 1'b1;
                wopen     <= 1'b0;
                seg_keep  <= 1'b0;
                ev_length <= 1'b1;
              end else begin
                seg_keep <= wopen;
              end
            end else if (seg == 9'd0 && info.drop_first) begin
              seg_keep <= 1'b0;
              ev_first <= 1'b1;
            end else if (!tbl_entry[12]) begin
              seg_keep  <= 1'b0;
              ev_length <= 1'b1;
            end else begin
              seg_keep    <= keep;
              open_pend   <= keep;
              ev_disabled <= !keep;
            end
            pstate <= P_DATA;
          end

          P_DATA: begin
            logic last_seg, last_beat;
            last_seg  = {1'b0, seg_next} == n_eff;
            last_beat = blast && rem_beat;
            rem       <= rem_done ? 12'd0 : rem_less;
            rem4      <= rem_done ? 4'd0 : clip(rem_less);
            bcur      <= bcur + rem4;
            bavail    <= bavail - rem4;
            wc_bytes  <= bshift & byte_mask(take);
            wc_cnt    <= seg_keep ? take : 4'd0;
            wc_open   <= open_pend && seg_keep;
            wc_valid  <= seg_keep;
            open_pend <= 1'b0;
            if (open_pend && seg_keep) wopen <= 1'b1;
            if (rem_done) begin
              wc_close <= seg_keep && seg_close;
              wc_abort <= seg_keep && !seg_close;
              ev_open  <= seg_keep && !seg_close;
              wopen    <= 1'b0;
              seg      <= seg + 9'd1;
              seg_first <= 1'b0;
              seg_next <= seg_next + 8'd1;
              if (last_beat) begin
                wc_end       <= 1'b1;
                wc_valid     <= 1'b1;
                pstate       <= P_HEAD;
                ev_malformed <= !last_seg;
              end else if (last_seg) begin
                // bytes beyond the last segment
                pstate       <= P_SKIP;
                ev_malformed <= 1'b1;
              end else begin
                pstate <= P_SETUP;
              end
            end else if (last_beat) begin
              wc_abort     <= seg_keep;
              wc_end       <= 1'b1;
              wc_valid     <= 1'b1;
              wopen        <= 1'b0;
              pstate       <= P_HEAD;
              ev_malformed <= 1'b1;
            end
          end

          P_SKIP: begin
            if (blast) begin
              wc_end   <= 1'b1;
              wc_valid <= 1'b1;
              pstate   <= P_HEAD;
            end
          end

          default: pstate <= P_HEAD;
        endcase
      end

      // a new beat restarts the lane pointer, after any step on the old one
      if (beat_take) begin
        bcur   <= {1'b0, in_lo};
        bavail <= in_cnt;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------------------------
  assign wc_ready = wstate == W_IDLE && init_done;
  assign w_accept = wc_valid && wc_ready;

  always_comb begin
    slot_base   = wc_tail;
    slot_alloc  = wc_open && slot_base.word == 6'd32;
    slot_new    = slot_alloc ? page_start(spare_page) : slot_base;
    pos0        = wc_open ? pos_inc(slot_new) : w_pos;
    merged      = {64'd0, wc_open ? 64'd0 : w_acc} |
                  ({64'd0, wc_bytes} << {(wc_open ? 3'd0 : w_fill[2:0]), 3'b000});
    merged_n    = {1'b0, wc_open ? 4'd0 : w_fill} + {1'b0, wc_cnt};
    word_full   = WORD_FULL[{wc_open ? 4'd0 : w_fill, wc_cnt}];
    write_now   = w_accept && !wc_abort && word_full;
    pos0_next   = pos_inc(pos0);
    data_alloc  = write_now && (wc_open ? slot_base.word == 6'd31 : w_pos.word == 6'd32);
    waddr_pos   = data_alloc ? page_start(spare_page) : pos0;
    open_broken = wc_open ? (slot_alloc && !spare_valid) : w_broken;
    flush_alloc = wstate == W_FLUSH && w_pos.word == 6'd32;
    refund_now  = w_accept && wc_end && !wc_close && !(wc_abort && w_pages != 0);
    // The empty test and the head page are registered, so they are trusted only when neither the counts
    // nor the head changed in the cycle before, and no count update is pending now.
    direct_set  = empty_q;
    counts_busy = com_q || fin_q || busy_d || wb || wb_d || w_fresh;
  end

  assign head_of_frame = head_page_mem[w_fprof];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      empty_q     <= 1'b0;
      drop_q      <= 1'b0;
      busy_d      <= 1'b0;
      wb_d        <= 1'b0;
      w_fresh     <= 1'b0;
      head_page_q <= '0;
    end else begin
      empty_q     <= !queued[w_fprof];
      drop_q      <= w_slot.page != head_of_frame;
      head_page_q <= head_of_frame;
      busy_d      <= com_q || fin_q;
      wb_d        <= wb;
      w_fresh     <= w_accept && wc_open;
    end
  end

  // the writer frees a page only when the reader leaves the push port idle
  assign writer_free      = (wstate == W_ROLLBACK && !rb_first && !rb_fetch && rb_left != 0) ||
                            (wstate == W_HEADER && !w_broken && !counts_busy && direct_set && drop_q);
  assign writer_free_page = wstate == W_ROLLBACK ? rb_cur : head_page_q;

  always_comb begin
    spare_take     = 1'b0;
    w_alloc_want   = 1'b0;
    link_we        = 1'b0;
    link_from      = slot_base.page;
    pool_we        = 1'b0;
    pool_waddr     = {waddr_pos.page, waddr_pos.word[4:0]};
    pool_wdata     = {8'h00, merged[63:0]};
    w_alloc        = 1'b0;
    w_unalloc      = 1'b0;
    w_drop_page    = 1'b0;
    w_refund       = 1'b0;
    w_refund_pages = (w_net < RES) ? RES - w_net : 11'd0;
    w_prof         = wstate == W_IDLE ? wc_prof : w_pprof;
    w_fate         = wstate == W_IDLE ? wc_fate : w_pfate;
    commit         = 1'b0;

    case (wstate)
      W_IDLE: begin
        if (w_accept && !wc_abort) begin
          w_alloc_want = slot_alloc || data_alloc;
          if ((slot_alloc || data_alloc) && spare_valid) begin
            spare_take = 1'b1;
            link_we   = 1'b1;
            link_from = slot_alloc ? slot_base.page : pos0.page;
            w_alloc   = 1'b1;
          end
          pool_we = write_now && !(data_alloc && !spare_valid) && !open_broken;
        end
        w_refund = refund_now;
      end
      W_FLUSH: begin
        pool_waddr = flush_alloc ? {spare_page, 5'd0} : {w_pos.page, w_pos.word[4:0]};
        pool_wdata = {8'h00, w_acc};
        if (flush_alloc && spare_valid) begin
          spare_take = 1'b1;
          link_we   = 1'b1;
          link_from = w_pos.page;
          w_alloc   = 1'b1;
        end
        pool_we = !w_broken && !(flush_alloc && !spare_valid);
      end
      W_HEADER: begin
        pool_waddr = {w_slot.page, w_slot.word[4:0]};
        pool_wdata = {8'h80, 30'd0, w_arr, w_len};
        // the queue counts must be settled before the writer decides whether the queue is empty
        if (!w_broken && !reader_free && !counts_busy) begin
          pool_we     = 1'b1;
          commit      = 1'b1;
          w_drop_page = direct_set && drop_q;
        end
      end
      W_ROLLBACK: begin
        w_unalloc = !rb_first && !rb_fetch && rb_left != 0 && !reader_free;
      end
      W_REFUND: begin
        w_refund = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wstate       <= W_IDLE;
      w_pos        <= '0;
      w_slot       <= '0;
      w_start_page <= '0;
      w_acc        <= '0;
      w_fill       <= '0;
      w_len        <= '0;
      w_arr        <= '0;
      w_fprof      <= '0;
      w_pprof      <= '0;
      w_pfate      <= 1'b0;
      w_pages      <= '0;
      w_broken     <= 1'b0;
      w_end_pend   <= 1'b0;
      w_net        <= '0;
      rb_cur       <= '0;
      rb_left      <= '0;
      rb_first     <= 1'b0;
      rb_fetch     <= 1'b0;
      ev_overflow  <= 1'b0;
    end else begin
      ev_overflow <= 1'b0;
      if (w_alloc)   w_net <= w_net + 11'd1;
      if (w_unalloc) w_net <= w_net - 11'd1;
      if (w_refund)  w_net <= '0;

      case (wstate)
        W_IDLE: begin
          if (w_accept) begin
            w_pprof    <= wc_prof;
            w_pfate    <= wc_fate;
            w_end_pend <= wc_end;
            if (wc_abort) begin
              // drop the open frame and give its pages back
              rb_first <= 1'b1;
              rb_left  <= w_pages;
              w_fill   <= '0;
              w_broken <= 1'b0;
              if (w_pages != 0) wstate <= W_ROLLBACK;
            end else begin
              logic [4:0] pages;
              logic       broken;
              pages  = wc_open ? 5'd0 : w_pages;
              broken = open_broken;
              if (wc_open) begin
                w_slot       <= slot_new;
                w_start_page <= slot_base.page;
                w_arr        <= wc_arr;
                w_fprof      <= wc_prof;
                if (slot_alloc && spare_valid) pages = pages + 5'd1;
              end
              if (data_alloc) begin
                if (spare_valid) pages = pages + 5'd1;
                else broken = 1'b1;
              end
              ev_overflow <= broken && !(wc_open ? 1'b0 : w_broken);
              w_pages  <= pages;
              w_broken <= broken;
              w_len    <= (wc_open ? 12'd0 : w_len) + {8'd0, wc_cnt};
              if (write_now) begin
                w_pos  <= data_alloc ? pos_inc(page_start(spare_page)) : pos0_next;
                w_acc  <= merged[127:64];
                w_fill <= 4'(merged_n - 5'd8);
              end else begin
                w_pos  <= pos0;
                w_acc  <= merged[63:0];
                w_fill <= merged_n[3:0];
              end
              if (wc_close) begin
                if (merged_n != 5'd0 && merged_n != 5'd8) wstate <= W_FLUSH;
                else wstate <= W_HEADER;
              end
            end
          end
        end

        W_FLUSH: begin
          if (flush_alloc) begin
            if (spare_valid) begin
              w_pages <= w_pages + 5'd1;
            end else begin
              w_broken    <= 1'b1;
              ev_overflow <= !w_broken;
            end
          end
          w_pos  <= pos_inc(flush_alloc ? page_start(spare_page) : w_pos);
          w_fill <= '0;
          wstate <= W_HEADER;
        end

        W_HEADER: begin
          if (w_broken) begin
            rb_first <= 1'b1;
            rb_left  <= w_pages;
            w_broken <= 1'b0;
            wstate   <= W_ROLLBACK;
          end else if (commit) begin
            w_pages       <= '0;
            if (w_end_pend) wstate <= W_REFUND;
            else            wstate <= W_IDLE;
          end
        end

        W_ROLLBACK: begin
          // Every link takes a cycle to come out of the block, so a page is freed every other
          // cycle. The first link is read a cycle late, after any link write still on its way.
          if (rb_first) begin
            rb_first <= 1'b0;
            rb_fetch <= 1'b1;
          end else if (rb_fetch) begin
            rb_cur   <= rb_next_q;
            rb_fetch <= 1'b0;
          end else if (rb_left == 0) begin
            w_pages <= '0;
            if (w_end_pend) wstate <= W_REFUND;
            else            wstate <= W_IDLE;
          end else if (w_unalloc) begin
            rb_left  <= rb_left - 5'd1;
            rb_fetch <= 1'b1;
          end
        end

        W_REFUND: wstate <= W_IDLE;

        default: wstate <= W_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------------------------
  assign inflight  = {2'b0, m1.valid && !m1.header} + {2'b0, m2.valid && !m2.header} + {2'b0, m3.valid};
  // Judged from the previous cycle, with room left for that cycle's issue and a spill-over beat.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) credit <= 1'b0;
    else     credit <= {1'b0, out_count} + {3'b0, inflight} < 6'd12;
  end
  assign cmd_ready   = rstate == R_IDLE && init_done && credit && !wb && !a_pend && !chan_down;
  assign r_accept    = cmd_valid && cmd_ready;
  assign drain_start = rstate == R_IDLE && init_done && credit && !wb && !a_pend && chan_down && drain_any;
  assign r_sel       = chan_down ? drain_prof : cmd_prof;

  // While the channel is down the reader takes every queue down itself and throws the data away. The
  // choice is registered and looks at the frame counts, so a queue found empty by then, or one whose
  // last frame is still being read, costs one idle command.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drain_any  <= 1'b0;
      drain_prof <= '0;
    end else begin
      drain_any  <= 1'b0;
      drain_prof <= '0;
      for (int p = PROFILES - 1; p >= 0; p--)
        if (queued[p]) begin
          drain_any  <= 1'b1;
          drain_prof <= 4'(p);
        end
    end
  end
  assign r_cmd_len = (17'(r_req) > r_qsel) ? r_qsel[10:0] : r_req;
  assign r_sized   = rstate == R_START;

  always_comb begin
    r_follow = r_pos.word == 6'd32;
    r_at     = r_pos;
    // A piece never exceeds 8 bytes, so the counts are also kept clipped to 4 bits and the three limits
    // are compared side by side.
    r_room   = 4'd8 - {1'b0, r_lane};
    r_frame_end = r_rem4 <= r_room && r_rem4 <= r_left4;
    r_cmd_end   = r_left4 <= r_room && r_left4 <= r_rem4;
    r_word_end  = r_room <= r_rem4 && r_room <= r_left4;
    r_take      = r_frame_end ? r_rem4 : (r_cmd_end ? r_left4 : r_room);
    // The counts left are worked out for every limit side by side and picked afterwards, which keeps
    // the compares off the carry chains. The limit that is reached leaves its own count at zero.
    rem_less_left  = r_rem - 12'(r_left4);
    rem_less_room  = r_rem - 12'(r_room);
    left_less_rem  = r_left - 11'(r_rem4);
    left_less_room = r_left - 11'(r_room);
    r_rem_next     = r_frame_end ? 12'd0 : (r_cmd_end ? rem_less_left : rem_less_room);
    r_left_next    = r_frame_end ? left_less_rem : (r_cmd_end ? 11'd0 : left_less_room);
  end

  // Read-in limit
  // The cycles left of a command's limit count down from its accept. A frame fits when its bytes
  // are at most eight a cycle left.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hurry    <= 1'b0;
      r_cycles <= '0;
    end else begin
      hurry <= fill_wanted;
      if (r_accept)            r_cycles <= cmd_limit;
      else if (r_cycles != '0) r_cycles <= r_cycles - 8'd1;
    end
  end
  assign r_stop = hurry && !r_drain && pool_q2[11:0] > {1'b0, r_cycles, 3'b000} && r_left > {r_cycles, 3'b000};

  // More frames after the one a command ends on
  // The queue's frame count is registered with the commit then being counted, so only the commit of
  // this cycle is added here. A commit waits while the reader moves to a new page, which it never does
  // in the cycle it issues data, so the commit is taken without that condition.
  assign commit_ready = wstate == W_HEADER && !w_broken && !counts_busy;
  assign com_same     = com_q && com_prof == r_prof;
  assign commit_same  = commit_ready && w_fprof == r_prof;
  assign r_more       = !((frames_one_q && !com_same && !commit_same) ||
                          (frames_zero_q && (com_same ^ commit_same)));

  // Equal counts are compared rather than subtracted. A count below zero cannot occur.
  always_ff @(posedge clk) begin
    frames_zero_q <= !com_same && frames_in_r == frames_out_r;
    frames_one_q  <= com_same ? frames_in_r == frames_out_r : frames_in_r == frames_out_plus_r;
  end

  // Moving to the next page takes a cycle of its own, which keeps the link table off the RAM address.
  // A command that ends on a frame reads the next header at once, even when the next frame commits in
  // the cycle of the command's last read. A header word lands in the pool a cycle after its commit, so
  // no header is read while com_q is set.
  assign r_issue_hdr  = rstate == R_RUN && !r_follow && r_rem4 == 4'd0 && !com_q;
  assign r_issue_data = rstate == R_RUN && !r_follow && r_rem4 != 4'd0 && credit;
  assign r_finish     = r_issue_data && r_frame_end;
  assign pool_re      = r_issue_data || r_issue_hdr;
  assign pool_raddr   = {r_at.page, r_at.word[4:0]};
  assign reader_free  = rstate == R_RUN && r_follow;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rstate  <= R_IDLE;
      r_prof  <= '0;
      r_req   <= '0;
      r_qsel  <= '0;
      r_qzero <= 1'b0;
      r_left  <= '0;
      r_left4 <= '0;
      r_pos   <= '0;
      r_lane  <= '0;
      r_rem   <= '0;
      r_rem4  <= '0;
      r_arr   <= '0;
      r_start <= 1'b0;
      m1      <= '0;
      wb      <= 1'b0;
      r_drain <= 1'b0;
    end else begin
      m1 <= '0;
      wb <= 1'b0;
      case (rstate)
        // A command is sized against the queue and takes the queue head in the cycle after it is
        // accepted, so both come from the same cycle's state.
        R_IDLE: begin
          // A queue that holds bytes now cannot empty before the command starts, because only the
          // reader takes bytes away.
          if (r_accept || drain_start) begin
            r_prof  <= r_sel;
            r_req   <= r_accept ? cmd_bytes : 11'h7FF;
            r_qsel  <= bytes_sel;
            r_qzero <= bytes_in_sel == bytes_out_sel || (r_accept && cmd_bytes == 11'd0);
            r_drain <= !r_accept;
            rstate  <= R_START;
          end
        end

        R_START: begin
          r_left  <= r_cmd_len;
          r_left4 <= clip({1'b0, r_cmd_len});
          r_pos   <= head_rd.pos;
          r_lane  <= head_rd.lane;
          r_rem   <= head_rd.rem;
          r_rem4  <= clip(head_rd.rem);
          r_arr   <= head_rd.arr;
          r_start <= head_rd.start;
          if (r_qzero) begin
            // nothing queued: one empty closing beat
            m1.valid <= !r_drain;
            m1.last  <= 1'b1;
            rstate   <= R_IDLE;
          end else begin
            rstate <= R_RUN;
          end
        end

        R_RUN: begin
          if (r_follow) begin
            r_pos <= page_start(next_q);
          end else if (r_issue_hdr) begin
            m1.valid  <= 1'b1;
            m1.header <= 1'b1;
            r_pos     <= pos_inc(r_at);
            rstate    <= R_HWAIT;
          end else if (r_issue_data) begin
            m1.valid <= !r_drain;
            m1.lo    <= r_lane;
            m1.cnt   <= r_take;
            m1.fs    <= r_start;
            m1.fe    <= r_frame_end;
            m1.last  <= r_cmd_end;
            m1.arr   <= r_arr;
            r_start  <= 1'b0;
            r_left   <= r_left_next;
            r_rem    <= r_rem_next;
            r_left4  <= r_frame_end ? clip({1'b0, left_less_rem})
                                    : (r_cmd_end ? 4'd0 : clip({1'b0, left_less_room}));
            r_rem4   <= r_frame_end ? 4'd0 : (r_cmd_end ? clip(rem_less_left) : clip(rem_less_room));
            if (r_frame_end || r_word_end) begin
              r_pos  <= pos_inc(r_at);
              r_lane <= '0;
            end else begin
              r_pos  <= r_at;
              r_lane <= 3'(r_lane + r_take);
            end
            if (r_cmd_end && !(r_frame_end && r_more)) begin
              rstate <= R_IDLE;
              wb     <= 1'b1;
            end
            // otherwise the head is primed first: the next header is read before the write-back
          end
        end

        R_HWAIT: begin
          if (m2.valid && m2.header) begin
            r_rem   <= pool_q2[11:0];
            r_rem4  <= clip(pool_q2[11:0]);
            r_arr   <= pool_q2[33:12];
            r_start <= 1'b1;
            if (r_left4 == 4'd0) begin
              rstate <= R_IDLE;
              wb     <= 1'b1;
            end else if (r_stop) begin
              // While the ASIC waits for a codeword, a frame that would take the read-in past the
              // command's limit is left at the head. The closing beat ends the data, and the
              // builder stuffs the rest of the codeword.
              m1.valid <= 1'b1;
              m1.last  <= 1'b1;
              wb       <= 1'b1;
              rstate   <= R_REFUND;
            end else begin
              rstate <= R_RUN;
            end
          end
        end

        R_REFUND: rstate <= R_IDLE;

        default: rstate <= R_IDLE;
      endcase
    end
  end

  // queue heads and counts
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int p = 0; p < PROFILES; p++) begin
        harr[p]   <= '0;
        hstart[p] <= 1'b0;
        qbytes[p] <= '0;
      end
      com_q    <= 1'b0;
      com_prof <= '0;
      com_len  <= '0;
      fin_q    <= 1'b0;
      fin_prof <= '0;
      acc_q    <= 1'b0;
      acc_prof <= '0;
      acc_len  <= '0;
      load_com       <= 1'b0;
      load_com_prof  <= '0;
      load_com_bytes <= '0;
      load_acc       <= 1'b0;
      load_acc_prof  <= '0;
      load_acc_bytes <= '0;
      harr_we    <= 1'b0;
      harr_waddr <= '0;
      harr_wdata <= '0;
      harr_start <= 1'b0;
    end else begin
      // counts follow their events one cycle late
      com_q    <= commit;
      com_prof <= w_fprof;
      com_len  <= w_len;
      fin_q    <= r_finish;
      fin_prof <= r_prof;
      acc_q    <= r_sized || rstate == R_REFUND;
      acc_prof <= r_prof;
      acc_len  <= (rstate == R_REFUND) ? -{6'd0, r_left} : {6'd0, r_cmd_len};
      // The new counts are registered once more before the sixteen count registers, which lie
      // beside the builder, so the subtraction and the spread to them are a cycle each.
      load_com       <= com_q;
      load_com_prof  <= com_prof;
      load_com_bytes <= bytes_com;
      load_acc       <= acc_q;
      load_acc_prof  <= acc_prof;
      load_acc_bytes <= bytes_acc;
      for (int p = 0; p < PROFILES; p++) begin
        if (load_com && load_com_prof == 4'(p))      qbytes[p] <= load_com_bytes;
        else if (load_acc && load_acc_prof == 4'(p)) qbytes[p] <= load_acc_bytes;
      end

      // the builder's copies of the heads follow the head table a cycle late
      harr_we    <= head_we;
      harr_waddr <= head_waddr;
      harr_wdata <= head_wdata.arr[15:0];
      harr_start <= head_wdata.start;
      for (int p = 0; p < PROFILES; p++) begin
        if (harr_we && harr_waddr == 4'(p)) begin
          harr[p]   <= harr_wdata;
          hstart[p] <= harr_start;
        end
      end
    end
  end

  // Frame counts
  // A queue's frame count is the difference of two running counts, of frames committed and of frames
  // read, so each has a single write port and lives in distributed RAM. Only the flag of a non-empty
  // queue is kept in registers, for the builder. A frame is finished only in a command of the reader,
  // so fin_prof is r_prof whenever fin_q is set.
  assign init_table    = !init_done && init_page < 8'(2 * PROFILES);
  assign init_index    = init_page[3:0];
  assign frames_in_com = frames_in[com_prof];
  assign frames_in_r   = frames_in[r_prof];
  assign frames_out_r  = frames_out[r_prof];
  assign frames_out_plus_r = frames_out_plus[r_prof];
  assign frames_r      = frames_in_r - frames_out_r;

  always_ff @(posedge clk) begin
    if (init_table || com_q)
      frames_in[init_table ? init_index : com_prof] <= init_table ? 13'd0 : frames_in_com + 13'd1;
    if (init_table || fin_q)
      frames_out[init_table ? init_index : r_prof] <= init_table ? 13'd0 : frames_out_r + 13'd1;
    if (init_table || fin_q)
      frames_out_plus[init_table ? init_index : r_prof] <= init_table ? 13'd1 : frames_out_plus_r + 13'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queued <= '0;
    end else begin
      for (int p = 0; p < PROFILES; p++) begin
        if (com_q && com_prof == 4'(p))      queued[p] <= 1'b1;
        else if (fin_q && r_prof == 4'(p))   queued[p] <= frames_r != 13'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (checks_on && fin_q && fin_prof != r_prof) $error("profile_buffer: frame finished outside its command");

  // the registered frame count must give the count of this cycle wherever a command ends on a frame
  always @(posedge clk)
    if (checks_on && r_issue_data && r_frame_end && r_cmd_end &&
        r_more != (frames_r - 13'd1 + {12'd0, commit && w_fprof == r_prof} + {12'd0, com_same} != 13'd0))
      $error("profile_buffer: registered frame count disagrees");
`endif

  // Byte counts
  // The bytes queued are kept the same way, as running counts of bytes committed and bytes taken by
  // commands. The builder's registered counts are loaded from them for the one or two queues that
  // change in a cycle.
  assign in_com    = bytes_in[com_prof];
  assign out_com   = bytes_out[com_prof];
  assign in_acc    = bytes_in[acc_prof];
  assign out_acc   = bytes_out[acc_prof];

  // The new running counts are added up a cycle ahead from the event's own profile and size, which
  // the count registers then take unchanged. No count changes in between, because commits are at
  // least three cycles apart and the reader's command starts and refunds at least two. A refund
  // gives back the bytes of a command that the read-in limit ended early.
  always_ff @(posedge clk) begin
    in_new  <= bytes_in[w_fprof] + {5'd0, w_len};
    out_new <= bytes_out[r_prof] + ((rstate == R_REFUND) ? -{6'd0, r_left} : {6'd0, r_cmd_len});
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (checks_on && com_q && in_new != in_com + {5'd0, com_len})
      $error("profile_buffer: committed byte count added up too early");
    if (checks_on && acc_q && out_new != out_acc + acc_len)
      $error("profile_buffer: commanded byte count added up too early");
  end
`endif
  assign same_prof = com_q && acc_q && com_prof == acc_prof;
  assign bytes_com = in_new - (same_prof ? out_new : out_com);
  assign bytes_acc = (same_prof ? in_new : in_acc) - out_new;
  assign bytes_in_sel  = bytes_in[r_sel];
  assign bytes_out_sel = bytes_out[r_sel];
  assign bytes_sel     = bytes_in_sel - bytes_out_sel;
  assign bytes_bus = bytes_in[offset[3:0]] - bytes_out[offset[3:0]];

  always_ff @(posedge clk) begin
    if (init_table || com_q)
      bytes_in[init_table ? init_index : com_prof] <= init_table ? 17'd0 : in_new;
    if (init_table || acc_q)
      bytes_out[init_table ? init_index : acc_prof] <= init_table ? 17'd0 : out_new;
  end

  // Queue heads and tails
  // Each has one write port, so both live in distributed RAM, and the arrival and start flag of every
  // head are also kept in registers for the builder. Both tables are written with their reset values
  // while the free list fills. The reader's write-back never meets a commit, since a commit waits for
  // settled counts.
  always_comb begin
    head_we    = 1'b0;
    head_waddr = w_fprof;
    head_wdata = '0;
    if (!init_done) begin
      head_we        = init_page < 8'(2 * PROFILES);
      head_waddr     = init_page[3:0];
      head_wdata.pos = page_start({4'd0, init_page[3:0]});
    end else if (wb) begin
      head_we    = 1'b1;
      head_waddr = r_prof;
      head_wdata = {r_pos, r_lane, r_rem, r_arr, r_start};
    end else if (commit && direct_set) begin
      // a frame landing in an empty queue becomes its head at once
      head_we    = 1'b1;
      head_wdata = {pos_inc(w_slot), 3'd0, w_len, w_arr, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (head_we) begin
      head_mem[head_waddr]      <= head_wdata;
      head_page_mem[head_waddr] <= head_wdata.pos.page;
    end
    if (!init_done && init_page < 8'(2 * PROFILES))
      tail_mem[init_page[3:0]] <= page_start({4'd0, init_page[3:0]});
    else if (commit)
      tail_mem[w_fprof] <= w_pos;
  end

  assign head_rd    = head_mem[r_prof];
  assign tail_raddr = (pstate == P_HEAD && bfirst) ? hdr.profile : info.profile;
  assign tail_rd    = tail_mem[tail_raddr];

`ifndef SYNTHESIS
  always @(posedge clk)
    if (checks_on && r_issue_data &&
        (r_rem_next != r_rem - 12'(r_take) || r_left_next != r_left - 11'(r_take)))
      $error("profile_buffer: piece counts disagree with the piece size");

  always @(posedge clk)
    if (checks_on && (r_rem4 != clip(r_rem) || r_left4 != clip({1'b0, r_left})))
      $error("profile_buffer: clipped reader counts disagree");

  always @(posedge clk)
    if (checks_on && wb && commit && direct_set) $error("profile_buffer: head write-back met a commit");
`endif

  // read pipeline: m1 is in the RAM, m2 in its output register, m3 normalised
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m2 <= '0;
      m3 <= '0;
    end else begin
      m2 <= m1;
      m3 <= (m2.valid && !m2.header) ? m2 : '0;
    end
  end

  always_ff @(posedge clk) begin
    m3_data <= (pool_q2[63:0] >> {m2.lo, 3'b000}) & byte_mask(m2.cnt);
  end

  // output aligner
  always_comb begin
    a_merged  = {64'd0, a_data} | ({64'd0, m3_data} << {a_fill[2:0], 3'b000});
    a_mfs     = {8'd0, a_fs} | ({15'd0, m3.fs} << a_fill[2:0]);
    a_mfe     = {8'd0, a_fe} | ({15'd0, m3.fe} << (a_fill + m3.cnt - 4'd1));
    a_n       = {1'b0, a_fill} + {1'b0, m3.cnt};
    a_emit    = m3.valid && (a_n >= 5'd8 || m3.last);
    a_out_arr = (m3.fe && a_n <= 5'd8) ? m3.arr : a_arr;
    a_out_first = (a_fe != 8'd0) ? a_first : m3.arr;
    a_spill   = m3.valid && m3.last && a_n > 5'd8;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_data <= '0;
      a_pend <= 1'b0;
      a_fill <= '0;
      a_fs   <= '0;
      a_fe   <= '0;
      a_arr  <= '0;
      a_first <= '0;
    end else if (a_pend) begin
      a_pend <= 1'b0;
      a_data <= '0;
      a_fill <= '0;
      a_fs   <= '0;
      a_fe   <= '0;
    end else if (m3.valid) begin
      if (a_emit) begin
        // A command's last piece can spill into a second beat, which goes out in the next cycle. No
        // piece arrives then, because a new command takes four cycles to get here.
        a_data <= a_merged[127:64];
        a_fs   <= a_mfs[15:8];
        a_fe   <= a_mfe[15:8];
        a_fill <= (m3.last && !a_spill) ? 4'd0 : 4'(a_n - 5'd8);
        a_pend <= a_spill;
        if (m3.fe && a_n > 5'd8) begin
          a_arr   <= m3.arr;
          a_first <= m3.arr;
        end
      end else begin
        a_data <= a_merged[63:0];
        a_fs   <= a_mfs[7:0];
        a_fe   <= a_mfe[7:0];
        a_fill <= a_n[3:0];
        if (m3.fe) a_arr <= m3.arr;
        if (m3.fe && a_fe == 8'd0) a_first <= m3.arr;
      end
    end
  end

  assign out_push = a_emit || a_pend;
  assign out_din  = a_pend ? {a_data, a_fill, a_fs, a_fe, 1'b1, a_arr, a_first}
                           : {a_merged[63:0], (a_n >= 5'd8) ? 4'd8 : a_n[3:0], a_mfs[7:0], a_mfe[7:0],
                              m3.last && !a_spill, a_out_arr, a_out_first};
  assign out_pop  = qd_valid && qd_ready;

  egress_fifo #(.WIDTH(129), .DEPTH(16)) out_fifo (
    .clk, .rst,
    .push(out_push), .din(out_din),
    .pop(out_pop), .dout(out_dout),
    .empty(out_empty), .full(out_full), .count(out_count)
  );

  assign qd_valid = !out_empty;
  assign {qd_data, qd_cnt, qd_fs, qd_fe, qd_last, qd_tag} = out_dout;
  assign qd_arrival = qd_tag[1][15:0];

  for (genvar p = 0; p < PROFILES; p++) begin : g_status
    assign q_bytes[p]       = qbytes[p];
    assign q_time[p]        = harr[p];
    assign q_frame_start[p] = hstart[p] && queued[p];
  end

  // ---------------------------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------------------------
  // Event counters
  // Each counter collects its events in a short pending count, and one counter a cycle adds its
  // pending count into distributed RAM. A read adds the pending count back, so it is exact. Every
  // counter is visited once in ten cycles and gains at most two events a cycle, so five bits hold it.
  always_comb begin
    count_event    = '0;
    count_event[0] = {1'b0, commit};
    count_event[1] = {1'b0, ev_disabled && !pkt_down};
    count_event[2] = {1'b0, ev_length};
    count_event[3] = {1'b0, ev_open};
    count_event[4] = {1'b0, ev_malformed};
    count_event[5] = {1'b0, ev_first};
    count_event[6] = {1'b0, ev_overflow};
    count_event[7] = {1'b0, ev_packet};
    count_event[8] = 2'(ev_disabled && pkt_down) + 2'(ev_drained);
    count_event[9] = {1'b0, ev_aborted};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending     <= '0;
      flush_index <= '0;
    end else begin
      flush_index <= (flush_index == 4'(COUNTERS - 1)) ? 4'd0 : flush_index + 4'd1;
      for (int i = 0; i < 16; i++)
        pending[i] <= ((flush_index == 4'(i)) ? 5'd0 : pending[i]) + 5'(count_event[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (init_table) count_mem[init_index] <= '0;
    else            count_mem[flush_index] <= count_mem[flush_index] + 32'(pending[flush_index]);
  end

  assign count_bus = count_mem[offset[3:0]] + 32'(pending[offset[3:0]]);

  // Quotas sit in distributed RAM, which has no reset, so a quota not yet written reads as its reset
  // value of 64 pages.
  always_ff @(posedge clk) begin
    if (bus_wr && in_window && offset < 10'h010)
      quota_mem[offset[3:0]] <= (bus_wdata[24:16] < MIN_QUOTA) ? MIN_QUOTA : bus_wdata[24:16];
  end

  assign quota_res = quota_set[res_prof_q] ? quota_mem[res_prof_q] : 9'd64;
  assign quota_bus = quota_set[offset[3:0]] ? quota_mem[offset[3:0]] : 9'd64;

  assign in_window = bus_addr[15:10] == REG_BASE[15:10];
  assign offset    = bus_addr[9:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prof_enable   <= '0;
      quota_set     <= '0;
      watermark     <= 9'd128;
      bus_ack       <= 1'b0;
      bus_rdata     <= '0;
      ev_drained    <= 1'b0;
      prof_on       <= '0;
    end else begin
      prof_on    <= prof_enable & profile_active;
      ev_drained <= r_finish && r_drain;

      bus_ack   <= (bus_wr || bus_rd) && in_window;
      bus_rdata <= '0;
      if (bus_wr && in_window) begin
        if (offset < 10'h010) begin
          prof_enable[offset[3:0]] <= bus_wdata[0];
          quota_set[offset[3:0]]   <= 1'b1;
        end
        if (offset == 10'h010) watermark <= bus_wdata[8:0];
      end
      if (bus_rd && in_window) begin
        if (offset < 10'h010)
          bus_rdata <= {7'd0, quota_bus, 15'd0, prof_enable[offset[3:0]]};
        else if (offset == 10'h010) bus_rdata <= {23'd0, watermark};
        else if (offset == 10'h011) bus_rdata <= {6'd0, pool_res, 7'd0, free_count + {8'd0, spare_valid}};
        // the tables behind these read as their reset values while they are being cleared
        else if (offset[9:4] == 6'h02 && !init_table) bus_rdata <= {15'd0, bytes_bus};
        else if (offset[9:4] == 6'h03) bus_rdata <= {23'd0, init_table ? 9'd1 : held_bus};
        else if (offset[9:4] == 6'h04 && offset[3:0] < 4'(COUNTERS) && !init_table) bus_rdata <= count_bus;
      end
    end
  end

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
