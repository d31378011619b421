// Reorder engine: per-pseudowire windows of descriptors, released in sequence order.
// Every arrival, configuration write and head operation passes one four-stage
// read-modify-write pipeline (R, A, M, W). An operation is never picked while
// another one of its pseudowire is in R, A or M, so W always writes on top of
// exactly the state that the operation read, with no bypass.
module reorder_engine
  import reorder_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       now_us,

  input  logic              arr_valid,
  output logic              arr_ready,
  input  logic [5:0]        arr_pw,
  input  logic [15:0]       arr_seq,
  input  logic [DESC_W-1:0] arr_desc,

  output logic              rel_valid,
  output logic              rel_ch,
  input  logic [1:0]        rel_ready,
  output logic [5:0]        rel_pw,
  output logic [15:0]       rel_seq,
  output logic [DESC_W-1:0] rel_desc,
  output logic              rel_gap,
  output logic [15:0]       rel_start,

  input  logic              cfg_we,
  input  logic [5:0]        cfg_pw,
  input  logic [39:0]       cfg_wdata,
  output logic [41:0]       cfg_rdata,
  input  logic [13:0]       jump_limit,

  input  logic [8:0]        cnt_addr,
  output logic [31:0]       cnt_rdata,

  output logic              init_busy
);

  // ---------------------------------------------------------------------------
  // tables

  (* ram_style = "distributed" *)
  cfg_entry_t cfg_mem [NPW];
  (* ram_style = "distributed" *)
  state_t     state_mem [NPW];
  // A block RAM entry is never read and written in the same cycle (the
  // pipeline model asserts it), so no collision logic is built around them.
  (* no_rw_check *)
  logic [62:0] slot_mem [NSLOT];
  (* no_rw_check *)
  logic [DESC_W-1:0] park_mem [NPW];
  // The parked sequence number is compared in M, so it is kept in LUT RAM and
  // registered, away from the block RAM's 5 ns clock-to-out.
  (* ram_style = "distributed" *)
  logic [15:0] park_seq_mem [NPW];
  (* ram_style = "distributed" *)
  logic [15:0] floor_mem [NPW];
  (* ram_style = "distributed" *)
  logic [16:0] deadline_mem [NPW];
  (* no_rw_check *)
  logic [31:0] count_a [128];
  logic [31:0] count_a_copy [128];
  (* no_rw_check *)
  logic [31:0] count_b [512];
  logic [31:0] count_b_copy [512];

  logic [NPW-1:0] work, pend, due, arr_last, channel_of, synced_of, flushing_of;

  // ---------------------------------------------------------------------------
  // reset sweep

  logic [13:0] init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy  <= 1'b1;
      init_count <= '0;
    end else if (init_busy) begin
      init_count <= init_count + 14'd1;
      if (init_count == 14'(NSLOT - 1))
        init_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // inputs

  logic [15:0] now_q;
  logic [1:0]  room_q;
  logic [13:0] jump_q;

  always_ff @(posedge clk) begin
    now_q  <= now_us;
    room_q <= rel_ready;
    jump_q <= jump_limit;
  end

  // ---------------------------------------------------------------------------
  // stage registers

  typedef struct packed {
    logic              v;
    kind_t             kind;
    logic [5:0]        pw;
    logic [15:0]       seq;
    logic [DESC_W-1:0] desc;
    logic [39:0]       wdata;
  } op_t;

  op_t         op_r, op_a, op_m;
  // W has the kind decoded into branch_w
  /* verilator lint_off UNUSEDSIGNAL */
  op_t         op_w;
  /* verilator lint_on UNUSEDSIGNAL */

  // A stage
  state_t      st_a;
  cfg_entry_t  cf_a;
  logic [15:0] seq_sel_a, off_less_len_a, off_less_end_a, ptime_hold_a, ptime_age_a, ahead_limit_a;
  logic        by_seq_a;

  // M stage
  state_t      st_m;
  cfg_entry_t  cf_m;
  park_t       park_m;
  logic [12:0] slot_m;
  logic [15:0] d_m, nd_m, dprobe_m, dc_m, off_less_len_m, ahead_limit_m;
  logic        texp_m, aged_m, at_head_m, count_zero_m, count_one_m, force_one_m, force_any_m;
  logic [13:0] force_dec_m;

  // W stage
  state_t      st_w;
  logic [15:0] floor_w;
  cfg_entry_t  cf_w;
  park_t       park_w;
  logic [12:0] slot_w;
  logic [62:0] word_w;
  logic        at_head_w;
  logic [11:0] hold_age_w;
  logic [13:0] slot_end_w;

  // which part of the W decision applies, worked out in M
  typedef struct packed {
    logic cfg;
    logic arrival;
    logic drop;
    logic start;
    logic window;
    logic ahead;
    logic late;
    logic candidate;
    logic resync;
    logic walk;
    logic slide;
    logic probe;
    logic timing;
    logic head;
  } branch_t;

  branch_t     branch_m, branch_w;
  logic        d_le_probe_w, d_lt_probe_w, count_zero_w, count_one_w, force_one_w, park_eq_w;
  logic        release_ok_w;
  logic        timing_exp_w, arr_earlier_w, next_is_probe_w, room_w;
  logic [13:0] force_new_w, force_dec_w, count_inc_w, count_dec_w;
  logic [15:0] head_next_w, offset_next_w, probe_next_w, offset_start_w, offset_park_w;
  logic [12:0] slot_next_w;

  // ---------------------------------------------------------------------------
  // pick

  // The head pick takes three cycles: candidates leave out the pseudowires in
  // R and A, a round-robin search follows, and the pick waits one more cycle
  // in the checked stage, where whether its pseudowire will be in R, A or M at
  // the issue is registered. The issue then reads no compare.
  logic [NPW-1:0] head_req, busy_ra, avail_q, cand, upper, rr_mask, pick_hot, checked_hot;
  logic [5:0]     pick, pick_q, checked_pw;
  logic           have_upper, have_cand, pick_v_q, checked_v, checked_free;
  logic           turn_arr;
  logic           cfg_v;
  logic [5:0]     cfg_pw_q;
  logic [39:0]    cfg_data_q;

  always_comb begin
    busy_ra = '0;
    if (op_r.v) busy_ra[op_r.pw] = 1'b1;
    if (op_a.v) busy_ra[op_a.pw] = 1'b1;
  end

  // lowest set bit in three levels of four, so the search is a tree and not a chain
  function automatic logic [6:0] lowest64(input logic [63:0] x);
    logic [15:0] any1;
    logic [1:0]  idx1 [16];
    logic [3:0]  any2;
    logic [3:0]  idx2 [4];
    logic [1:0]  j;
    for (int g = 0; g < 16; g++) begin
      any1[g] = |x[4*g +: 4];
      idx1[g] = x[4*g] ? 2'd0 : x[4*g+1] ? 2'd1 : x[4*g+2] ? 2'd2 : 2'd3;
    end
    for (int h = 0; h < 4; h++) begin
      any2[h] = |any1[4*h +: 4];
      j = any1[4*h] ? 2'd0 : any1[4*h+1] ? 2'd1 : any1[4*h+2] ? 2'd2 : 2'd3;
      idx2[h] = {j, idx1[4*h + int'(j)]};
    end
    j = any2[0] ? 2'd0 : any2[1] ? 2'd1 : any2[2] ? 2'd2 : 2'd3;
    return {|any2, j, idx2[j]};
  endfunction

  // the same search as a one-hot, built in parallel so no decoder follows it
  function automatic logic [63:0] lowest64_hot(input logic [63:0] x);
    logic [15:0] any1;
    logic [3:0]  any2;
    logic [63:0] r;
    for (int g = 0; g < 16; g++)
      any1[g] = |x[4*g +: 4];
    for (int h = 0; h < 4; h++)
      any2[h] = |any1[4*h +: 4];
    for (int i = 0; i < 64; i++) begin
      r[i] = x[i];
      for (int j = (i / 4) * 4; j < i; j++)
        if (x[j]) r[i] = 1'b0;
      for (int g = (i / 16) * 4; g < i / 4; g++)
        if (any1[g]) r[i] = 1'b0;
      for (int h = 0; h < i / 16; h++)
        if (any2[h]) r[i] = 1'b0;
    end
    return r;
  endfunction

  logic [6:0]  found_upper, found_any;
  logic [63:0] pick_next_hot;

  always_comb begin
    cand          = avail_q & ~pick_hot & ~checked_hot;
    upper         = cand & rr_mask;
    found_upper   = lowest64(upper);
    found_any     = lowest64(cand);
    have_upper    = found_upper[6];
    have_cand     = found_any[6];
    pick          = have_upper ? found_upper[5:0] : found_any[5:0];
    pick_next_hot = have_upper ? lowest64_hot(upper) : lowest64_hot(cand);
  end

  function automatic logic busy_now(input logic [5:0] pw);
    return (op_r.v && op_r.pw == pw) || (op_a.v && op_a.pw == pw)
           || (op_m.v && op_m.pw == pw);
  endfunction

  // An operation in M that is bound to leave work behind (a release, a walk,
  // a probe, an arrival at the head) books the next head operation of its
  // pseudowire for the cycle it spends in W. This keeps one pseudowire at one
  // operation every four cycles, which the two-cycle pick alone cannot.
  // A booked pseudowire is never busy at its issue, because nothing was issued
  // for it while it was in M and R and A held other pseudowires then, so the
  // booking is taken without a compare (the pipeline model asserts this).
  logic       chain_q;
  logic [5:0] chain_pw;

  logic issue_cfg, issue_arr, issue_head, have_pick, keep_pick, head_ok;
  logic arr_free, arr_go;
  logic [5:0] head_pw;

  // Whether the waiting arrival, the waiting configuration write and the
  // checked pick are blocked by R, A and M, and whether the arrival must yield,
  // are worked out a cycle ahead, so the issue reads only registers. An arrival
  // therefore waits at least one cycle on the port, which the write DMA's
  // two-cycle handover already spends.
  logic arr_seen_q, arr_stop_q, cfg_stop_q;

  always_comb begin
    have_pick  = checked_v && checked_free;
    head_ok    = chain_q || have_pick;
    head_pw    = chain_q ? chain_pw : checked_pw;
    issue_cfg  = !init_busy && cfg_v && !cfg_stop_q;
    arr_free   = !init_busy && arr_valid && arr_seen_q && !arr_stop_q;
    arr_go     = arr_free && turn_arr;
    issue_arr  = !issue_cfg && arr_free && (turn_arr || !head_ok);
    issue_head = !init_busy && !issue_cfg && !issue_arr && head_ok;
    // the pick stays unless it is issued, written out so that it does not wait for issue_arr
    keep_pick  = have_pick && (chain_q || issue_cfg || arr_go);
  end

  // busy in the next cycle: R gets this cycle's issue, A and M what R and A hold now
  function automatic logic busy_next(input logic [5:0] pw);
    return (issue_cfg && cfg_pw_q == pw) || (issue_arr && arr_pw == pw)
           || (issue_head && head_pw == pw)
           || (op_r.v && op_r.pw == pw) || (op_a.v && op_a.pw == pw);
  endfunction

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      avail_q      <= '0;
      pick_v_q     <= 1'b0;
      pick_hot     <= '0;
      checked_v    <= 1'b0;
      checked_hot  <= '0;
      checked_free <= 1'b0;
      rr_mask      <= '1;
    end else begin
      avail_q <= head_req & ~busy_ra;
      if (!keep_pick) begin
        checked_v    <= pick_v_q;
        checked_pw   <= pick_q;
        checked_hot  <= pick_hot;
        checked_free <= !busy_next(pick_q);
      end else begin
        checked_free <= !busy_next(checked_pw);
      end
      // the one-hot copy of the pick keeps the decoder out of the next search
      if (!keep_pick || !pick_v_q) begin
        pick_v_q <= have_cand;
        pick_q   <= pick;
        pick_hot <= pick_next_hot;
      end
      // the mask follows the pick one cycle late, which only bends the rotation
      if (pick_v_q)
        rr_mask <= {NPW{1'b1}} << (pick_q + 6'd1);
    end
  end

  assign arr_ready = issue_arr;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_v    <= 1'b0;
      turn_arr <= 1'b1;
      op_r.v   <= 1'b0;
    end else begin
      if (cfg_we) begin
        cfg_v      <= 1'b1;
        cfg_pw_q   <= cfg_pw;
        cfg_data_q <= cfg_wdata;
      end else if (issue_cfg) begin
        cfg_v <= 1'b0;
      end
      if (issue_arr || issue_head)
        turn_arr <= !issue_arr;
      op_r.v <= issue_cfg || issue_arr || issue_head;
    end
    if (issue_cfg)
      op_r.kind <= OP_CFG;
    else if (issue_arr)
      op_r.kind <= OP_ARR;
    else
      op_r.kind <= OP_HEAD;
    op_r.pw    <= issue_cfg ? cfg_pw_q : issue_arr ? arr_pw : head_pw;
    op_r.seq   <= arr_seq;
    op_r.desc  <= arr_desc;
    op_r.wdata <= cfg_data_q;
  end

  // ---------------------------------------------------------------------------
  // R: state and configuration

  state_t     st_r;
  cfg_entry_t cf_r;

  assign st_r = state_mem[op_r.pw];
  assign cf_r = cfg_mem[op_r.pw];

  always_ff @(posedge clk) begin
    op_a           <= op_r;
    if (rst) op_a.v <= 1'b0;
    st_a           <= st_r;
    cf_a           <= cf_r;
    seq_sel_a      <= (op_r.kind == OP_ARR) ? op_r.seq : st_r.probe;
    // an arrival or a probe addresses the slot of seq_sel_a, anything else the head slot
    by_seq_a       <= op_r.kind == OP_ARR
                      || (st_r.synced && !st_r.flushing && st_r.force_left == '0
                          && st_r.mode == MODE_PROBE);
    off_less_len_a <= st_r.offset - {2'b0, cf_r.f.length};
    off_less_end_a <= st_r.offset - {2'b0, cf_r.slot_end};
    ptime_hold_a   <= st_r.ptime + {5'b0, cf_r.f.hold};
    ptime_age_a    <= st_r.ptime + {4'b0, cf_r.hold_age};
    ahead_limit_a  <= {2'b0, cf_r.f.length} + {2'b0, jump_q};
  end

  // ---------------------------------------------------------------------------
  // A: slot and park addresses, distances

  logic [12:0] raw_a, alt_a;
  // only the sign of the compare is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] cmp_a;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] slot_a;

  always_comb begin
    raw_a = seq_sel_a[12:0] + st_a.offset[12:0];
    alt_a = seq_sel_a[12:0] + off_less_len_a[12:0];
    cmp_a = seq_sel_a + off_less_end_a;
    if (by_seq_a)
      slot_a = cmp_a[15] ? raw_a : alt_a;
    else
      slot_a = st_a.head_slot;
  end

  logic [62:0] word_m;

  always_ff @(posedge clk) begin
    op_m           <= op_a;
    if (rst) op_m.v <= 1'b0;
    st_m           <= st_a;
    cf_m           <= cf_a;
    slot_m         <= slot_a;
    off_less_len_m <= off_less_len_a;
    d_m            <= seq_sel_a - st_a.head;
    nd_m           <= st_a.head - seq_sel_a;
    at_head_m      <= seq_sel_a == st_a.head;
    ahead_limit_m  <= ahead_limit_a;
    // the timers are compared a cycle early, which can only see an expiry a cycle late
    texp_m         <= (now_q - ptime_hold_a) < 16'h8000;
    aged_m         <= (now_q - ptime_age_a) < 16'h8000;
    count_zero_m   <= st_a.count == '0;
    count_one_m    <= st_a.count == 14'd1;
    force_one_m    <= st_a.force_left == 14'd1;
    force_any_m    <= st_a.force_left != '0;
    force_dec_m    <= st_a.force_left - 14'd1;
    dprobe_m       <= st_a.probe - st_a.head;
    dc_m           <= seq_sel_a - st_a.cand_seq;
    word_m         <= slot_mem[slot_a];
    park_m.desc    <= park_mem[op_a.pw];
    park_m.seq     <= park_seq_mem[op_a.pw];
  end

  // ---------------------------------------------------------------------------
  // M: compares for W

  logic [15:0] arr_time_m, length_m;
  logic [13:0] slot_inc_m;

  always_comb begin
    arr_time_m    = op_m.desc[ARR_LSB +: 16];
    length_m      = {2'b0, cf_m.f.length};
    slot_inc_m    = {1'b0, st_m.head_slot} + 14'd1;
  end

  logic in_window_m, ahead_m, late_m, cand_near_m;

  always_comb begin
    in_window_m = d_m < length_m;
    ahead_m     = d_m < ahead_limit_m;
    late_m      = nd_m != '0 && nd_m <= {2'b0, jump_q};
    cand_near_m = dc_m != '0 && dc_m < length_m;

    branch_m = '0;
    if (op_m.v) begin
      case (op_m.kind)
        OP_CFG: branch_m.cfg = 1'b1;

        OP_ARR: begin
          branch_m.arrival = 1'b1;
          if (!cf_m.f.enable || st_m.flushing)
            branch_m.drop = 1'b1;
          else if (!st_m.synced)
            branch_m.start = 1'b1;
          else if (in_window_m)
            branch_m.window = 1'b1;
          else if (ahead_m)
            branch_m.ahead = 1'b1;
          else if (late_m)
            branch_m.late = 1'b1;
          else if (!st_m.cand || !cand_near_m)
            branch_m.candidate = 1'b1;
          else
            branch_m.resync = 1'b1;
        end

        // an unsynchronized head has nothing to do
        default: begin
          if (st_m.flushing) begin
            branch_m.walk = 1'b1;
          end else if (!st_m.synced) begin
          end else if (force_any_m) begin
            branch_m.slide = 1'b1;
          end else if (st_m.mode == MODE_PROBE) begin
            branch_m.probe = 1'b1;
          end else if (st_m.mode == MODE_TIMING) begin
            branch_m.timing = 1'b1;
          end else begin
            branch_m.head = 1'b1;
          end
        end
      endcase
    end
  end

  logic chain_m;

  always_comb begin
    chain_m = 1'b0;
    if (op_m.v && op_m.kind == OP_HEAD && st_m.synced)
      // the slot word is left out, so the block RAM can keep its output register
      chain_m = st_m.flushing || force_any_m || st_m.mode == MODE_PROBE
                || (st_m.mode == MODE_TIMING && texp_m)
                || (st_m.mode != MODE_TIMING && !count_zero_m
                    && room_q[cf_m.f.channel]);
    if (op_m.v && op_m.kind == OP_ARR && cf_m.f.enable && !st_m.flushing)
      chain_m = !st_m.synced || at_head_m;
  end

  always_ff @(posedge clk) begin
    chain_q  <= chain_m && !rst && !init_busy;
    chain_pw <= op_m.pw;
  end

  always_ff @(posedge clk) begin
    op_w            <= op_m;
    if (rst) op_w.v <= 1'b0;
    st_w            <= st_m;
    cf_w            <= cf_m;
    park_w          <= park_m;
    floor_w         <= floor_mem[op_m.pw];
    slot_w          <= slot_m;
    word_w          <= word_m;
    branch_w        <= branch_m;
    if (rst) branch_w <= '0;
    at_head_w       <= at_head_m;
    hold_age_w      <= {1'b0, op_m.wdata[39:29]} + 12'd2000;
    slot_end_w      <= {1'b0, op_m.wdata[14:2]} + op_m.wdata[28:15];
    d_le_probe_w    <= d_m <= dprobe_m;
    d_lt_probe_w    <= d_m < dprobe_m;
    count_zero_w    <= count_zero_m;
    count_one_w     <= count_one_m;
    force_one_w     <= force_one_m;
    force_dec_w     <= force_dec_m;
    // a full head may leave: released if its channel has room, else aged out once expired
    release_ok_w    <= room_q[cf_m.f.channel]
                       || (st_m.mode == MODE_BLOCKED && aged_m);
    park_eq_w       <= park_m.seq == op_m.seq;
    timing_exp_w    <= texp_m;
    // rel_ready is two cycles old in W, which the release slack allows for
    room_w          <= room_q[cf_m.f.channel];
    arr_earlier_w   <= (arr_time_m - st_m.ptime) >= 16'h8000;
    next_is_probe_w <= st_m.head + 16'd1 == st_m.probe;
    force_new_w     <= 14'(d_m - length_m + 16'd1);
    count_inc_w     <= st_m.count + 14'd1;
    count_dec_w     <= st_m.count - 14'd1;
    head_next_w     <= st_m.head + 16'd1;
    probe_next_w    <= st_m.probe + 16'd1;
    if (slot_inc_m == cf_m.slot_end) begin
      slot_next_w   <= cf_m.f.base;
      offset_next_w <= off_less_len_m;
    end else begin
      slot_next_w   <= slot_inc_m[12:0];
      offset_next_w <= st_m.offset;
    end
    offset_start_w  <= {3'b0, st_m.head_slot} - op_m.seq;
    offset_park_w   <= {3'b0, st_m.head_slot} - park_m.seq;
  end

  // ---------------------------------------------------------------------------
  // W: decide and write back

  state_t      ns;
  cfg_entry_t  ncf;
  logic        cfg_write;
  logic        slot_we;
  logic [12:0] slot_wa;
  logic [62:0] slot_wd;
  logic        park_we;
  logic        release_now;
  logic        lost_now;
  logic        again;
  logic        ev_a, ev_b;
  logic        ev_a_idx;
  logic [2:0]  ev_b_idx;
  logic [1:0]  ev_b_amount;
  logic        word_valid;
  logic [DESC_W-1:0] word_desc;
  logic [15:0] word_time;
  logic        room;

  assign word_valid = word_w[62];
  assign word_desc  = word_w[DESC_W-1:0];
  assign word_time  = word_w[ARR_LSB +: 16];
  assign room       = room_w;

  // The release is stamped with the later of its arrival and the floor. A floor after now is
  // left over from before a wrap of the time base. The slot word comes straight from the block
  // RAM in M, so the compares are made here from its register. The stamp feeds only
  // registers, because the floor is written back a cycle after W (see the floor table below).
  // The floor wins when it is apart from the arrival and floor - arrival <= now - arrival, which
  // on the 16-bit circle means the arrival lies after now and before the floor. That is three
  // compares side by side instead of two subtractions followed by a compare.
  logic [15:0] start_w;
  logic        after_now_w, before_floor_w, now_before_floor_w, floor_wins_w;
  assign after_now_w        = word_time > now_q;
  assign before_floor_w     = word_time < floor_w;
  assign now_before_floor_w = now_q < floor_w;
  assign floor_wins_w       = now_before_floor_w ? (after_now_w && before_floor_w)
                                                 : (after_now_w || before_floor_w);
  assign start_w            = floor_wins_w ? floor_w : word_time;

  // head moves on by one slot
  function automatic state_t advance(input state_t s, input logic [15:0] head_next,
                                     input logic [12:0] slot_next, input logic [15:0] offset_next,
                                     input logic next_is_probe);
    state_t r;
    r = s;
    r.head      = head_next;
    r.head_slot = slot_next;
    r.offset    = offset_next;
    if (!((s.mode == MODE_TIMING || s.mode == MODE_PROBE) && !next_is_probe))
      r.mode = MODE_NONE;
    return r;
  endfunction

  always_comb begin
    ns          = st_w;
    ncf         = cf_w;
    cfg_write   = 1'b0;
    slot_we     = 1'b0;
    slot_wa     = st_w.head_slot;
    slot_wd     = '0;
    park_we     = 1'b0;
    release_now = 1'b0;
    lost_now    = 1'b0;
    again       = 1'b0;
    ev_a        = 1'b0;
    ev_a_idx    = CNT_RECEIVED[0];
    ev_b        = 1'b0;
    ev_b_idx    = CNT_DISCARDED;
    ev_b_amount = 2'd1;

    if (branch_w.arrival) begin
      ev_a     = 1'b1;
      ev_a_idx = CNT_RECEIVED[0];
    end

    // The branch flags are one-hot by construction, so the case is built
    // without a priority chain. Simulation checks the flags below.
    (* parallel_case *)
    case (1'b1)

      // configuration write
      branch_w.cfg: begin
        cfg_write          = 1'b1;
        ncf.f.enable       = op_w.wdata[0];
        ncf.f.channel      = op_w.wdata[1];
        ncf.f.hold         = op_w.wdata[39:29];
        ncf.hold_age       = hold_age_w;
        if (!cf_w.f.enable && !st_w.synced && !st_w.flushing) begin
          ncf.f.base       = op_w.wdata[14:2];
          ncf.f.length     = op_w.wdata[28:15];
          ncf.slot_end     = slot_end_w;
          ns.head_slot     = op_w.wdata[14:2];
        end
        if (cf_w.f.enable && !op_w.wdata[0]) begin
          ns.gap        = 1'b1;
          ns.cand       = 1'b0;
          ns.force_left = '0;
          if (st_w.park_v) begin
            ns.park_v = 1'b0;
            ev_b      = 1'b1;
          end
          if (st_w.flushing) begin
            ns.flushing = 1'b1;
          end else if (st_w.synced && !count_zero_w) begin
            ns.flushing = 1'b1;
            ns.mode     = MODE_NONE;
          end else begin
            ns.synced = 1'b0;
            ns.mode   = MODE_NONE;
          end
        end
      end

      // arrival to a disabled or walking pseudowire
      branch_w.drop: begin
        ev_b = 1'b1;
      end

      // first arrival
      branch_w.start: begin
        ns.synced     = 1'b1;
        ns.head       = op_w.seq;
        ns.offset     = offset_start_w;
        ns.count      = 14'd1;
        ns.gap        = 1'b1;
        ns.cand       = 1'b0;
        ns.mode       = MODE_NONE;
        ns.force_left = '0;
        slot_we       = 1'b1;
        slot_wd       = {1'b1, op_w.desc};
      end

      // arrival inside the window
      branch_w.window: begin
        ns.cand = 1'b0;
        if (word_valid) begin
          ev_b     = 1'b1;
          ev_b_idx = CNT_DUPLICATE;
        end else begin
          slot_we  = 1'b1;
          slot_wa  = slot_w;
          slot_wd  = {1'b1, op_w.desc};
          ns.count = count_inc_w;
          if (at_head_w) begin
            ns.mode = MODE_NONE;
          end else if (count_zero_w
                       || (st_w.mode == MODE_PROBE && d_le_probe_w)) begin
            ns.mode  = MODE_TIMING;
            ns.probe = op_w.seq;
            ns.ptime = op_w.desc[ARR_LSB +: 16];
          end else if (st_w.mode == MODE_TIMING && d_lt_probe_w) begin
            ns.probe = op_w.seq;
            if (arr_earlier_w)
              ns.ptime = op_w.desc[ARR_LSB +: 16];
          end
        end
      end

      // arrival ahead of the window
      branch_w.ahead: begin
        ns.cand = 1'b0;
        if (st_w.park_v) begin
          ev_b     = 1'b1;
          ev_b_idx = park_eq_w ? CNT_DUPLICATE : CNT_DISCARDED;
        end else begin
          park_we       = 1'b1;
          ns.park_v     = 1'b1;
          ns.force_left = force_new_w;
        end
      end

      branch_w.late: begin
        ns.cand  = 1'b0;
        ev_b     = 1'b1;
        ev_b_idx = CNT_LATE;
      end

      // beyond the jump limit, first of a pair
      branch_w.candidate: begin
        ns.cand     = 1'b1;
        ns.cand_seq = op_w.seq;
        ev_b        = 1'b1;
      end

      branch_w.resync: begin
        ev_b          = 1'b1;
        ev_b_idx      = CNT_RESYNC;
        ns.cand       = 1'b0;
        ns.gap        = 1'b1;
        ns.force_left = '0;
        if (count_zero_w && !st_w.park_v) begin
          ns.head   = op_w.seq;
          ns.offset = offset_start_w;
          ns.count  = 14'd1;
          ns.mode   = MODE_NONE;
          slot_we   = 1'b1;
          slot_wd   = {1'b1, op_w.desc};
        end else begin
          ns.owe      = st_w.park_v;
          ns.flushing = 1'b1;
          ns.park_v   = 1'b1;
          ns.mode     = MODE_NONE;
          park_we     = 1'b1;
        end
      end

      // head operation during a walk
      branch_w.walk: begin
        ns.count = st_w.count;
        if (word_valid) begin
          ns.count = count_dec_w;
          slot_we  = 1'b1;
        end
        if (word_valid || st_w.owe) begin
          ev_b        = 1'b1;
          ev_b_amount = (word_valid && st_w.owe) ? 2'd2 : 2'd1;
        end
        ns.owe = 1'b0;
        if (word_valid ? count_one_w : count_zero_w) begin
          ns.flushing = 1'b0;
          ns.mode     = MODE_NONE;
          if (st_w.park_v) begin
            ns.park_v = 1'b0;
            ns.head   = park_w.seq;
            ns.offset = offset_park_w;
            ns.count  = 14'd1;
            ns.cand   = 1'b0;
            slot_we   = 1'b1;
            slot_wd   = {1'b1, park_w.desc};
          end else begin
            ns.synced = 1'b0;
          end
        end else begin
          ns.head      = head_next_w;
          ns.head_slot = slot_next_w;
          ns.offset    = offset_next_w;
        end
      end

      // head operation pushing slots out for a slide
      branch_w.slide: begin
        if (word_valid && !release_ok_w) begin
          ns.mode  = MODE_BLOCKED;
          ns.ptime = word_time;
        end else begin
          if (word_valid) begin
            ns.count = count_dec_w;
            if (room) begin
              release_now = 1'b1;
              ns.gap      = 1'b0;
              ev_a        = 1'b1;
              ev_a_idx    = CNT_RELEASED[0];
            end else begin
              ns.gap   = 1'b1;
              ev_b     = 1'b1;
              ev_b_idx = CNT_AGED;
            end
          end else begin
            ns.gap   = 1'b1;
            lost_now = 1'b1;
            ev_b     = 1'b1;
            ev_b_idx = CNT_LOST;
          end
          if (st_w.mode == MODE_BLOCKED)
            ns.mode = MODE_NONE;
          ns = advance(ns, head_next_w, slot_next_w, offset_next_w, next_is_probe_w);
          ns.force_left = force_dec_w;
          slot_we = 1'b1;
          if (force_one_w) begin
            slot_wd   = {1'b1, park_w.desc};
            ns.count  = word_valid ? st_w.count : count_inc_w;
            ns.park_v = 1'b0;
          end
        end
      end

      branch_w.probe: begin
        if (word_valid) begin
          ns.mode  = MODE_TIMING;
          ns.ptime = word_time;
        end else begin
          ns.probe = probe_next_w;
        end
      end

      // the timer stays expired for the rest of an empty run, so go on at once
      branch_w.timing: begin
        if (timing_exp_w) begin
          ns.gap   = 1'b1;
          lost_now = 1'b1;
          ev_b     = 1'b1;
          ev_b_idx = CNT_LOST;
          again    = 1'b1;
          ns = advance(ns, head_next_w, slot_next_w, offset_next_w, next_is_probe_w);
        end
      end

      // head operation in mode none or blocked
      branch_w.head: begin
        if (word_valid) begin
          if (release_ok_w) begin
            ns.count = count_dec_w;
            ns.mode  = MODE_NONE;
            slot_we  = 1'b1;
            if (room) begin
              release_now = 1'b1;
              ns.gap      = 1'b0;
              ev_a        = 1'b1;
              ev_a_idx    = CNT_RELEASED[0];
            end else begin
              ns.gap   = 1'b1;
              ev_b     = 1'b1;
              ev_b_idx = CNT_AGED;
            end
            ns = advance(ns, head_next_w, slot_next_w, offset_next_w, next_is_probe_w);
          end else begin
            ns.mode  = MODE_BLOCKED;
            ns.ptime = word_time;
          end
        end else if (!count_zero_w) begin
          ns.mode  = MODE_PROBE;
          ns.probe = head_next_w;
        end
      end

      default: begin
      end
    endcase
  end

  // table writes, the reset sweep takes every write port
  logic [5:0] wpw;
  assign wpw = init_busy ? init_count[5:0] : op_w.pw;

  logic state_we, cfg_we_w;

  always_comb begin
    state_we = init_busy || op_w.v;
    cfg_we_w = init_busy || (op_w.v && cfg_write);
  end

  always_ff @(posedge clk) begin
    if (state_we)
      state_mem[wpw] <= init_busy ? '0 : ns;
    if (cfg_we_w)
      cfg_mem[wpw] <= init_busy ? '0 : ncf;
  end

  // The slot and park writes land one cycle after W, so the decision drives
  // only registers and the block RAMs can sit anywhere. The next operation of
  // the pseudowire reads them in A, a cycle after they land.
  logic        slot_wb_v, park_wb_v;
  logic [12:0] slot_wb_addr;
  logic [62:0] slot_wb_data;
  logic [5:0]  park_wb_pw;
  park_t       park_wb_data;

  always_ff @(posedge clk) begin
    slot_wb_v    <= op_w.v && slot_we && !rst && !init_busy;
    slot_wb_addr <= slot_wa;
    slot_wb_data <= slot_wd;
    park_wb_v    <= op_w.v && park_we && !rst && !init_busy;
    park_wb_pw   <= op_w.pw;
    park_wb_data <= {op_w.seq, op_w.desc};
  end

  logic        slot_we_b;
  logic [12:0] slot_wa_b;
  logic [62:0] slot_wd_b;

  always_comb begin
    slot_we_b = init_busy || slot_wb_v;
    slot_wa_b = init_busy ? init_count[12:0] : slot_wb_addr;
    slot_wd_b = init_busy ? '0 : slot_wb_data;
  end

  always_ff @(posedge clk)
    if (slot_we_b)
      slot_mem[slot_wa_b] <= slot_wd_b;

  always_ff @(posedge clk)
    if (park_wb_v && !init_busy)
      park_mem[park_wb_pw] <= park_wb_data.desc;

  always_ff @(posedge clk)
    if (park_wb_v && !init_busy)
      park_seq_mem[park_wb_pw] <= park_wb_data.seq;

  // floor table

  // The floor is written one cycle after W from registers, so the stamp compare
  // drives no table. The write lands at the end of W+1, and the next operation of
  // the pseudowire is in M no earlier than W+3, where it reads the floor. The
  // reset sweep clears the table with the state.
  logic        floor_wb_v;
  logic [5:0]  floor_wb_pw;
  logic [15:0] floor_wb_data;

  always_ff @(posedge clk) begin
    floor_wb_v    <= op_w.v && (release_now || lost_now) && !rst && !init_busy;
    floor_wb_pw   <= op_w.pw;
    floor_wb_data <= lost_now ? now_q : start_w;
  end

  always_ff @(posedge clk)
    if (init_busy || floor_wb_v)
      floor_mem[init_busy ? init_count[5:0] : floor_wb_pw] <= init_busy ? '0 : floor_wb_data;

  // The flags follow from the new state one cycle after W, which keeps the
  // 64-way writes and the compares on the new state off the decision path.
  logic        flag_v, flag_again, flag_cfg, flag_channel, flag_synced, flag_flushing;
  logic [5:0]  flag_pw;
  mode_t       flag_mode;
  logic [13:0] flag_force, flag_count;
  logic [15:0] flag_time;
  logic        work_next, pend_next, armed_next;

  always_ff @(posedge clk) begin
    flag_v        <= op_w.v && !rst && !init_busy;
    flag_pw       <= op_w.pw;
    flag_again    <= again;
    flag_synced   <= ns.synced;
    flag_flushing <= ns.flushing;
    flag_mode     <= ns.mode;
    flag_force    <= ns.force_left;
    flag_count    <= ns.count;
    flag_time     <= ns.ptime;
    flag_cfg      <= cfg_write;
    flag_channel  <= ncf.f.channel;
  end

  always_comb begin
    work_next  = flag_synced && (flag_again || flag_flushing || flag_force != '0
                                 || flag_mode == MODE_PROBE
                                 || (flag_mode == MODE_NONE && flag_count != '0));
    pend_next  = flag_synced && !flag_flushing && flag_mode == MODE_BLOCKED;
    armed_next = flag_synced && !flag_flushing
                 && (flag_mode == MODE_TIMING || flag_mode == MODE_BLOCKED);
  end

  // Arrivals and head operations mark their pseudowire as they pass R, which
  // is early enough because the pseudowire is busy until its W.
  logic [NPW-1:0] work_d, pend_d, due_d, arr_last_d, channel_d;
  logic           scan_hit;
  logic [5:0]     scan_hit_pw;

  always_comb begin
    work_d     = work;
    pend_d     = pend;
    due_d      = due;
    arr_last_d = arr_last;
    channel_d  = channel_of;
    if (op_r.v && op_r.kind == OP_HEAD) begin
      arr_last_d[op_r.pw] = 1'b0;
      due_d[op_r.pw]      = 1'b0;
    end
    if (op_r.v && op_r.kind == OP_ARR)
      arr_last_d[op_r.pw] = 1'b1;
    // a deadline seen by the scan wins over the clear
    if (scan_hit)
      due_d[scan_hit_pw] = 1'b1;
    if (flag_v) begin
      work_d[flag_pw] = work_next;
      pend_d[flag_pw] = pend_next;
      if (flag_cfg)
        channel_d[flag_pw] = flag_channel;
    end
    if (rst || init_busy) begin
      work_d     = '0;
      pend_d     = '0;
      due_d      = '0;
      arr_last_d = '0;
      channel_d  = '0;
    end
  end

  always_ff @(posedge clk) begin
    work       <= work_d;
    pend       <= pend_d;
    due        <= due_d;
    arr_last   <= arr_last_d;
    channel_of <= channel_d;
  end

  // head requests one cycle ahead, from the next flag values and rel_ready as room_q will hold it
  always_ff @(posedge clk)
    for (int p = 0; p < NPW; p++)
      head_req[p] <= work_d[p] | due_d[p] | (pend_d[p] & rel_ready[channel_d[p]]);

  // Issue checks for the next cycle. The flags of the waiting arrival's
  // pseudowire are read before this cycle's updates and patched, which keeps
  // the 64-way selects off the update logic. An update made by an operation in
  // R is left out, because that operation blocks the arrival anyway.
  logic       flag_hit, due_a, work_a, pend_a, channel_a, last_a, yield_next;
  logic [5:0] cfg_pw_next;

  always_comb begin
    flag_hit   = flag_v && flag_pw == arr_pw;
    work_a     = flag_hit ? work_next : work[arr_pw];
    pend_a     = flag_hit ? pend_next : pend[arr_pw];
    channel_a  = (flag_hit && flag_cfg) ? flag_channel : channel_of[arr_pw];
    due_a      = due[arr_pw] || (scan_hit && scan_hit_pw == arr_pw);
    last_a     = arr_last[arr_pw];
    yield_next = last_a && (work_a || due_a || (pend_a && rel_ready[channel_a])
                            || (chain_m && op_m.pw == arr_pw));
    cfg_pw_next = cfg_we ? cfg_pw : cfg_pw_q;
  end

  always_ff @(posedge clk) begin
    arr_seen_q <= arr_valid && !issue_arr && !rst;
    arr_stop_q <= busy_next(arr_pw) || yield_next;
    cfg_stop_q <= busy_next(cfg_pw_next);
  end

`ifndef SYNTHESIS
  // every branch flag but the arrival flag, which comes with one of the arrival branches
  branch_t                    branch_case;
  logic [$bits(branch_t)-1:0] branch_bits;

  always_comb begin
    branch_case         = branch_w;
    branch_case.arrival = 1'b0;
    branch_bits         = branch_case;
  end

  // the precomputed checks must agree with the direct ones
  always @(posedge clk)
    if (!rst && !init_busy) begin
      if (arr_valid && arr_seen_q
          && arr_stop_q != (busy_now(arr_pw)
                            || (arr_last[arr_pw] && (head_req[arr_pw] || (chain_q && chain_pw == arr_pw)))))
        $fatal(1, "reorder_engine: precomputed arrival check differs for pseudowire %0d", arr_pw);
      if (cfg_v && cfg_stop_q != busy_now(cfg_pw_q))
        $fatal(1, "reorder_engine: precomputed configuration check differs for pseudowire %0d", cfg_pw_q);
      if (checked_v && checked_free == busy_now(checked_pw))
        $fatal(1, "reorder_engine: precomputed check of the pick differs for pseudowire %0d", checked_pw);
      if (pick_v_q && checked_v && pick_q == checked_pw)
        $fatal(1, "reorder_engine: pseudowire %0d picked twice", pick_q);
      if (chain_q && busy_now(chain_pw))
        $fatal(1, "reorder_engine: booked pseudowire %0d is busy at its issue", chain_pw);
      if (op_m.v && floor_wb_v && floor_wb_pw == op_m.pw)
        $fatal(1, "reorder_engine: floor of pseudowire %0d read in M before its write lands", op_m.pw);
      if (op_w.v && floor_wins_w != (floor_w != word_time
                                     && floor_w - word_time <= now_q - word_time))
        $fatal(1, "reorder_engine: stamp compare differs from the subtraction");
      if ((branch_bits & (branch_bits - 1'b1)) != '0)
        $fatal(1, "reorder_engine: more than one branch of the W decision");
    end
`endif

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      synced_of   <= '0;
      flushing_of <= '0;
    end else if (flag_v) begin
      synced_of[flag_pw]   <= flag_synced;
      flushing_of[flag_pw] <= flag_flushing;
    end
  end

  // ---------------------------------------------------------------------------
  // release port

  always_ff @(posedge clk) begin
    rel_valid <= !rst && release_now && op_w.v;
    rel_ch    <= cf_w.f.channel;
    rel_pw    <= op_w.pw;
    rel_seq   <= st_w.head;
    rel_desc  <= word_desc;
    rel_gap   <= st_w.gap;
    rel_start <= start_w;
  end

  // ---------------------------------------------------------------------------
  // deadlines and timer scan

  logic [11:0] flag_hold, flag_hold_age;
  logic [5:0]  scan;
  logic [16:0] scan_entry;

  always_ff @(posedge clk) begin
    flag_hold     <= {1'b0, ncf.f.hold};
    flag_hold_age <= ncf.hold_age;
  end

  always_ff @(posedge clk)
    if (init_busy || flag_v)
      deadline_mem[init_busy ? init_count[5:0] : flag_pw]
        <= init_busy ? '0 : {armed_next, flag_time + {4'b0, flag_mode == MODE_TIMING ? flag_hold : flag_hold_age}};

  assign scan_entry = deadline_mem[scan];

  // the compare is registered, so a deadline reaches due one cycle after its scan
  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      scan     <= '0;
      scan_hit <= 1'b0;
    end else begin
      scan     <= scan + 6'd1;
      scan_hit <= scan_entry[16] && (now_q - scan_entry[15:0]) < 16'h8000;
    end
    scan_hit_pw <= scan;
  end

  // ---------------------------------------------------------------------------
  // counters: address, data, add and write

  logic        c1_a, c1_b, c2_a, c2_b, c3_a, c3_b;
  logic [6:0]  c1_a_addr, c2_a_addr, c3_a_addr;
  logic [8:0]  c1_b_addr, c2_b_addr, c3_b_addr;
  logic [1:0]  c1_b_amount, c2_b_amount, c3_b_amount;
  logic [31:0] ram_a_out, ram_b_out;

  always_ff @(posedge clk) begin
    c1_a        <= !rst && op_w.v && ev_a && !init_busy;
    c1_a_addr   <= {op_w.pw, ev_a_idx};
    c1_b        <= !rst && op_w.v && ev_b && !init_busy;
    c1_b_addr   <= {op_w.pw, ev_b_idx};
    c1_b_amount <= ev_b_amount;

    c2_a        <= c1_a && !rst;
    c2_a_addr   <= c1_a_addr;
    c2_b        <= c1_b && !rst;
    c2_b_addr   <= c1_b_addr;
    c2_b_amount <= c1_b_amount;
    ram_a_out    <= count_a[c1_a_addr];
    ram_b_out    <= count_b[c1_b_addr];

    c3_a        <= c2_a && !rst;
    c3_a_addr   <= c2_a_addr;
    c3_b        <= c2_b && !rst;
    c3_b_addr   <= c2_b_addr;
    c3_b_amount <= c2_b_amount;
  end

  // the block RAM output is registered once more so the add starts from a flop
  logic [31:0] c3_a_data, c3_b_data;

  always_ff @(posedge clk) begin
    c3_a_data <= ram_a_out;
    c3_b_data <= ram_b_out;
  end

  logic [31:0] sum_a, sum_b;
  assign sum_a = c3_a_data + 32'd1;
  assign sum_b = c3_b_data + {30'd0, c3_b_amount};

  logic        count_a_we, count_b_we;
  logic [6:0]  count_a_wa;
  logic [8:0]  count_b_wa;
  logic [31:0] count_a_wd, count_b_wd;

  always_comb begin
    count_a_we = init_busy || c3_a;
    count_a_wa = init_busy ? init_count[6:0] : c3_a_addr;
    count_a_wd = init_busy ? '0 : sum_a;
    count_b_we = init_busy || c3_b;
    count_b_wa = init_busy ? init_count[8:0] : c3_b_addr;
    count_b_wd = init_busy ? '0 : sum_b;
  end

  always_ff @(posedge clk)
    if (count_a_we) count_a[count_a_wa] <= count_a_wd;

  always_ff @(posedge clk)
    if (count_a_we) count_a_copy[count_a_wa] <= count_a_wd;

  always_ff @(posedge clk)
    if (count_b_we) count_b[count_b_wa] <= count_b_wd;

  always_ff @(posedge clk)
    if (count_b_we) count_b_copy[count_b_wa] <= count_b_wd;

  // host reads
  logic [31:0] host_a, host_b;
  logic        host_sel_a;

  always_ff @(posedge clk) begin
    host_a     <= count_a_copy[{cnt_addr[8:3], cnt_addr[0]}];
    host_b     <= count_b_copy[cnt_addr];
    host_sel_a <= cnt_addr[2:1] == 2'b00;
    cnt_rdata  <= host_sel_a ? host_a : host_b;
  end

  // configuration read
  // the sums in the entry are not returned
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_entry_t host_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  cfg_t       cf_host;
  assign host_entry = cfg_mem[cfg_pw];
  assign cf_host    = host_entry.f;

  always_ff @(posedge clk)
    cfg_rdata <= {flushing_of[cfg_pw], synced_of[cfg_pw], cf_host.hold, cf_host.length,
                  cf_host.base, cf_host.channel, cf_host.enable};

endmodule
