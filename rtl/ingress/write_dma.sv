// Write DMA: moves the four link FIFOs into their rings in SRAM, one word per
// cycle, taking the links in turn word by word. A head word starts a session
// lookup, each data word becomes one SRAM write at the link's ring pointer,
// and an end word of a good frame whose session matched puts the frame on
// its link's done queue, tagged with the index of its last write. A scanner
// walks the done queues and hands a queue's oldest frame to the reorder
// engine once both banks have retired that write.
module write_dma
  import rphy_pkg::*;
  import ingress_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic [3:0]          lf_valid,
  output logic [3:0]          lf_ready,
  input  lf_word_t [3:0]      lf_word,
  input  logic [3:0]          lf_held,

  output logic                lookup_valid,
  output logic [31:0]         lookup_key,
  output logic [1:0]          lookup_tag,
  input  logic                result_valid,
  input  logic [1:0]          result_tag,
  input  logic                result_hit,
  input  logic [5:0]          result_pw,

  output logic                wr_valid,
  input  logic                wr_ready,
  output logic [SRAM_AW-1:0]  wr_addr,
  output logic [63:0]         wr_data,
  input  logic [15:0]         retired_count_a,
  input  logic [15:0]         retired_count_b,
  input  logic                sram_flush,

  output logic                arr_valid,
  input  logic                arr_ready,
  output logic [5:0]          arr_pw,
  output logic [15:0]         arr_seq,
  output desc_t               arr_desc,

  output logic [3:0]          end_event,
  output logic [3:0][4:0]     end_code,
  output logic [3:0]          release_event,
  output logic [3:0][4:0]     release_code
);

  localparam int QUEUE_LOG2 = 4;

  // link skids
  // Two words per link sit between each link FIFO and the arbiter, so the
  // grant never reaches back into the FIFO's read logic. The granted word is
  // read out of its skid in stage B, a cycle after the grant, so the grant
  // drives only a few registers. A link therefore moves at most one word
  // every two cycles (2.4 Gb/s at 75 MHz), and any two links fill every cycle.
  lf_word_t [3:0]      skid_word0, skid_word1;
  logic [3:0][1:0]     skid_count;
  logic [3:0]          skid_pop;
  logic [3:0]          held_last;

  for (genvar i = 0; i < 4; i++) begin : g_skid
    logic load;
    assign lf_ready[i] = skid_count[i] != 2'd2 && !lf_held[i];
    assign load        = lf_valid[i] && lf_ready[i];

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        skid_count[i] <= '0;
        held_last[i]  <= 1'b0;
      end else begin
        held_last[i] <= lf_held[i];
        if (lf_held[i]) skid_count[i] <= '0;
        else skid_count[i] <= skid_count[i] + 2'(load) - 2'(skid_pop[i]);
      end

    always_ff @(posedge clk)
      case ({load, skid_pop[i]})
        2'b10: begin
          if (skid_count[i] == 2'd0) skid_word0[i] <= lf_word[i];
          else skid_word1[i] <= lf_word[i];
        end
        2'b01: skid_word0[i] <= skid_word1[i];
        2'b11: begin
          if (skid_count[i] == 2'd1) skid_word0[i] <= lf_word[i];
          else begin
            skid_word0[i] <= skid_word1[i];
            skid_word1[i] <= lf_word[i];
          end
        end
        default: ;
      endcase
  end

  // per-link frame state
  logic [3:0]                 frame_open, doomed, lookup_busy, hit;
  logic [3:0][5:0]            pw;
  logic [3:0][15:0]           seq;
  logic [3:0][2:0]            flow;
  logic [3:0][RING_AW-1:0]    ring_ptr, start_ptr;
  logic [3:0][15:0]           last_tag;
  logic [3:0][QUEUE_LOG2:0]   queue_head, queue_tail, drop_until;
  logic [3:0]                 dropping;
  logic [3:0]                 queue_room;

  // The room flag is a cycle old, so it keeps two entries spare: one for an
  // end word in stage B and one for the end word granted now.
  for (genvar i = 0; i < 4; i++) begin : g_room
    logic [QUEUE_LOG2:0] used;
    assign used = queue_tail[i] - queue_head[i];
    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) queue_room[i] <= 1'b1;
      else queue_room[i] <= used < (QUEUE_LOG2 + 1)'((1 << QUEUE_LOG2) - 2);
  end

  // SRAM write queue
  // A data word is registered once more before it enters a four-entry ring, so the arbiter's
  // decode never reaches the ring, and the SRAM's ready only moves the read pointer. The used
  // count includes the word in that register.
  localparam int OUT_DEPTH = 4;

  (* ram_style = "distributed" *) logic [SRAM_AW+63:0] out_ring [OUT_DEPTH];
  logic [2:0]          out_wr, out_rd, out_used;
  logic                out_space, out_push, out_pop;
  logic                write_push;
  logic [SRAM_AW+63:0] out_new, write_word;
  logic [15:0]         write_index;

  assign out_space = out_used <= 3'd2;
  assign wr_valid  = out_wr != out_rd;
  assign out_pop   = wr_valid && wr_ready;
  assign {wr_addr, wr_data} = out_ring[out_rd[1:0]];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_push <= 1'b0;
      out_wr     <= '0;
      out_rd     <= '0;
      out_used   <= '0;
    end else begin
      write_push <= out_push;
      if (write_push) out_wr <= out_wr + 1'b1;
      if (out_pop) out_rd <= out_rd + 1'b1;
      out_used <= out_used + 3'(out_push) - 3'(out_pop);
    end

  always_ff @(posedge clk) begin
    write_word <= out_new;
    if (write_push) out_ring[out_wr[1:0]] <= write_word;
  end

  // arbiter
  // Stage B's link is kept one-hot as well, so each link's bookkeeping
  // looks at its own skid and flag and never through a link multiplexer.
  logic [1:0] b_link;
  logic [3:0] b_hot;
  logic [3:0] eligible, grant;
  logic [1:0] last_grant;

  for (genvar i = 0; i < 4; i++) begin : g_eligible
    lf_kind_e kind;
    assign kind = skid_word0[i].kind;
    always_comb begin
      eligible[i] = skid_count[i] != 2'd0 && !lf_held[i] && !b_hot[i];
      case (kind)
        LF_HEAD: eligible[i] = eligible[i] && !lookup_busy[i];
        LF_DATA: eligible[i] = eligible[i] && out_space;
        LF_END:  eligible[i] = eligible[i] && !lookup_busy[i] && queue_room[i];
        default: ;
      endcase
    end
  end

  // round robin: the link after the last grant comes first
  always_comb
    for (int i = 0; i < 4; i++) begin
      logic [3:0] ahead;
      logic       passed;
      ahead  = '0;
      passed = 1'b0;
      for (int step = 1; step < 4; step++) begin
        if (2'(i - step) == last_grant) passed = 1'b1;
        if (!passed) ahead[2'(i - step)] = 1'b1;
      end
      grant[i] = eligible[i] && !(|(eligible & ahead));
    end

  // stage B: one word per cycle
  // The byte count of a data word is not kept, because the descriptor
  // carries the payload length.
  /* verilator lint_off UNUSEDSIGNAL */
  lf_word_t   b_word;
  lf_head_t   b_head;
  lf_end_t    b_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign b_head = lf_head_t'(b_word.body);
  assign b_end  = lf_end_t'(b_word.body);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      b_hot      <= '0;
      b_link     <= '0;
      last_grant <= 2'd3;
    end else begin
      b_hot <= grant;
      if (|grant) begin
        b_link     <= {grant[2] || grant[3], grant[1] || grant[3]};
        last_grant <= {grant[2] || grant[3], grant[1] || grant[3]};
      end
    end

  assign b_word = skid_word0[b_link];

  // stage B's word kind, per link
  logic [3:0] b_head_hot, b_data_hot, b_end_hot;

  for (genvar i = 0; i < 4; i++) begin : g_pop
    assign skid_pop[i]   = b_hot[i];
    assign b_head_hot[i] = b_hot[i] && skid_word0[i].kind == LF_HEAD;
    assign b_data_hot[i] = b_hot[i] && skid_word0[i].kind == LF_DATA;
    assign b_end_hot[i]  = b_hot[i] && skid_word0[i].kind == LF_END;
  end

  assign lookup_valid = |b_head_hot;
  assign lookup_key   = b_head.session;
  assign lookup_tag   = b_link;
  assign out_push     = |b_data_hot;
  assign out_new      = {b_link, ring_ptr[b_link], b_word.body};

  // done queues, one LUT RAM for all links
  localparam int ENTRY_BITS = 6 + 16 + $bits(desc_t) + 16;

  (* ram_style = "distributed" *) logic [ENTRY_BITS-1:0] queue [4 << QUEUE_LOG2];
  desc_t                 new_desc;
  logic [ENTRY_BITS-1:0] new_entry;

  always_comb begin
    new_desc            = '0;
    new_desc.addr       = {b_link, start_ptr[b_link]};
    new_desc.len        = b_end.len;
    new_desc.flow       = flow[b_link];
    new_desc.arrival    = b_end.arrival;
    new_desc.first_cont = b_end.first_cont;
    new_desc.last_open  = b_end.last_open;
    new_desc.last_off   = b_end.last_off;
  end

  logic [3:0]        enqueue_hot;
  end_status_e [3:0] skid_status;

  for (genvar i = 0; i < 4; i++) begin : g_enqueue
    /* verilator lint_off UNUSEDSIGNAL */
    lf_end_t word_end;
    /* verilator lint_on UNUSEDSIGNAL */
    assign word_end       = lf_end_t'(skid_word0[i].body);
    assign skid_status[i] = word_end.status;
    assign enqueue_hot[i] = b_end_hot[i] && frame_open[i] && !doomed[i] && !sram_flush
                            && skid_status[i] == END_GOOD && hit[i];
  end

  assign new_entry = {pw[b_link], seq[b_link], new_desc, last_tag[b_link]};

  logic [QUEUE_LOG2-1:0] b_tail;

  assign b_tail = QUEUE_LOG2'(queue_tail[b_link]);

  // An end word is granted only while its queue has room, so the slot at the tail is free. It is
  // written at every end word and only the tail's advance keeps the entry, which keeps the flush
  // and the session checks out of the RAM's write enable.
  always_ff @(posedge clk)
    if (|b_end_hot) queue[{b_link, b_tail}] <= new_entry;

  // frame bookkeeping, one block per link
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) write_index <= '0;
    else if (out_push) write_index <= write_index + 1'b1;

  for (genvar i = 0; i < 4; i++) begin : g_frame
    /* verilator lint_off UNUSEDSIGNAL */
    lf_head_t word_head;
    /* verilator lint_on UNUSEDSIGNAL */

    assign word_head = lf_head_t'(skid_word0[i].body);

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        frame_open[i]  <= 1'b0;
        doomed[i]      <= 1'b0;
        lookup_busy[i] <= 1'b0;
        hit[i]         <= 1'b0;
        pw[i]          <= '0;
        seq[i]         <= '0;
        flow[i]        <= '0;
        ring_ptr[i]    <= '0;
        start_ptr[i]   <= '0;
        last_tag[i]    <= '0;
        queue_tail[i]  <= '0;
        end_event[i]   <= 1'b0;
        end_code[i]    <= '0;
      end else begin
        end_event[i] <= 1'b0;

        if (result_valid && result_tag == 2'(i)) begin
          lookup_busy[i] <= 1'b0;
          hit[i]         <= result_hit;
          pw[i]          <= result_pw;
        end

        if (b_head_hot[i]) begin
          lookup_busy[i] <= 1'b1;
          frame_open[i]  <= 1'b1;
          doomed[i]      <= 1'b0;
          seq[i]         <= word_head.seq;
          flow[i]        <= word_head.flow;
          start_ptr[i]   <= ring_ptr[i];
          if (frame_open[i]) begin
            end_event[i] <= 1'b1;
            end_code[i]  <= CNT_DMA_ABORTED;
          end
        end

        if (b_data_hot[i]) begin
          ring_ptr[i] <= ring_ptr[i] + 1'b1;
          last_tag[i] <= write_index + 1'b1;
        end

        if (b_end_hot[i]) begin
          frame_open[i] <= 1'b0;
          // A queued frame is counted when it leaves the queue.
          if (frame_open[i] && !enqueue_hot[i]) begin
            end_event[i] <= 1'b1;
            if (doomed[i] || sram_flush || skid_status[i] == END_ABORTED)
              end_code[i] <= CNT_DMA_ABORTED;
            else if (skid_status[i] != END_GOOD)
              end_code[i] <= CNT_DMA_BAD;
            else
              end_code[i] <= CNT_DMA_SESSION;
          end
        end

        if (enqueue_hot[i]) queue_tail[i] <= queue_tail[i] + 1'b1;

        // A reset of the SRAM side drops the writes it had not retired, so every
        // open frame is finished as aborted.
        if (sram_flush) doomed[i] <= 1'b1;

        // A reset of a link FIFO takes the rest of the open frame with it.
        if (lf_held[i] && !held_last[i]) begin
          if (frame_open[i] && !b_end_hot[i]) begin
            end_event[i] <= 1'b1;
            end_code[i]  <= CNT_DMA_ABORTED;
          end else if (b_head_hot[i]) begin
            end_event[i] <= 1'b1;
            end_code[i]  <= CNT_DMA_ABORTED;
          end
          frame_open[i] <= 1'b0;
        end
      end
  end

  // release scanner
  // One link per cycle in four stages: the first registers the read address of the link's
  // oldest entry, the second reads it, the third compares its tag with the retired counts, which
  // come from the SRAM side across the chip, and the fourth hands it over. A link comes round
  // every four cycles, and its head moves at the end of the fourth stage, just in time for the
  // next read of it.
  logic [1:0]            scan, read_link, check_link, take_link;
  logic                  read_valid, check_valid, take_valid;
  logic [5:0]            read_addr;
  logic [ENTRY_BITS-1:0] check_entry;
  logic [ENTRY_BITS-1:16] take_entry;
  logic                  check_retired, take_retired, check_take, check_drop, out_free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]           margin_a, margin_b;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      scan        <= '0;
      read_link   <= '0;
      read_valid  <= 1'b0;
      check_link  <= '0;
      check_valid <= 1'b0;
      take_link   <= '0;
      take_valid  <= 1'b0;
    end else begin
      scan        <= scan + 1'b1;
      read_link   <= scan;
      read_valid  <= queue_head[scan] != queue_tail[scan];
      check_link  <= read_link;
      check_valid <= read_valid;
      take_link   <= check_link;
      take_valid  <= check_valid;
    end

  always_ff @(posedge clk) begin
    read_addr    <= {scan, QUEUE_LOG2'(queue_head[scan])};
    check_entry  <= queue[read_addr];
    take_entry   <= check_entry[ENTRY_BITS-1:16];
    take_retired <= check_retired;
  end

  assign margin_a      = retired_count_a - check_entry[15:0];
  assign margin_b      = retired_count_b - check_entry[15:0];
  assign check_retired = !margin_a[15] && !margin_b[15];
  // A new descriptor is taken only into an empty output register, so the
  // reorder engine's ready, which is deep in its issue logic, only clears
  // arr_valid. A handover then takes two cycles, far above the arrival rate.
  assign out_free      = !arr_valid;
  assign check_drop    = take_valid && dropping[take_link];
  assign check_take    = take_valid && !dropping[take_link] && take_retired && out_free && !sram_flush;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      queue_head    <= '0;
      drop_until    <= '0;
      dropping      <= '0;
      arr_valid     <= 1'b0;
      release_event <= '0;
      release_code  <= '0;
    end else begin
      release_event <= '0;

      if (arr_valid && arr_ready) arr_valid <= 1'b0;

      if (check_take || check_drop) begin
        queue_head[take_link]    <= queue_head[take_link] + 1'b1;
        release_event[take_link] <= 1'b1;
        release_code[take_link]  <= check_take ? CNT_DMA_GOOD : CNT_DMA_ABORTED;
      end
      if (check_take) arr_valid <= 1'b1;

      for (int i = 0; i < 4; i++)
        if (dropping[i] && (queue_head[i] == drop_until[i] ||
            (check_drop && take_link == 2'(i) && queue_head[i] + 1'b1 == drop_until[i])))
          dropping[i] <= 1'b0;

      // Frames already queued when the SRAM side was reset are dropped one
      // by one, so each is counted.
      if (sram_flush) begin
        for (int i = 0; i < 4; i++) begin
          drop_until[i] <= queue_tail[i];
          dropping[i]   <= queue_tail[i] != queue_head[i];
        end
      end
    end

  always_ff @(posedge clk)
    if (check_take) {arr_pw, arr_seq, arr_desc} <= take_entry;

endmodule
