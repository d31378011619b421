// Profile scheduler and credit of one channel
//
// A seven-stage pipeline finds, among the profiles that may send now, the one whose oldest
// byte has waited longest. A pick is taken when the packer and the walk have both been idle
// for the settling time and fewer than six codewords are outstanding. Every outstanding
// codeword's span in subcarriers is kept, so that fill, stuffing and the cover window of the
// five newest credits follow how long the ASIC's queue will last rather than how many codewords
// it holds.
module builder_scheduler
  import rphy_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       clear,
  input  logic                       run,

  input  logic [15:0]                now_us,
  input  logic [PROFILES-1:0][16:0]  q_bytes,
  input  logic [PROFILES-1:0][15:0]  q_time,
  input  logic [8:0]                 pool_pages_used,
  input  logic [PROFILES-1:0]        active,
  input  logic                       active_load,

  input  logic [15:0]                close_timeout,
  input  logic [15:0]                age_limit,
  input  logic [8:0]                 watermark,
  input  logic [3:0]                 fill_profile,
  input  logic [15:0]                fill_time,
  input  logic [12:0]                subcarriers,
  input  logic [15:0]                symbol_period,

  input  logic                       rebase,
  input  logic [7:0]                 consumed,

  input  logic                       accept,
  output logic                       job_valid,
  output logic                       job_fill,
  output logic                       job_short,
  output logic                       job_stuffed,
  output logic [3:0]                 job_profile,
  output logic [10:0]                job_length,
  output logic [10:0]                job_info_len,
  output logic [13:0]                job_bits,
  output logic [15:0]                job_seq,
  output logic [15:0]                job_arrival,

  input  logic                       walk_done,
  input  logic [16:0]                walk_span,

  output logic [3:0]                 outstanding,
  output logic [2:0]                 short_outstanding,
  output logic [19:0]                held,
  output logic [16:0]                threshold,
  output logic                       fill_wanted
);

  localparam int CREDIT      = 6;
  localparam int SETTLE      = 12;

  // The queue state of the profile buffer and the wait of each head are registered before any
  // use, so the paths from the profile buffer and the time base end in this first register.
  logic [PROFILES-1:0][16:0] queued_bytes;
  logic [PROFILES-1:0][15:0] queued_time;
  logic [PROFILES-1:0][15:0] waited;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PROFILES; p++) begin
      queued_bytes[p] <= q_bytes[p];
      queued_time[p]  <= q_time[p];
      waited[p]       <= now_us - q_time[p];
    end
  end

  // The limits are registered again here, because their registers sit beside the bus decode and
  // the timeouts fan out to sixteen compares each. A write takes effect a cycle later.
  logic [15:0] close_limit, age_bound;
  logic [8:0]  watermark_local;

  always_ff @(posedge core_clk) begin
    close_limit     <= close_timeout;
    age_bound       <= age_limit;
    watermark_local <= watermark;
  end

  // stage 1: per-profile state
  logic [PROFILES-1:0]       full;
  logic [PROFILES-1:0]       timed_out;
  logic [PROFILES-1:0]       over_age;
  logic [PROFILES-1:0]       very_old;
  logic [PROFILES-1:0]       live;
  logic [PROFILES-1:0][15:0] age;
  logic [PROFILES-1:0][10:0] bytes;
  logic [PROFILES-1:0][15:0] arrival;
  logic                      any_full;
  logic                      below;
  logic [PROFILES-1:0]       picked;
  logic [PROFILES-1:0]       holds_full;
  logic [PROFILES-1:0]       fits;
  logic [10:0]               fit_bytes;

  // A full codeword's worth is a constant compare, kept out of the carry chains
  function automatic logic at_least(input logic [16:0] count, input logic [16:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 17; i++)
      result = limit[i] ? count[i] && result : count[i] || result;
    return result;
  endfunction

  always_comb
    for (int p = 0; p < PROFILES; p++)
      holds_full[p] = at_least(queued_bytes[p], 17'(CW_DATA_BYTES));

  // Ages are kept sticky once they pass half the 16-bit range, so a head that waits through a
  // long ASIC stall still reads as old after now_us wraps.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      full      <= '0;
      fits      <= '0;
      timed_out <= '0;
      over_age  <= '0;
      very_old  <= '0;
      live      <= '0;
      any_full  <= 1'b0;
      below     <= 1'b0;
    end else begin
      for (int p = 0; p < PROFILES; p++) begin
        logic        queued;
        logic [15:0] head_wait;
        queued    = queued_bytes[p] != 17'd0 && active[p] && !clear;
        head_wait = waited[p];
        full[p] <= queued && holds_full[p];
        live[p] <= queued;
        if (!queued || picked[p]) begin
          timed_out[p] <= 1'b0;
          over_age[p]  <= 1'b0;
          very_old[p]  <= 1'b0;
        end else begin
          if (head_wait >= close_limit)   timed_out[p] <= 1'b1;
          if (head_wait >= age_bound)     over_age[p]  <= 1'b1;
          if (head_wait[15])              very_old[p]  <= 1'b1;
        end
      end
      any_full <= 1'b0;
      for (int p = 0; p < PROFILES; p++)
        if (holds_full[p] && active[p]) any_full <= 1'b1;
      for (int p = 0; p < PROFILES; p++)
        fits[p] <= bytes[p] >= fit_bytes;
      below <= pool_pages_used < watermark_local;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PROFILES; p++) begin
      age[p]     <= very_old[p] ? 16'hFFFF : waited[p];
      bytes[p]   <= holds_full[p] ? 11'(CW_DATA_BYTES) : 11'(queued_bytes[p]);
      arrival[p] <= queued_time[p];
    end
  end

  // stages 2 to 6: eligibility, then a tournament of one comparison a stage
  typedef struct packed {
    logic        valid;
    logic [15:0] age;
    logic [3:0]  index;
  } candidate_t;

  // The right-hand candidate wins only when strictly older, so the lower profile wins a tie.
  function automatic candidate_t older(input candidate_t left, input candidate_t right);
    return {right.valid, right.age} > {left.valid, left.age} ? right : left;
  endfunction

  logic                need_fill;
  logic [PROFILES-1:0] may_shorten;
  logic [PROFILES-1:0] eligible;
  candidate_t          round_16 [PROFILES];
  candidate_t          round_8  [8];
  candidate_t          round_4  [4];
  candidate_t          round_2  [2];
  // the winner's age is only needed inside the tournament
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t          best;
  /* verilator lint_on UNUSEDSIGNAL */

  // When the ASIC needs fill, every profile with queued bytes is eligible, and one that may not
  // shorten yet, or whose shortened codeword does not fit the cover window, sends its bytes
  // stuffed to full length in place of the fill codeword.
  always_comb
    for (int p = 0; p < PROFILES; p++) begin
      may_shorten[p] = timed_out[p] && (below || over_age[p] || !any_full);
      eligible[p]    = full[p] || (may_shorten[p] && fits[p]) || (need_fill && live[p]);
    end

  // A candidate's index resets to the lowest index of its slot, so the bits that the slot fixes
  // are constants and are removed. Reset to zero, they were registers with equal inputs in both
  // channels, and synthesis joined them into one register that drove both tournaments.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int p = 0; p < PROFILES; p++) round_16[p] <= {1'b0, 16'd0, 4'(p)};
      for (int i = 0; i < 8; i++) round_8[i] <= {1'b0, 16'd0, 4'(2 * i)};
      for (int i = 0; i < 4; i++) round_4[i] <= {1'b0, 16'd0, 4'(4 * i)};
      for (int i = 0; i < 2; i++) round_2[i] <= {1'b0, 16'd0, 4'(8 * i)};
      best <= '0;
    end else begin
      for (int p = 0; p < PROFILES; p++) begin
        candidate_t entry;
        entry.valid = eligible[p] && !clear;
        entry.age   = age[p];
        entry.index = 4'(p);
        round_16[p] <= entry;
      end
      for (int i = 0; i < 8; i++) round_8[i] <= older(round_16[2*i], round_16[2*i+1]);
      for (int i = 0; i < 4; i++) round_4[i] <= older(round_8[2*i], round_8[2*i+1]);
      for (int i = 0; i < 2; i++) round_2[i] <= older(round_4[2*i], round_4[2*i+1]);
      best <= clear ? '0 : older(round_2[0], round_2[1]);
    end
  end

  // stage 7: the winner's queue as it stands now
  logic        winner_valid;
  logic [3:0]  winner;
  logic        winner_full;
  logic        winner_short;
  logic        winner_fits;
  logic [10:0] winner_bytes;
  logic [15:0] winner_arrival;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      winner_valid   <= 1'b0;
      winner         <= '0;
      winner_full    <= 1'b0;
      winner_short   <= 1'b0;
      winner_fits    <= 1'b0;
      winner_bytes   <= '0;
      winner_arrival <= '0;
    end else begin
      winner_valid   <= best.valid && live[best.index] && !clear;
      winner         <= best.index;
      winner_full    <= full[best.index];
      winner_short   <= may_shorten[best.index];
      winner_fits    <= fits[best.index];
      winner_bytes   <= bytes[best.index];
      winner_arrival <= arrival[best.index];
    end
  end

  // fill profile, or the lowest active one when it is not active
  logic       fill_ok;
  logic [3:0] fill_choice;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fill_ok     <= 1'b0;
      fill_choice <= '0;
    end else begin
      fill_ok     <= active[fill_profile] || active != '0;
      fill_choice <= fill_profile;
      if (!active[fill_profile])
        for (int p = PROFILES - 1; p >= 0; p--)
          if (active[p]) fill_choice <= 4'(p);
    end
  end

  // outstanding codewords
  logic [7:0]  sent;
  logic [7:0]  acked;
  logic [16:0] spans [8];
  logic [7:0]  shortened;
  logic [7:0]  long_span;
  logic [16:0] threshold_last;
  logic [7:0]  known;
  logic [19:0] held_total;
  logic        consume;
  logic [16:0] consume_span;
  logic        rebase_taken;
  logic [7:0]  rebase_count;
  logic        span_valid;
  logic [16:0] span_value;
  logic [16:0] oldest_span;

  assign outstanding = 4'(sent - acked);
  assign oldest_span = known[acked[2:0]] ? spans[acked[2:0]] : 17'd0;

  // The credit inputs only reach registered decisions, which adds one cycle of credit latency.
  // A consume is decided at most every other cycle, so that the decision never sees an acked
  // count that it has already moved.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rebase_taken <= 1'b0;
      rebase_count <= '0;
      consume      <= 1'b0;
      consume_span <= '0;
      span_valid   <= 1'b0;
      span_value   <= '0;
      threshold_last   <= '1;
    end else begin
      rebase_taken <= rebase;
      rebase_count <= consumed;
      consume      <= !consume && !rebase && !rebase_taken && acked != consumed && acked != sent &&
                      known[acked[2:0]];
      consume_span <= spans[acked[2:0]];
      span_valid   <= walk_done;
      span_value   <= walk_span;
      threshold_last   <= threshold;
    end
  end

  // Cover window over the five newest credits. An outstanding codeword counts its span up to the
  // cap, the smaller of half the threshold and a full codeword's least span, and a free credit
  // counts the cap. The window left after a pick, without the new codeword, becomes the fewest
  // data bytes that a shortened codeword needs to fit (its least span is its coded bits over 12),
  // and each profile compares its queue with that.
  localparam int FULL_LEAST_SPAN = (CW_CODED_BITS + 11) / 12;

  // The cap is at most a full codeword's least span, 1,350, so a term fits in 11 bits and the
  // sums in the widths below even for an 11-bit cap of 2,047.
  logic [15:0]       half;
  logic [10:0]       cap;
  logic [7:0]        in_flight;
  logic [10:0]       term [8];
  logic [12:0]       quad [2];
  logic [10:0]       oldest_term;
  logic [12:0]       free_cap;
  logic              at_five;
  logic [13:0]       kept;
  logic [12:0]       free_cap_kept;
  logic [14:0]       window_base;
  logic signed [17:0] shortfall;
  logic [14:0]       shortfall_bits;
  logic              window_met;
  logic              window_closed;

  assign half = threshold[16:1];

  always_ff @(posedge core_clk)
    cap <= half < 16'(FULL_LEAST_SPAN) ? half[10:0] : 11'(FULL_LEAST_SPAN);

  always_comb
    for (int i = 0; i < 8; i++)
      in_flight[i] = {1'b0, 3'(3'(i) - acked[2:0])} < outstanding;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int i = 0; i < 8; i++) term[i] <= '0;
      quad[0]        <= '0;
      quad[1]        <= '0;
      oldest_term    <= '0;
      free_cap       <= '0;
      at_five        <= 1'b0;
      kept           <= '0;
      free_cap_kept  <= '0;
      window_base    <= '0;
      shortfall      <= '0;
      shortfall_bits <= '0;
      window_met     <= 1'b0;
      window_closed  <= 1'b1;
      fit_bytes      <= 11'h7FF;
    end else begin
      for (int i = 0; i < 8; i++)
        term[i] <= !(in_flight[i] && known[i]) ? 11'd0 :
                   (|spans[i][16:11] || spans[i][10:0] >= cap) ? cap : spans[i][10:0];

      quad[0]     <= 13'(term[0]) + 13'(term[1]) + 13'(term[2]) + 13'(term[3]);
      quad[1]     <= 13'(term[4]) + 13'(term[5]) + 13'(term[6]) + 13'(term[7]);
      oldest_term <= term[acked[2:0]];
      at_five     <= outstanding == 4'(CREDIT - 1);
      case (outstanding)
        4'd0:    free_cap <= {cap, 2'b00};
        4'd1:    free_cap <= 13'(cap) + {1'b0, cap, 1'b0};
        4'd2:    free_cap <= {1'b0, cap, 1'b0};
        4'd3:    free_cap <= 13'(cap);
        default: free_cap <= '0;
      endcase

      kept           <= 14'(quad[0]) + 14'(quad[1]) - (at_five ? 14'(oldest_term) : 14'd0);
      free_cap_kept <= free_cap;
      window_base    <= 15'(kept) + 15'(free_cap_kept);

      // The coded bits short are needed only while the shortfall is at most the cap, so they are
      // taken from its low bits. Above the cap no shortened codeword fits.
      shortfall      <= $signed({1'b0, threshold}) - $signed({3'b000, window_base});
      shortfall_bits <= {shortfall[10:0], 3'b000} + {1'b0, shortfall[10:0], 2'b00};
      window_met     <= shortfall <= 0;
      window_closed  <= shortfall > $signed({7'd0, cap});

      if (window_met)
        fit_bytes <= '0;
      else if (window_closed)
        fit_bytes <= 11'h7FF;
      else if (shortfall_bits <= 15'(CW_PARITY_BITS + 16))
        fit_bytes <= '0;
      else
        fit_bytes <= 11'((shortfall_bits - 15'(CW_PARITY_BITS + 16) + 15'd7) >> 3);
    end
  end

  // pick
  logic       allow;
  logic       allow_last;
  logic       widened;
  logic       narrowed;
  logic       credit_ok;
  logic [3:0] settle;
  logic       pick;
  logic       take_data;
  logic       take_fill;
  logic       take_short;
  logic       take_stuffed;

  // Both flags are a cycle late. That is safe because the settling restarts at every consume
  // and keeps the next pick twelve cycles away from the end of a walk.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      need_fill <= 1'b0;
      credit_ok <= 1'b0;
    end else begin
      need_fill <= held < 20'(threshold);
      credit_ok <= outstanding < 4'(CREDIT);
    end
  end

  // The profile buffer limits a read-in while the held span, less the codeword being read in,
  // is below the threshold. That codeword is the newest and counts in the held span once its
  // walk ends, but none of it has reached the ASIC.
  // The newest span is kept as the walk gives it and cleared at the next pick, a cycle behind
  // the span table, so that it meets the held span in the same cycle.
  logic [16:0] newest_walked;
  logic [16:0] newest_span;
  logic        read_wanted;
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      newest_walked <= '0;
      newest_span   <= '0;
      read_wanted   <= 1'b1;
    end else begin
      if (rebase_taken || take_data || take_fill) newest_walked <= '0;
      else if (span_valid)                        newest_walked <= span_value;
      newest_span <= (outstanding >= 4'd2) ? newest_walked : 17'd0;
      read_wanted <= held - 20'(newest_span) < 20'(threshold);
    end
  end
  assign fill_wanted = read_wanted;

  // The tournament shows flags six cycles old. A partial winner that the current flags no longer
  // allow is therefore not taken, and the settling starts again, so that a shortened codeword
  // that no longer fits the window is not sent stuffed while the held span is above the threshold.
  assign narrowed = winner_valid && !winner_full && !(winner_short && winner_fits) && !need_fill;

  // Every term of the pick is a register. The packer and the walk stay idle and the credit
  // only grows until we pick, and the settling restarts whenever the active set is reloaded,
  // so the winner, its queue and the fill choice are never older than the state they describe.
  // When the fill flag, which makes more profiles eligible, rises and no profile has won yet, the
  // pick is blocked and the settling starts again, because the tournament needs six cycles to
  // show them and fill would win meanwhile. A data pick is not held up, so the fill loop stays as
  // budgeted.
  assign allow        = need_fill;
  assign widened      = allow && !allow_last && !winner_valid;
  assign pick         = run && settle == 4'(SETTLE) && credit_ok && !widened && !narrowed;
  assign take_data    = pick && winner_valid;
  assign take_fill    = pick && !winner_valid && need_fill && fill_ok;
  assign take_short   = take_data && !winner_full && winner_short && winner_fits;
  assign take_stuffed = take_data && !winner_full && !take_short;

  always_comb begin
    picked = '0;
    if (take_data) picked[winner] = 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settle            <= '0;
      allow_last        <= '0;
      job_valid         <= 1'b0;
      job_fill          <= 1'b0;
      job_short         <= 1'b0;
      job_stuffed       <= 1'b0;
      job_profile       <= '0;
      job_length        <= '0;
      job_info_len      <= '0;
      job_bits          <= '0;
      job_seq           <= '0;
      job_arrival       <= '0;
      sent              <= '0;
      acked             <= '0;
      known             <= '0;
      shortened         <= '0;
      short_outstanding <= '0;
      held_total        <= '0;
      held              <= '0;
    end else begin
      job_valid <= 1'b0;

      allow_last <= allow;
      if (clear || !accept || job_valid || take_data || take_fill || active_load || widened || narrowed ||
          consume || threshold != threshold_last)
        settle <= '0;
      else if (settle != 4'(SETTLE))
        settle <= settle + 4'd1;

      if (take_data) begin
        job_valid    <= 1'b1;
        job_fill     <= 1'b0;
        job_short    <= take_short;
        job_stuffed  <= take_stuffed;
        job_profile  <= winner;
        job_length   <= winner_bytes;
        job_info_len <= take_short ? winner_bytes + 11'd2 : 11'(CW_INFO_BYTES);
        job_bits     <= take_short ? {winner_bytes + 11'd2, 3'b000} + 14'(CW_PARITY_BITS) : 14'(CW_CODED_BITS);
        job_arrival  <= winner_arrival;
      end else if (take_fill) begin
        job_valid    <= 1'b1;
        job_fill     <= 1'b1;
        job_short    <= 1'b0;
        job_stuffed  <= 1'b0;
        job_profile  <= fill_choice;
        job_length   <= '0;
        job_info_len <= 11'(CW_INFO_BYTES);
        job_bits     <= 14'(CW_CODED_BITS);
        job_arrival  <= now_us;
      end
      if (job_valid) job_seq <= job_seq + 16'd1;

      // credit and spans
      if (rebase_taken) begin
        sent       <= rebase_count;
        acked      <= rebase_count;
        known      <= '0;
        shortened  <= '0;
        held_total <= '0;
      end else begin
        logic [19:0] total;
        total = held_total;
        if (take_data || take_fill) begin
          sent                 <= sent + 8'd1;
          known[sent[2:0]]     <= 1'b0;
          shortened[sent[2:0]] <= take_short;
        end

        if (span_valid) begin
          spans[3'(sent - 8'd1)] <= span_value;
          known[3'(sent - 8'd1)] <= 1'b1;
          total = total + 20'(span_value);
        end

        if (consume) begin
          acked <= acked + 8'd1;
          shortened[acked[2:0]] <= 1'b0;
          total = total - 20'(consume_span);
        end
        held_total <= total;
      end
      short_outstanding <= 3'($countones(shortened & ~long_span));
      held <= (sent == acked) ? 20'd0 : held_total - 20'(oldest_span);
    end
  end

  // STATUS counts the outstanding shortened codewords that span less than half the threshold in
  // force, judged again whenever the threshold changes
  always_ff @(posedge core_clk)
    for (int i = 0; i < 8; i++)
      long_span[i] <= known[i] && {spans[i], 1'b0} >= 18'(threshold);

  // Fill threshold in subcarriers, fill_time x N_sc / symbol period, recomputed continuously
  // by shift and subtract so that no multiplier is needed.
  logic [4:0]  step;
  logic        dividing;
  logic [28:0] accumulator;
  logic [15:0] multiplicand;
  logic [12:0] multiplier;
  logic [15:0] divisor;
  logic [27:0] quotient;
  logic [15:0] partial;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      step        <= '0;
      dividing    <= 1'b0;
      accumulator <= '0;
      threshold   <= '1;
    end else if (!dividing) begin
      if (step == 5'd0) begin
        multiplicand <= fill_time;
        multiplier   <= subcarriers;
        divisor      <= symbol_period == 16'd0 ? 16'd1 : symbol_period;
        accumulator  <= '0;
        step         <= 5'd1;
      end else begin
        if (multiplier[12]) accumulator <= {accumulator[27:0], 1'b0} + 29'(multiplicand);
        else                accumulator <= {accumulator[27:0], 1'b0};
        multiplier <= {multiplier[11:0], 1'b0};
        if (step == 5'd13) begin
          step     <= 5'd0;
          dividing <= 1'b1;
          partial  <= '0;
        end else begin
          step <= step + 5'd1;
        end
      end
    end else begin
      logic [16:0] trial;
      trial = {partial[15:0], accumulator[28]};
      accumulator <= {accumulator[27:0], 1'b0};
      if (trial >= 17'(divisor)) begin
        partial  <= 16'(trial - 17'(divisor));
        quotient <= {quotient[26:0], 1'b1};
      end else begin
        partial  <= trial[15:0];
        quotient <= {quotient[26:0], 1'b0};
      end
      if (step == 5'd28) begin
        step      <= 5'd0;
        dividing  <= 1'b0;
        threshold <= 17'((trial >= 17'(divisor)) ? {quotient[27:0], 1'b1} : {quotient[27:0], 1'b0});
        if (quotient[27:16] != 12'd0) threshold <= '1;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

endmodule
