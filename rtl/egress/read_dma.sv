// Read DMA of both channels.
// Released packets wait in a short queue per channel. The head of a queue reserves pool pages in its
// channel's profile buffer, then a single record engine joins it with its fragment record (held leading
// fragments in SRAM, keyed by pseudowire and flow) and turns it into a job of up to five reads. The
// issuer interleaves the two channels' jobs on the SRAM read port under a credit per channel, so read
// data never waits on a stalled channel, and the return side splits the in-order data back into beats.
// When the SRAM side drops the reads in flight, the runs they belong to are finished with empty abort
// beats instead of data, so the profile buffer ends the packet and nothing waits for the lost words.
// Every stream to or from another unit passes a register stage on this side, so no valid or ready
// goes through this unit combinationally.
// Fields of the shared word formats, register data bits and FIFO status outputs that this unit does
// not need are left unused on purpose.
/* verilator lint_off UNUSEDSIGNAL */
module read_dma
  import rphy_pkg::*;
#(
  parameter logic [15:0] REG_BASE = 16'h0D00
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] now_us,
  input  logic [1:0]  chan_down,
  input  logic        sram_flush,

  // releases from the reorder engine
  input  logic        rel_valid,
  input  logic        rel_ch,
  input  release_t    rel,
  output logic [1:0]  rel_ready,

  // flow map port of the session table, one-cycle latency
  output logic [5:0]  flowmap_pw,
  output logic [2:0]  flowmap_flow,
  input  logic [3:0]  flowmap_profile,
  input  logic        flowmap_enable,

  // reservations in the profile buffers
  output logic [1:0][3:0] res_prof,
  input  logic [1:0]      res_ok,
  output logic [1:0]      res_take,

  // SRAM read port
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [18:0] rd_addr,
  output logic [3:0]  rd_tag,
  input  logic        rdata_valid,
  output logic        rdata_ready,
  input  logic [63:0] rdata,
  input  logic [3:0]  rdata_tag,

  // beats to the profile buffers
  output logic [1:0]       pb_valid,
  input  logic [1:0]       pb_ready,
  output logic [1:0]       pb_first,
  output logic [1:0]       pb_abort,
  output logic [1:0][63:0] pb_data,
  output logic [1:0][2:0]  pb_lo,
  output logic [1:0][3:0]  pb_cnt,
  output logic [1:0]       pb_last,

  // register bus
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wr,
  input  logic        bus_rd,
  output logic [31:0] bus_rdata,
  output logic        bus_ack
);

  localparam int RECORDS  = PSEUDOWIRES * FLOWS;
  localparam int CHUNKS   = 4;
  localparam int CREDITS  = 32;
  localparam int HDR_SLOTS = 4;
  localparam int QUEUE     = 4;

  typedef struct packed {
    logic [21:0] addr;        // SRAM byte address
    logic [10:0] len;
  } chunk_t;

  typedef struct packed {
    logic [15:0] arrival;     // of the oldest held fragment
    logic [2:0]  count;
    logic [11:0] total;
    chunk_t [CHUNKS-1:0] chunk;
  } frag_rec_t;

  typedef struct packed {
    logic        header;
    logic        fake;        // its reads were never made, or were dropped by the SRAM side
    logic [2:0]  lo;
    logic [3:0]  first_cnt;   // bytes in the first word
    logic [3:0]  last_cnt;    // bytes in the last word, when there are two or more
    logic [8:0]  words;
    logic        one_word;
    logic        two_words;
    logic        last;
  } run_t;

  typedef struct packed {
    logic [18:0] addr;        // first word
    logic [2:0]  lo;
    logic [8:0]  words;
    logic        one_word;
    logic        two_words;
    logic [3:0]  first_cnt;
    logic [3:0]  last_cnt;
  } jrun_t;

  localparam int JRUN_BITS = $bits(jrun_t);
  localparam int LIST_BITS = (CHUNKS + 1) * JRUN_BITS;

  typedef enum logic [1:0] {C_IDLE, C_RESERVE, C_COMMIT, C_WAIT} cstate_e;
  typedef enum logic [2:0] {E_INIT, E_IDLE, E_READ, E_DECIDE, E_WRITE} estate_e;

  function automatic logic [18:0] ring_add(logic [18:0] word, logic [10:0] words);
    return {word[18:17], word[16:0] + {6'd0, words}};
  endfunction

  // Each run's word count and edge byte counts are worked out when the record is decided, so the
  // issuer only takes the head of a per-channel list.
  function automatic jrun_t make_run(chunk_t c);
    jrun_t      r;
    logic [3:0] tail;
    r.addr  = c.addr[21:3];
    r.lo    = c.addr[2:0];
    r.words = 9'((12'(c.addr[2:0]) + {1'b0, c.len} + 12'd7) >> 3);
    tail    = 4'(12'(c.addr[2:0]) + {1'b0, c.len}) & 4'd7;
    r.one_word  = r.words == 9'd1;
    r.two_words = r.words == 9'd2;
    r.first_cnt = r.one_word ? 4'(c.len) : 4'd8 - {1'b0, c.addr[2:0]};
    r.last_cnt  = (tail == 4'd0) ? 4'd8 : tail;
    return r;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------------------------
  logic [15:0] ageout;

  // release queues
  release_t   q_rel  [2][QUEUE];
  logic [3:0] q_prof [2][QUEUE];
  logic       q_en   [2][QUEUE];
  logic [QUEUE-1:0] q_pv   [2];
  logic [QUEUE-1:0] q_aged [2];
  logic [15:0]      q_age  [2][QUEUE];
  logic [1:0][1:0]  q_head, q_tail;
  logic [1:0][2:0]  q_count;
  logic [1:0]       q_push;
  logic             lk_valid, lk_ch, seen_valid, seen_ch;
  logic [1:0]       lk_slot, seen_slot;
  logic [1:0]       down;
  logic [1:0] q_pop;
  release_t   head [2];
  logic [1:0][8:0] head_key;
  logic [1:0] head_ready, head_aged, head_lone, head_res;

  // channel sequencers
  cstate_e    cstate [2];
  logic [1:0] res_armed;          // the head has been reserving since the cycle before
  logic [1:0] commit_req, commit_grant, commit_done;
  logic [1:0][3:0] head_prof;
  // The head's profile and pseudowire (one-hot) follow the head a cycle late. A head is granted a
  // cycle after it arrives at the soonest, so both describe it by then.
  logic [1:0][PSEUDOWIRES-1:0] head_pw_hot;

  // fragment records
  // The read that an operation uses is taken at the end of E_IDLE and the write lands at the end of
  // E_WRITE, so they never meet and no collision logic is built around the block RAM.
  (* no_rw_check *)
  frag_rec_t  rec_mem [RECORDS];
  frag_rec_t  rec_q, rec_q2, rec_wdata;
  logic [15:0] rec_age;
  logic [8:0] rec_raddr, rec_waddr;
  logic       rec_we;
  logic [7:0]             valid_mem [PSEUDOWIRES];   // one bit per flow
  logic [7:0]             e_vword, valid_wdata;
  logic [5:0]             init_pw;
  logic [PSEUDOWIRES-1:0] pw_mark;
  logic [3:0]             mark_set;
  logic [3:0][5:0]        mark_pw;

  // record engine
  estate_e    estate;
  logic       e_ch, e_scan, e_rr;
  release_t   e_rel;
  logic [3:0] e_prof;
  logic       e_en;
  logic [8:0] e_idx, scan_idx;
  logic       e_have, e_gap, e_lone, e_valid;
  logic [PSEUDOWIRES-1:0] e_pw_hot;   // the operation's pseudowire, one-hot
  logic [7:0] e_flows;
  chunk_t     e_tail;
  logic signed [12:0] e_room;     // bytes a held frame may still take before it is too long
  logic       d_valid_set, d_valid_clear, d_gap_clear, d_job;
  pkt_info_t  d_info;
  logic [LIST_BITS-1:0] d_list;     // prefix chunks, then the payload
  logic [2:0]  d_left;
  logic ev_released, ev_aged_record, ev_overflow, ev_first, ev_disabled, ev_orphan, ev_gap;
  logic [3:0] ev_gap_records;

  // jobs
  logic [1:0]   j_busy;
  pkt_info_t    j_info   [2];
  logic [LIST_BITS-1:0] j_list [2];  // prefix chunks, then the payload
  logic [2:0]   j_left   [2];       // runs not yet started
  logic [1:0]   j_hdr;              // header beat still to be issued
  logic [1:0]   j_active;
  logic [1:0]   j_started;          // a data run of the job has been set up
  logic [1:0]   j_fake;             // the job lost reads to an SRAM reset and ends with abort beats
  logic [18:0]  j_word   [2];
  logic [8:0]   j_words  [2];
  jrun_t [1:0]  cur_run;
  logic [18:0]  run_addr [2];
  logic [8:0]   run_words [2];

  // issuer
  logic [1:0][5:0] credit;
  logic [1:0] credit_ok, hdr_room;
  logic [1:0] can_hdr, can_setup, can_word;
  logic [1:0] go_hdr, go_setup, go_word;
  logic       pick, last_pick;
  logic       issue_word;
  logic       request_room;
  logic [1:0] rdata_take;
  logic       rdata_held;
  logic [63:0] rdata_word;
  logic [3:0]  rdata_word_tag;
  logic [1:0] run_push, run_pop, run_empty, run_full, ret_take;
  run_t [1:0] run_din;
  logic [5:0] run_count [2];
  logic [1:0] hdr_push, hdr_pop, hdr_empty, hdr_full;
  pkt_info_t  hdr_dout [2];
  logic [2:0] hdr_count [2];

  // return side
  logic [1:0]  out_push, out_pop, out_empty, out_full, beat_room;
  logic [73:0] out_dout [2];
  logic [1:0][5:0] dead;            // runs at the head of the run FIFO whose reads were dropped
  logic [1:0]      dead_any;
  logic [1:0][5:0] ret_pw;          // pseudowire of the packet being returned
  logic [1:0]  ret_abort;           // an abort beat ends a packet
  logic [5:0]  out_count [2];

  // counters
  logic [31:0] cnt_released, cnt_aged_queue, cnt_aged_record, cnt_overflow, cnt_first, cnt_disabled,
               cnt_orphan, cnt_gap_records, cnt_gaps, cnt_tag, cnt_down, cnt_aborted;
  logic [1:0]  q_drop;
  logic [1:0]  ev_down, ev_aged_queue;
  logic        in_window;
  logic [7:0]  offset;

  // ---------------------------------------------------------------------------------------------
  // Release queues and flow map lookup
  // ---------------------------------------------------------------------------------------------
  assign flowmap_pw   = rel.pw;
  assign flowmap_flow = rel.desc.flow;

  // A release that the reorder engine presents in cycle s was decided on rel_ready of cycle s - 3,
  // so four releases can follow a count that showed ready. The queue holds four and shows ready only
  // while it is empty, and a release is always taken.
  for (genvar c = 0; c < 2; c++) begin : g_head
    assign rel_ready[c] = !rst && q_count[c] == 3'd0;
    assign q_push[c]    = rel_valid && rel_ch == 1'(c) && q_count[c] != 3'(QUEUE);
    assign head[c]      = q_rel[c][q_head[c]];
  end

  // A slot's age is taken in one cycle and compared in the next, so its flag follows the contents by
  // two cycles. The slot is marked present one cycle after its profile arrives, which is when the flag
  // first describes it.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < QUEUE; k++) begin
        release_t r;
        r = q_rel[c][k];
        q_age[c][k]  <= now_us - r.desc.arrival;
        q_aged[c][k] <= q_age[c][k] > ageout;
      end
    end
  end

  // The profile slots start at zero, the value they load at configuration. The reservation profile is
  // taken from the head slot even while the queue is empty, and the profile buffer matches res_ok to
  // it, so any start value is safe in the device, but an unknown one would leave res_ok unknown for
  // the first release in four-state simulation.
  initial
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < QUEUE; k++)
        q_prof[c][k] = '0;

  always_ff @(posedge clk) begin
    if (q_push[rel_ch]) q_rel[rel_ch][q_tail[rel_ch]] <= rel;
    if (lk_valid) begin
      q_prof[lk_ch][lk_slot] <= flowmap_profile;
      q_en[lk_ch][lk_slot]   <= flowmap_enable;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      q_head   <= '0;
      q_tail   <= '0;
      q_count  <= '0;
      q_pv[0]  <= '0;
      q_pv[1]  <= '0;
      lk_valid <= 1'b0;
      lk_ch    <= 1'b0;
      lk_slot  <= '0;
      seen_valid <= 1'b0;
      seen_ch    <= 1'b0;
      seen_slot  <= '0;
      down       <= '0;
      head_prof  <= '0;
      head_pw_hot <= '0;
    end else begin
      lk_valid   <= q_push[rel_ch];
      lk_ch      <= rel_ch;
      lk_slot    <= q_tail[rel_ch];
      seen_valid <= lk_valid;
      seen_ch    <= lk_ch;
      seen_slot  <= lk_slot;
      if (seen_valid) q_pv[seen_ch][seen_slot] <= 1'b1;
      // the builder's channel state is taken a cycle late, which only moves a discard by a cycle
      down <= chan_down;
      for (int c = 0; c < 2; c++) head_prof[c] <= q_prof[c][q_head[c]];
      head_pw_hot[0] <= PSEUDOWIRES'(1) << head_key[0][8:3];
      head_pw_hot[1] <= PSEUDOWIRES'(1) << head_key[1][8:3];
      for (int c = 0; c < 2; c++) begin
        if (q_push[c]) q_tail[c] <= q_tail[c] + 2'd1;
        if (q_pop[c]) begin
          q_head[c] <= q_head[c] + 2'd1;
          q_pv[c][q_head[c]] <= 1'b0;
        end
        q_count[c] <= q_count[c] + {2'b0, q_push[c]} - {2'b0, q_pop[c]};
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rel_valid && q_count[rel_ch] == 3'(QUEUE))
      $error("read_dma: release for channel %0d met a full queue", rel_ch);
`endif

  // ---------------------------------------------------------------------------------------------
  // Channel sequencers
  // ---------------------------------------------------------------------------------------------
  for (genvar c = 0; c < 2; c++) begin : g_chan
    release_t    h;
    assign h             = head[c];
    assign head_key[c]   = {h.pw, h.desc.flow};
    assign head_ready[c] = q_count[c] != 3'd0 && q_pv[c][q_head[c]];
    assign head_aged[c]  = q_aged[c][q_head[c]];
    assign head_lone[c]  = h.desc.last_open && h.desc.last_off == 11'd2;
    // a disabled flow or a packet that only holds a fragment sends nothing to the pool
    assign head_res[c]   = q_en[c][q_head[c]] && !head_lone[c];
    // The head's profile and the reserving state are registers, so the take is one gate on res_ok.
    // res_ok is registered from the res_prof of the cycle before, and res_prof settles only in the
    // first reserving cycle, so no take is made in that cycle. A head that ages while it waits here
    // is still taken if res_ok comes in the same cycle.
    assign res_prof[c]   = head_prof[c];
    assign res_take[c]   = cstate[c] == C_RESERVE && res_armed[c] && res_ok[c];
    assign commit_req[c] = cstate[c] == C_COMMIT;
    // an aged head, or any head while its channel is down, is discarded
    assign q_drop[c]     = head_aged[c] || down[c];
    assign q_pop[c]      = (cstate[c] == C_IDLE && head_ready[c] && q_drop[c]) ||
                           (commit_req[c] && commit_grant[c]);
    assign ev_down[c]    = cstate[c] == C_IDLE && head_ready[c] && down[c];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cstate[0] <= C_IDLE;
      cstate[1] <= C_IDLE;
      res_armed <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        res_armed[c] <= cstate[c] == C_RESERVE;
        case (cstate[c])
          C_IDLE:
            if (head_ready[c] && !q_drop[c] && !j_busy[c]) begin
              if (head_res[c]) cstate[c] <= C_RESERVE;
              else             cstate[c] <= C_COMMIT;
            end
          C_RESERVE:
            if (res_take[c])    cstate[c] <= C_COMMIT;
            else if (q_drop[c]) cstate[c] <= C_IDLE;
          C_COMMIT: if (commit_grant[c]) cstate[c] <= C_WAIT;
          C_WAIT:   if (commit_done[c]) cstate[c] <= C_IDLE;
          default:  cstate[c] <= C_IDLE;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Record engine: one commit or one age-out scan step at a time
  // ---------------------------------------------------------------------------------------------
  // the age of a scanned record is taken beside the second read register and compared a cycle later
  always_ff @(posedge clk) begin
    if (rec_we) rec_mem[rec_waddr] <= rec_wdata;
    rec_q     <= rec_mem[rec_raddr];
    rec_q2    <= rec_q;
    rec_age   <= now_us - rec_q.arrival;
  end

  always_comb begin
    commit_grant = 2'b00;
    if (estate == E_IDLE) begin
      if (commit_req[0] && (!e_rr || !commit_req[1])) commit_grant[0] = 1'b1;
      else if (commit_req[1])                         commit_grant[1] = 1'b1;
    end
    rec_raddr = commit_grant[0] ? head_key[0] :
                commit_grant[1] ? head_key[1] : scan_idx;
  end

`ifndef SYNTHESIS
  // the checks below start once a reset has been seen, because the registers start with random values
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen) begin
      if (rec_we && estate == E_IDLE)
        $error("read_dma: record written in the cycle its read is taken");
      for (int c = 0; c < 2; c++) begin
        if ((j_hdr[c] || j_active[c]) && !j_busy[c] || j_hdr[c] && j_active[c])
          $error("read_dma: job state of channel %0d out of order", c);
        if (run_push[c] && run_full[c])
          $error("read_dma: run FIFO of channel %0d pushed while full", c);
        if (credit[c] > 6'(CREDITS))
          $error("read_dma: credit of channel %0d above the output FIFO depth", c);
      end
    end
`endif

  assign commit_done[0] = estate == E_WRITE && !e_scan && !e_ch;
  assign commit_done[1] = estate == E_WRITE && !e_scan &&  e_ch;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      estate   <= E_INIT;
      init_pw  <= '0;
      e_vword  <= '0;
      e_ch     <= 1'b0;
      e_scan   <= 1'b0;
      e_rr     <= 1'b0;
      e_rel    <= '0;
      e_prof   <= '0;
      e_en     <= 1'b0;
      e_idx    <= '0;
      e_pw_hot <= '0;
      scan_idx <= '0;
      e_gap    <= 1'b0;
      e_valid  <= 1'b0;
      e_have   <= 1'b0;
      e_flows  <= '0;
      e_lone   <= 1'b0;
      e_tail   <= '0;
      e_room   <= '0;
    end else begin
      case (estate)
        // the valid bits live in distributed RAM, which is cleared after reset
        E_INIT: begin
          init_pw <= init_pw + 6'd1;
          if (init_pw == 6'(PSEUDOWIRES - 1)) estate <= E_IDLE;
        end
        E_IDLE: begin
          e_idx    <= rec_raddr;
          e_pw_hot <= commit_grant[1] ? head_pw_hot[1] : head_pw_hot[0];
          e_scan <= commit_grant == 2'b00;
          if (commit_grant != 2'b00) begin
            logic c;
            c = commit_grant[1];
            e_ch   <= c;
            e_rr   <= ~c;
            e_rel  <= head[c];
            e_prof <= q_prof[c][q_head[c]];
            e_en   <= q_en[c][q_head[c]];
          end else begin
            scan_idx <= scan_idx + 9'd1;
          end
          estate <= E_READ;
        end
        E_READ: begin
          // everything that does not need the record RAM is prepared here
          desc_t      dsc;
          logic [7:0] vword;
          dsc     = e_rel.desc;
          vword   = valid_mem[e_idx[8:3]];
          e_vword <= vword;
          e_valid <= vword[e_idx[2:0]];
          e_gap   <= e_rel.gap || (pw_mark & e_pw_hot) != '0;
          e_have  <= vword[e_idx[2:0]] && !(e_rel.gap || (pw_mark & e_pw_hot) != '0);
          e_flows <= vword;
          e_lone  <= dsc.last_open && dsc.last_off == 11'd2;
          e_tail.addr <= {ring_add(dsc.addr, {3'd0, dsc.last_off[10:3]}), dsc.last_off[2:0]};
          e_tail.len  <= dsc.len - dsc.last_off;
          e_room      <= 13'(MAX_FRAME - 1) - $signed({2'b0, 11'(dsc.len - dsc.last_off)});
          estate  <= E_DECIDE;
        end
        E_DECIDE: estate <= E_WRITE;
        E_WRITE:  estate <= E_IDLE;
        default:  estate <= E_INIT;
      endcase
    end
  end

  // decision on the record, registered for the write cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      d_valid_set    <= 1'b0;
      d_valid_clear  <= 1'b0;
      d_gap_clear    <= 1'b0;
      d_job          <= 1'b0;
      rec_we         <= 1'b0;
      ev_aged_record <= 1'b0;
      ev_overflow    <= 1'b0;
      ev_first       <= 1'b0;
      ev_disabled    <= 1'b0;
      ev_orphan      <= 1'b0;
      ev_gap         <= 1'b0;
      ev_gap_records <= '0;
    end else begin
      rec_we         <= 1'b0;
      d_valid_set    <= 1'b0;
      d_valid_clear  <= 1'b0;
      d_gap_clear    <= 1'b0;
      d_job          <= 1'b0;
      ev_aged_record <= 1'b0;
      ev_overflow    <= 1'b0;
      ev_first       <= 1'b0;
      ev_disabled    <= 1'b0;
      ev_orphan      <= 1'b0;
      ev_gap         <= 1'b0;
      ev_gap_records <= '0;

      if (estate == E_DECIDE) begin
        if (e_scan) begin
          if (e_valid && rec_age > ageout) begin
            d_valid_clear  <= 1'b1;
            ev_aged_record <= 1'b1;
          end
        end else begin
          desc_t       dsc;
          logic        gap, have, fc, lo, lone;
          dsc  = e_rel.desc;
          gap  = e_gap;
          have = e_have;
          fc   = dsc.first_cont;
          lo   = dsc.last_open;
          lone = e_lone;

          if (gap) begin
            logic [7:0] flows;
            flows = e_flows;
            d_gap_clear    <= 1'b1;
            ev_gap         <= 1'b1;
            ev_gap_records <= 4'($countones(flows));
          end

          if (!e_en) begin
            // disabled flow: the packet goes nowhere and the flow's frame is abandoned
            d_valid_clear <= 1'b1;
            ev_disabled   <= 1'b1;
          end else if (lone) begin
            if (fc && have) begin
              if (rec_q2.count == 3'(CHUNKS) || $signed({1'b0, rec_q2.total}) > e_room) begin
                // more than five packets, or longer than any frame
                d_valid_clear <= 1'b1;
                ev_overflow   <= 1'b1;
              end else begin
                rec_we    <= 1'b1;
              end
            end else if (fc) begin
              ev_first <= 1'b1;
            end else begin
              ev_orphan     <= have;
              rec_we        <= 1'b1;
              d_valid_set   <= 1'b1;
            end
          end else begin
            d_job     <= 1'b1;
            ev_first  <= fc && !have;
            ev_orphan <= !fc && have;
            if (lo) begin
              rec_we      <= 1'b1;
              d_valid_set <= 1'b1;
            end else begin
              d_valid_clear <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Job and record contents
  // These are loaded in every cycle and used only in the write cycle that follows a decision, so
  // they need no enable, which would otherwise reach several hundred flip-flops.
  always_ff @(posedge clk) begin
    desc_t       dsc;
    logic        have, fc, lo;
    logic [10:0] tail_len;
    logic [2:0]  n;
    logic [CHUNKS*$bits(chunk_t)-1:0] held;
    chunk_t      tail, pay;
    chunk_t [CHUNKS-1:0] chunks;
    frag_rec_t   fresh, grown;
    dsc  = e_rel.desc;
    have = e_have;
    fc   = dsc.first_cont;
    lo   = dsc.last_open;
    tail = e_tail;
    tail_len = e_tail.len;

    fresh          = '0;
    fresh.arrival  = dsc.arrival;
    fresh.count    = 3'd1;
    fresh.total    = {1'b0, tail_len};
    fresh.chunk[0] = tail;

    // The new chunk is placed in a separate array, because Icarus writes an element of the record's
    // chunk array with the width of the whole array and would clear the fields above it.
    chunks = rec_q2.chunk;
    case (rec_q2.count[1:0])
      2'd0:    chunks[0] = tail;
      2'd1:    chunks[1] = tail;
      2'd2:    chunks[2] = tail;
      default: chunks[3] = tail;
    endcase
    grown = rec_q2;
    grown.count = rec_q2.count + 3'd1;
    grown.total = rec_q2.total + {1'b0, tail_len};
    grown.chunk = chunks;

    d_info             <= '0;
    d_info.pw          <= e_rel.pw;
    d_info.flow        <= dsc.flow;
    d_info.profile     <= e_prof;
    d_info.gap         <= e_gap;
    d_info.drop_first  <= fc && !have;
    d_info.tail_held   <= lo;
    d_info.prefix_len  <= (fc && have) ? rec_q2.total[10:0] : 11'd0;
    d_info.payload_len <= lo ? dsc.last_off : dsc.len;
    d_info.start       <= e_rel.start;
    n        = (fc && have) ? rec_q2.count : 3'd0;
    pay.addr = {dsc.addr, 3'd0};
    pay.len  = lo ? dsc.last_off : dsc.len;
    held     = rec_q2.chunk;
    for (int k = 0; k < CHUNKS; k++)
      d_list[JRUN_BITS * k +: JRUN_BITS] <=
        (3'(k) == n) ? make_run(pay) : make_run(chunk_t'(held[$bits(chunk_t) * k +: $bits(chunk_t)]));
    d_list[JRUN_BITS * CHUNKS +: JRUN_BITS] <= make_run(pay);
    d_left <= n + 3'd1;

    rec_waddr <= e_idx;
    rec_wdata <= (e_lone && fc) ? grown : fresh;
  end

  // record valid bits and pseudowire marks
  always_comb begin
    valid_wdata = d_gap_clear ? 8'd0 : e_vword;
    if (d_valid_clear) valid_wdata[e_idx[2:0]] = 1'b0;
    if (d_valid_set)   valid_wdata[e_idx[2:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (estate == E_INIT)  valid_mem[init_pw] <= 8'd0;
    if (estate == E_WRITE) valid_mem[e_idx[8:3]] <= valid_wdata;
  end

  // A packet discarded from its queue makes the next release of its pseudowire a gap, and so does a
  // packet cut short by an SRAM reset. The marks are registered before they are set, which is early
  // enough because the next release of that pseudowire reads its mark no sooner than three cycles
  // after the discard.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pw_mark   <= '0;
      mark_set  <= '0;
      mark_pw   <= '0;
    end else begin
      mark_set <= {ret_abort, q_pop & ~commit_req};
      mark_pw  <= {ret_pw, head_key[1][8:3], head_key[0][8:3]};
      if (estate == E_WRITE && !e_scan) pw_mark <= pw_mark & ~e_pw_hot;
      for (int k = 0; k < 4; k++)
        if (mark_set[k]) pw_mark[mark_pw[k]] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Jobs and read issue
  // ---------------------------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      j_busy   <= '0;
      j_active <= '0;
      j_started <= '0;
      j_fake   <= '0;
      j_hdr    <= '0;
      for (int c = 0; c < 2; c++) begin
        j_info[c]  <= '0;
        j_list[c]  <= '0;
        j_left[c]  <= '0;
        j_word[c]  <= '0;
        j_words[c] <= '0;
      end
    end else begin
      if (estate == E_WRITE && !e_scan && d_job) begin
        j_busy[e_ch]   <= 1'b1;
        j_hdr[e_ch]    <= 1'b1;
        j_info[e_ch]   <= d_info;
        j_list[e_ch]   <= d_list;
        j_left[e_ch]   <= d_left;
        j_active[e_ch] <= 1'b0;
        j_started[e_ch] <= 1'b0;
        j_fake[e_ch]   <= 1'b0;
      end

      // A job that had set up a data run has lost reads, so the rest of it is issued as abort beats.
      // A job that has not read yet goes on normally once the SRAM side is back.
      if (sram_flush)
        for (int c = 0; c < 2; c++)
          if (j_busy[c] && j_started[c]) j_fake[c] <= 1'b1;

      for (int c = 0; c < 2; c++) begin
        if (go_hdr[c]) j_hdr[c] <= 1'b0;
        if (go_setup[c]) begin
          j_started[c] <= 1'b1;
          j_active[c]  <= 1'b1;
          j_word[c]    <= run_addr[c];
          j_words[c]   <= run_words[c];
          j_list[c]    <= j_list[c] >> JRUN_BITS;
          j_left[c]    <= j_left[c] - 3'd1;
        end
        if (go_word[c]) begin
          j_word[c]  <= ring_add(j_word[c], 11'd1);
          j_words[c] <= j_words[c] - 9'd1;
          if (j_words[c] == 9'd1) begin
            j_active[c] <= 1'b0;
            if (j_left[c] == 3'd0) j_busy[c] <= 1'b0;
          end
        end
      end
    end
  end

  // A channel may issue while it has credit for a beat in its own output FIFO. Credit and header room
  // are judged from the previous cycle with a margin of one issue, to keep them off the issue path.
  // Each channel works out what it could issue from its own registers. A header beat or a run set-up
  // only touches the channel's own FIFOs, so both channels may do one in the same cycle, and only word
  // requests take turns for the SRAM port. A header or an active run belongs to a busy job, and the
  // run FIFO never fills, because all but one of the runs in it have words charged against the credit
  // and it holds one run more than the credit (the register in front of it). The simulation checks
  // both, so the terms are left out here.
  for (genvar c = 0; c < 2; c++) begin : g_cand
    assign can_hdr[c]   = credit_ok[c] && j_hdr[c] && hdr_room[c];
    assign can_setup[c] = credit_ok[c] && j_busy[c] && !j_hdr[c] && !j_active[c];
    assign can_word[c]  = credit_ok[c] && j_active[c] && (request_room || j_fake[c]);
    assign cur_run[c]   = jrun_t'(j_list[c][JRUN_BITS-1:0]);
    assign run_addr[c]  = cur_run[c].addr;
    assign run_words[c] = cur_run[c].words;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      credit_ok <= '0;
      hdr_room  <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        credit_ok[c] <= credit[c] >= 6'd2;
        hdr_room[c]  <= hdr_count[c] <= 3'(HDR_SLOTS - 2);
      end
    end
  end

  assign go_word[0] = can_word[0] && (!can_word[1] || last_pick);
  assign go_word[1] = can_word[1] && (!can_word[0] || !last_pick);
  assign go_hdr     = can_hdr;
  assign go_setup   = can_setup;
  assign pick       = go_word[1];
  assign issue_word = |go_word;

  // A run set up in the cycle of an SRAM flush is not counted dead, so it is made fake here when its
  // job had already read.
  for (genvar c = 0; c < 2; c++) begin : g_run_din
    assign run_din[c].header    = go_hdr[c];
    assign run_din[c].fake      = (j_fake[c] || (sram_flush && j_started[c])) && !go_hdr[c];
    assign run_din[c].lo        = cur_run[c].lo;
    assign run_din[c].words     = cur_run[c].words;
    assign run_din[c].one_word  = cur_run[c].one_word;
    assign run_din[c].two_words = cur_run[c].two_words;
    assign run_din[c].first_cnt = cur_run[c].first_cnt;
    assign run_din[c].last_cnt  = cur_run[c].last_cnt;
    assign run_din[c].last      = j_left[c] == 3'd1;
  end

  // request stage, emptied by an SRAM flush because its request belongs to a dead run
  egress_skid #(.WIDTH(23)) request_stage (
    .clk, .rst, .clear(sram_flush),
    .in_valid(issue_word && !j_fake[pick]), .in_ready(request_room), .in_data({j_word[pick], 3'd0, pick}),
    .out_valid(rd_valid), .out_ready(rd_ready), .out_data({rd_addr, rd_tag})
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_pick <= 1'b0;
      credit    <= {6'(CREDITS), 6'(CREDITS)};
    end else begin
      if (issue_word) last_pick <= pick;
      for (int c = 0; c < 2; c++) begin
        case ({go_hdr[c] || go_word[c], out_pop[c]})
          2'b10:   credit[c] <= credit[c] - 6'd1;
          2'b01:   credit[c] <= credit[c] + 6'd1;
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Return side
  // ---------------------------------------------------------------------------------------------
  // Read data return in request order, and the tag names the channel, so each channel keeps its own
  // run FIFO and takes only the words tagged with its number. The data stage never holds a word for
  // long, because every word requested has its place in the output FIFO.
  egress_skid #(.WIDTH(68)) rdata_stage (
    .clk, .rst, .clear(sram_flush),
    .in_valid(rdata_valid), .in_ready(rdata_ready), .in_data({rdata_tag, rdata}),
    .out_valid(rdata_held), .out_ready(rdata_take != 2'b00), .out_data({rdata_word_tag, rdata_word})
  );

  for (genvar c = 0; c < 2; c++) begin : g_ret
    run_t        head_run, fifo_run;
    logic        head_valid, run_load;
    logic        active, left_one, hdr_go, data_go, fake_go, word_go, fake_run, last;
    logic [8:0]  left_q;
    logic [5:0]  owed;               // beats charged at issue and not yet in the output FIFO
    logic        owed_any;
    logic [2:0]  lo;
    logic [3:0]  cnt;
    logic [73:0] din;
    pkt_info_t   hdr_head;

    assign run_push[c] = go_hdr[c] || go_setup[c];
    assign hdr_push[c] = go_hdr[c];

    egress_fifo #(.WIDTH($bits(pkt_info_t)), .DEPTH(HDR_SLOTS)) hdr_fifo (
      .clk, .rst,
      .push(hdr_push[c]), .din(j_info[c]),
      .pop(hdr_pop[c]), .dout(hdr_dout[c]),
      .empty(hdr_empty[c]), .full(hdr_full[c]), .count(hdr_count[c])
    );

    egress_fifo #(.WIDTH($bits(run_t)), .DEPTH(CREDITS)) run_fifo (
      .clk, .rst,
      .push(run_push[c]), .din(run_din[c]),
      .pop(run_load), .dout(fifo_run),
      .empty(run_empty[c]), .full(run_full[c]), .count(run_count[c])
    );

    // the run being returned sits in a register in front of the FIFO
    assign run_load = !run_empty[c] && (!head_valid || run_pop[c]);

    always_ff @(posedge clk) begin
      if (run_load) head_run <= fifo_run;
    end

    // A fake run returns one empty abort beat per word in place of its data, so the credit charged
    // for each word still comes back through the output FIFO. The rest of a run cut by a flush is
    // issued only after the run has reached the head here, so its beats wait for their words to be
    // issued, or the credit would climb past the FIFO depth and wrap.
    assign fake_run     = head_run.fake || dead_any[c];
    assign hdr_head     = hdr_dout[c];
    assign hdr_go       = head_valid && head_run.header;
    assign ret_take[c]  = head_valid && !head_run.header && !fake_run;
    assign fake_go      = head_valid && !head_run.header && fake_run && owed_any;
    assign data_go      = rdata_held && rdata_word_tag[0] == 1'(c) && ret_take[c];
    assign rdata_take[c] = data_go;
    assign word_go      = data_go || fake_go;
    assign lo           = active ? 3'd0 : head_run.lo;
    assign last         = active ? left_one : head_run.one_word;
    assign cnt          = fake_go ? 4'd0 : (!active ? head_run.first_cnt : (last ? head_run.last_cnt : 4'd8));
    assign run_pop[c]   = hdr_go || (word_go && last);
    assign hdr_pop[c]   = hdr_go;
    assign out_push[c]  = hdr_go || word_go;
    assign ret_abort[c] = fake_go && last && head_run.last;
    assign din          = hdr_go ? {64'(hdr_dout[c]), 3'd0, 4'd8, 1'b1, 1'b0, 1'b0}
                                 : {fake_go ? 64'd0 : rdata_word, lo, cnt, 1'b0, fake_go, last && head_run.last};

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        head_valid  <= 1'b0;
        active      <= 1'b0;
        left_q      <= '0;
        left_one    <= 1'b0;
        dead[c]     <= '0;
        dead_any[c] <= 1'b0;
        ret_pw[c]   <= '0;
        owed        <= '0;
        owed_any    <= 1'b0;
      end else begin
        if (run_load)        head_valid <= 1'b1;
        else if (run_pop[c]) head_valid <= 1'b0;
        if (word_go) begin
          active   <= !last;
          left_q   <= (active ? left_q : head_run.words) - 9'd1;
          left_one <= active ? left_q == 9'd2 : head_run.two_words;
        end
        if (hdr_go) ret_pw[c] <= hdr_head.pw;

        // Issue and return run in the same order, so while anything is owed, the next word of the
        // head run has been issued.
        case ({go_hdr[c] || go_word[c], out_push[c]})
          2'b10: begin
            owed     <= owed + 6'd1;
            owed_any <= 1'b1;
          end
          2'b01: begin
            owed     <= owed - 6'd1;
            owed_any <= owed != 6'd1;
          end
          default: ;
        endcase

        // Every run not yet returned when the SRAM side drops its reads is dead. A run that ends in
        // that cycle has had all its words and is not counted.
        if (sram_flush) begin
          dead[c]     <= run_count[c] + 6'(head_valid && !run_pop[c]);
          dead_any[c] <= run_count[c] != 6'd0 || (head_valid && !run_pop[c]);
        end else if (run_pop[c] && dead_any[c]) begin
          dead[c]     <= dead[c] - 6'd1;
          dead_any[c] <= dead[c] != 6'd1;
        end
      end
    end

    // Every beat had its credit taken at issue, so the output FIFO always has room for it.
    egress_fifo #(.WIDTH(74), .DEPTH(CREDITS)) out_fifo (
      .clk, .rst,
      .push(out_push[c]), .din(din),
      .pop(out_pop[c]), .dout(out_dout[c]),
      .empty(out_empty[c]), .full(out_full[c]), .count(out_count[c])
    );

`ifndef SYNTHESIS
    always @(posedge clk)
      if (reset_seen && out_push[c] && out_full[c])
        $error("read_dma: output FIFO of channel %0d pushed while full", c);
`endif

    // beat stage toward the profile buffer
    assign out_pop[c] = !out_empty[c] && beat_room[c];

    egress_skid #(.WIDTH(74)) beat_stage (
      .clk, .rst, .clear(1'b0),
      .in_valid(!out_empty[c]), .in_ready(beat_room[c]), .in_data(out_dout[c]),
      .out_valid(pb_valid[c]), .out_ready(pb_ready[c]),
      .out_data({pb_data[c], pb_lo[c], pb_cnt[c], pb_first[c], pb_abort[c], pb_last[c]})
    );
  end

  // ---------------------------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------------------------
  assign ev_released   = |q_push;
  assign ev_aged_queue[0] = q_pop[0] && !commit_req[0] && !down[0];
  assign ev_aged_queue[1] = q_pop[1] && !commit_req[1] && !down[1];
  assign in_window     = bus_addr[15:8] == REG_BASE[15:8];
  assign offset        = bus_addr[7:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ageout          <= 16'd4000;
      bus_ack         <= 1'b0;
      bus_rdata       <= '0;
      cnt_released    <= '0;
      cnt_aged_queue  <= '0;
      cnt_aged_record <= '0;
      cnt_overflow    <= '0;
      cnt_first       <= '0;
      cnt_disabled    <= '0;
      cnt_orphan      <= '0;
      cnt_gap_records <= '0;
      cnt_gaps        <= '0;
      cnt_tag         <= '0;
      cnt_down        <= '0;
      cnt_aborted     <= '0;
    end else begin
      if (ev_released)    cnt_released    <= cnt_released + 32'd1;
      cnt_aged_queue <= cnt_aged_queue + {31'd0, ev_aged_queue[0]} + {31'd0, ev_aged_queue[1]};
      if (ev_aged_record) cnt_aged_record <= cnt_aged_record + 32'd1;
      if (ev_overflow)    cnt_overflow    <= cnt_overflow + 32'd1;
      if (ev_first)       cnt_first       <= cnt_first + 32'd1;
      if (ev_disabled)    cnt_disabled    <= cnt_disabled + 32'd1;
      if (ev_orphan)      cnt_orphan      <= cnt_orphan + 32'd1;
      if (ev_gap)         cnt_gaps        <= cnt_gaps + 32'd1;
      cnt_down    <= cnt_down + {31'd0, ev_down[0]} + {31'd0, ev_down[1]};
      cnt_aborted <= cnt_aborted + {31'd0, ret_abort[0]} + {31'd0, ret_abort[1]};
      cnt_gap_records <= cnt_gap_records + {28'd0, ev_gap_records};
      if (rdata_valid && rdata_ready && rdata_tag[3:1] != 3'd0) cnt_tag <= cnt_tag + 32'd1;

      bus_ack   <= (bus_wr || bus_rd) && in_window;
      bus_rdata <= '0;
      if (bus_wr && in_window && offset == 8'h00) ageout <= bus_wdata[15:0];
      if (bus_rd && in_window) begin
        case (offset)
          8'h00:   bus_rdata <= {16'd0, ageout};
          8'h01:   bus_rdata <= cnt_released;
          8'h02:   bus_rdata <= cnt_aged_queue;
          8'h03:   bus_rdata <= cnt_aged_record;
          8'h04:   bus_rdata <= cnt_overflow;
          8'h05:   bus_rdata <= cnt_first;
          8'h06:   bus_rdata <= cnt_disabled;
          8'h07:   bus_rdata <= cnt_orphan;
          8'h08:   bus_rdata <= cnt_gap_records;
          8'h09:   bus_rdata <= cnt_gaps;
          8'h0A:   bus_rdata <= cnt_tag;
          8'h0B:   bus_rdata <= cnt_down;
          8'h0C:   bus_rdata <= cnt_aborted;
          default: bus_rdata <= '0;
        endcase
      end
    end
  end

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
