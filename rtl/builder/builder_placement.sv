// Subcarrier placement of one channel's codewords
//
// A codeword is laid on the symbol's data subcarriers in its own profile's bit-loading map,
// from the subcarrier after the end of the previous codeword. We read one map word (nine
// subcarriers) a cycle, mask the subcarriers outside the codeword and the symbol, form the
// prefix sums and compare them with the coded bits still to place. A symbol's descriptor is
// queued at the pick of the first codeword that starts in it, or once the walk has passed the
// symbol's last subcarrier when no codeword starts there.
module builder_placement
  import rphy_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        clear,

  input  logic        restart,
  input  logic [7:0]  restart_symbol,
  input  logic [12:0] subcarriers,
  input  logic [7:0]  asic_symbol,

  input  logic        job_start,
  input  logic [3:0]  job_profile,
  input  logic [13:0] job_bits,
  input  logic [15:0] job_seq,
  output logic        busy,
  output logic [3:0]  walk_profile,
  output logic        done,
  output logic [16:0] span,

  output logic [8:0]  map_addr,
  input  logic        map_hold,
  input  logic [35:0] map_word,

  output logic        desc_valid,
  input  logic        desc_ready,
  output fw_symbol_t  desc,
  output logic        symbol_queued,
  output logic        symbol_late
);

  // The walk stays less than this many symbols ahead of the ASIC, so that an 8-bit symbol
  // number in a descriptor is never ambiguous. A walk left behind by an ASIC stall reads as
  // 128 or more ahead and is never held, or it would wait for the symbol count to wrap.
  localparam logic [7:0] AHEAD_LIMIT = 8'd100;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic [3:0]  low;
    logic [3:0]  high;
    logic [8:0]  word;
    logic [12:0] base;
    logic [7:0]  symbol;
  } tag_t;

  // position of the next codeword start
  logic [7:0]  next_symbol;
  logic [8:0]  next_word;
  logic [12:0] next_base;
  logic [3:0]  next_low;
  logic [12:0] next_count;

  // issue stage
  logic        issue_active;
  logic [8:0]  issue_word;
  logic [12:0] issue_base;
  logic [3:0]  issue_low;
  logic [7:0]  issue_symbol;
  logic [12:0] issue_count;
  logic [12:0] issue_base_next;
  logic [3:0]  issue_left;
  logic        issue_last;
  logic        issue;
  logic        kill;
  logic [3:0]  queue_count;
  logic [7:0]  issue_ahead;

  assign issue_base_next = issue_base + 13'd9;
  assign issue_left      = 4'(issue_count - 13'd1 - issue_base);
  assign issue_last      = issue_base_next >= issue_count;
  assign issue_ahead     = issue_symbol - asic_symbol;
  assign issue           = issue_active && !map_hold && queue_count <= 4'd1 &&
                           (issue_ahead < AHEAD_LIMIT || issue_ahead[7]);
  assign map_addr        = issue_word;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issue_active <= 1'b0;
      issue_word   <= '0;
      issue_base   <= '0;
      issue_low    <= '0;
      issue_symbol <= '0;
      issue_count  <= 13'd4096;
    end else if (clear || kill) begin
      issue_active <= 1'b0;
    end else if (job_start) begin
      issue_active <= 1'b1;
      issue_word   <= next_word;
      issue_base   <= next_base;
      issue_low    <= next_low;
      issue_symbol <= next_symbol;
      issue_count  <= next_count;
    end else if (issue) begin
      issue_low <= '0;
      if (issue_last) begin
        issue_word   <= '0;
        issue_base   <= '0;
        issue_symbol <= issue_symbol + 8'd1;
        issue_count  <= subcarriers;
      end else begin
        issue_word <= issue_word + 9'd1;
        issue_base <= issue_base_next;
      end
    end
  end

  // tags follow the map read
  tag_t issue_tag;
  tag_t read_tag;
  tag_t group_tag;
  tag_t word_tag;

  always_comb begin
    issue_tag        = '0;
    issue_tag.valid  = issue;
    issue_tag.last   = issue_last;
    issue_tag.low    = issue_low;
    issue_tag.high   = issue_last ? issue_left : 4'd8;
    issue_tag.word   = issue_word;
    issue_tag.base   = issue_base;
    issue_tag.symbol = issue_symbol;
  end

  // mask and pair sums
  tag_t       mask_tag;
  logic [4:0][3:0] load_even;
  logic [4:0] pair_01, pair_45;
  logic [5:0] quad_0123, quad_4567;

  always_ff @(posedge core_clk) begin
    logic [3:0] load [9];
    for (int i = 0; i < 9; i++)
      load[i] = (4'(i) >= word_tag.low && 4'(i) <= word_tag.high) ?
                map_word[4*i +: 4] : 4'd0;
    for (int i = 0; i < 5; i++) load_even[i] <= load[2*i];
    pair_01   <= 5'(load[0]) + 5'(load[1]);
    pair_45   <= 5'(load[4]) + 5'(load[5]);
    quad_0123 <= 6'(5'(load[0]) + 5'(load[1])) + 6'(5'(load[2]) + 5'(load[3]));
    quad_4567 <= 6'(5'(load[4]) + 5'(load[5])) + 6'(5'(load[6]) + 5'(load[7]));
  end

  // Prefix sums, and the lanes before the word's last one. The sums are a bit wider than nine
  // loads of 12 need, so that a word of unclamped loads (a map RAM never written) still sums
  // exactly and the compares below stay a thermometer code.
  tag_t       sum_tag;
  logic [8:0][7:0] prefix;
  logic [7:0] below_high;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) below_high[i] <= 4'(i) < mask_tag.high;
    prefix[0] <= 8'(load_even[0]);
    prefix[1] <= 8'(pair_01);
    prefix[2] <= 8'(pair_01) + 8'(load_even[1]);
    prefix[3] <= 8'(quad_0123);
    prefix[4] <= 8'(quad_0123) + 8'(load_even[2]);
    prefix[5] <= 8'(quad_0123) + 8'(pair_45);
    prefix[6] <= 8'(quad_0123) + 8'(pair_45) + 8'(load_even[3]);
    prefix[7] <= 8'(quad_0123) + 8'(quad_4567);
    prefix[8] <= 8'(quad_0123) + 8'(quad_4567) + 8'(load_even[4]);
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_tag  <= '0;
      group_tag <= '0;
      word_tag  <= '0;
      mask_tag  <= '0;
      sum_tag   <= '0;
    end else begin
      read_tag  <= issue_tag;
      group_tag <= read_tag;
      word_tag  <= group_tag;
      mask_tag  <= word_tag;
      sum_tag   <= mask_tag;
      if (clear || kill) begin
        read_tag.valid  <= 1'b0;
        group_tag.valid <= 1'b0;
        word_tag.valid  <= 1'b0;
        mask_tag.valid  <= 1'b0;
        sum_tag.valid   <= 1'b0;
      end
    end
  end

  // compare with the bits still to place
  logic [13:0] remaining;
  logic        compare_valid;
  logic [8:0]  hit;
  logic [4:0]  lanes_used;
  logic [16:0] span_next;

  // The end of a codeword is acted on one stage after the compare, so that the end lane and the
  // symbol end stay out of the compare path. The word behind the end is dropped by the kill.
  // the first lane is only needed before the compare
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        end_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  end_hit;
  logic [3:0]  end_lane;
  logic        end_early;
  logic        symbol_end;

  assign compare_valid = sum_tag.valid && !kill;

  always_comb
    for (int i = 0; i < 9; i++)
      hit[i] = compare_valid && remaining[13:8] == 6'd0 && prefix[i] >= remaining[7:0];

  // Loads are never negative, so the prefix sums never fall and the hits form a thermometer code
  // that is set from the end lane up. The last lane alone tells whether the codeword ends, and a hit
  // before the word's last lane tells that it ends before the symbol does.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      end_tag   <= '0;
      end_hit   <= '0;
      end_early <= 1'b0;
      kill      <= 1'b0;
    end else begin
      end_tag       <= sum_tag;
      end_tag.valid <= compare_valid && !clear;
      end_hit       <= hit;
      end_early     <= |(hit[7:0] & below_high);
      kill          <= hit[8] && !clear;
    end
  end

  // end lane of the thermometer code, 8 when nothing hit
  always_comb begin
    end_lane[3] = !end_hit[7];
    end_lane[2] = !end_hit[3] && end_hit[7];
    end_lane[1] = (!end_hit[1] && end_hit[3]) || (!end_hit[5] && end_hit[7]);
    end_lane[0] = (!end_hit[0] && end_hit[1]) || (!end_hit[2] && end_hit[3]) ||
                  (!end_hit[4] && end_hit[5]) || (!end_hit[6] && end_hit[7]);
  end

`ifndef SYNTHESIS
  // checked only once a reset has been seen, because the registers start with random values
  bit reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) reset_seen <= 1'b1;

  always @(posedge core_clk)
    if (reset_seen)
      for (int i = 0; i < 8; i++)
        if (end_hit[i] && !end_hit[i+1])
          $error("builder_placement: end hits are not a thermometer code (%b)", end_hit);
`endif

  assign symbol_end = end_tag.valid && end_tag.last && !end_early;

  // The span adds whole words and the lanes after the end are taken off afterwards, which keeps
  // the end lane out of the adder path.
  logic [16:0] span_sum;
  logic [3:0]  span_trim;

  assign lanes_used = 5'(sum_tag.high) - 5'(sum_tag.low) + 5'd1;
  assign span_next  = (span_sum > 17'h1FFFF - 17'd9) ? 17'h1FFFF : span_sum + 17'(lanes_used);
  assign span       = span_sum - 17'(span_trim);

  // A codeword that starts a symbol queues the symbol's descriptor in the cycle of its pick, so
  // that the descriptor leaves ahead of the codeword. Queued at the symbol's end instead, it waited
  // behind a codeword already on its way and could reach the ASIC after the symbol began.
  logic        first_queued;
  logic        start_push;
  logic        end_push;

  assign start_push = job_start && !first_queued && !clear;
  assign end_push   = symbol_end && !first_queued && !clear;

  fw_symbol_t  closed;
  always_comb begin
    closed = '0;
    if (start_push) begin
      closed.symbol     = next_symbol;
      closed.has_first  = 1'b1;
      closed.subcarrier = next_base + 13'(next_low);
      closed.seq        = job_seq;
    end else begin
      closed.symbol     = end_tag.symbol;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy             <= 1'b0;
      walk_profile     <= '0;
      done             <= 1'b0;
      span_sum         <= '0;
      span_trim        <= '0;
      remaining        <= '0;
      next_symbol      <= '0;
      next_word        <= '0;
      next_base        <= '0;
      next_low         <= '0;
      next_count       <= 13'd4096;
      first_queued     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        busy         <= 1'b0;
        first_queued <= 1'b0;
        if (restart) begin
          next_symbol <= restart_symbol;
          next_word   <= '0;
          next_base   <= '0;
          next_low    <= '0;
          next_count  <= subcarriers;
        end
      end else if (job_start) begin
        busy         <= 1'b1;
        walk_profile <= job_profile;
        remaining    <= job_bits;
        span_sum     <= '0;
        span_trim    <= '0;
        first_queued <= 1'b1;
      end else begin
        // compare stage
        if (compare_valid) begin
          span_sum  <= span_next;
          remaining <= remaining - 14'(prefix[8]);
        end

        // end stage
        if (symbol_end) first_queued <= 1'b0;
        if (kill) begin
          busy      <= 1'b0;
          done      <= 1'b1;
          span_trim <= end_tag.high - end_lane;
          if (symbol_end) begin
            next_symbol <= end_tag.symbol + 8'd1;
            next_word   <= '0;
            next_base   <= '0;
            next_low    <= '0;
            next_count  <= subcarriers;
          end else if (end_lane == 4'd8) begin
            next_symbol <= end_tag.symbol;
            next_word   <= end_tag.word + 9'd1;
            next_base   <= end_tag.base + 13'd9;
            next_low    <= '0;
          end else begin
            next_symbol <= end_tag.symbol;
            next_word   <= end_tag.word;
            next_base   <= end_tag.base;
            next_low    <= end_lane + 4'd1;
          end
        end
      end
    end
  end

  // descriptor queue
  fw_symbol_t  queue [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_push;
  logic        queue_pop;
  logic [7:0]  closed_ahead;

  assign queue_push    = start_push || end_push;
  assign queue_pop     = desc_valid && desc_ready;
  assign desc_valid    = queue_count != 4'd0;
  assign desc          = queue[queue_head];
  assign closed_ahead  = closed.symbol - asic_symbol;

  always_ff @(posedge core_clk) begin
    if (queue_push) queue[queue_tail] <= closed;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      symbol_queued <= 1'b0;
      symbol_late   <= 1'b0;
    end else begin
      symbol_queued <= queue_push;
      symbol_late   <= queue_push && (closed_ahead == 8'd0 || closed_ahead[7]);
      if (clear) begin
        queue_head  <= '0;
        queue_tail  <= '0;
        queue_count <= '0;
      end else begin
        if (queue_push) queue_tail <= queue_tail + 3'd1;
        if (queue_pop)  queue_head <= queue_head + 3'd1;
        queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      end
    end
  end

endmodule
