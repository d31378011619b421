// DEPI receiver of one link, in the PHY's receive clock. It finds each frame
// after its preamble, checks the FCS, parses the Ethernet, IPv4, UDP, L2TPv3
// and DEPI headers as the bytes go by, and streams the PSP payload into the
// link FIFO behind a head word as soon as the headers have passed. The
// segment table is checked on the fly, and the end word carries the status,
// the arrival time and the fragment flags. A frame that fails a header check
// never reaches the FIFO. Every frame ends with one counter event.
module depi_rx
  import rphy_pkg::*;
  import ingress_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic [7:0]  rx_byte_in,
  input  logic        rx_dv_in,
  input  logic        rx_er_in,
  input  logic        link_ok,
  input  logic [47:0] mac,
  input  logic [15:0] now_gray,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output lf_word_t    fifo_word,
  input  logic        fifo_held,

  output logic        event_toggle,
  output logic [4:0]  event_code
);

  localparam logic [15:0] UDP_L2TP = 16'd1701;

  // input register, placed near the parser rather than the pins
  // Every compare on a received byte is made on its way into this register,
  // so the parser's decisions see one flag per compare and never the byte.
  logic [7:0]  rx_byte;
  logic        rx_dv, rx_er;
  logic        byte_55, byte_d5, byte_00, byte_08, byte_81, byte_45, byte_11, byte_06, byte_a5;
  logic        low_zero, version_3, depi_wrong, udp_high, udp_low;
  logic [5:0]  mac_hit;
  logic [15:0] udp_expect;
  logic [31:0] crc_byte;

  always_ff @(posedge clk) begin
    rx_byte    <= rx_byte_in;
    rx_dv      <= rx_dv_in;
    rx_er      <= rx_er_in;
    byte_55    <= rx_byte_in == 8'h55;
    byte_d5    <= rx_byte_in == 8'hD5;
    byte_00    <= rx_byte_in == 8'h00;
    byte_08    <= rx_byte_in == 8'h08;
    byte_81    <= rx_byte_in == 8'h81;
    byte_45    <= rx_byte_in == 8'h45;
    byte_11    <= rx_byte_in == 8'd17;
    byte_06    <= rx_byte_in == UDP_L2TP[15:8];
    byte_a5    <= rx_byte_in == UDP_L2TP[7:0];
    low_zero   <= rx_byte_in[5:0] == 6'd0;
    version_3  <= rx_byte_in[3:0] == 4'd3;
    depi_wrong <= rx_byte_in[7] || !rx_byte_in[6];
    udp_high   <= rx_byte_in == udp_expect[15:8];
    udp_low    <= rx_byte_in == udp_expect[7:0];
    for (int k = 0; k < 6; k++)
      mac_hit[k] <= rx_byte_in == mac[47 - 8*k -: 8];
    // The CRC step is linear in the register and the byte, so the byte's
    // share is worked out here and the step itself reads the register alone.
    crc_byte   <= crc32_byte(32'h0, rx_byte_in);
  end

  // time base, Gray code from the core
  // The decode takes two registered steps of one LUT each: the XOR of each
  // bit with the bits above it in its nibble, then the parity of the higher
  // nibbles. A single step would be mapped as a chain of XORs.
  logic [15:0] now_seen, now_partial, now_rx;

  // The copy has no reset, as a new count is taken and decoded every cycle.
  sync_bit #(.WIDTH(16)) now_sync (.clk(clk), .reset_n(1'b1), .d(now_gray), .q(now_seen));

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++)
      now_partial[i] <= ^(now_seen[4*(i/4) +: 4] >> (i % 4));
    for (int i = 0; i < 16; i++)
      now_rx[i] <= ^(now_partial & (16'h1111 << (4*(i/4) + 4) | 16'(1) << i));
  end

  // framing
  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    FRAME,
    DISCARD
  } state_e;

  state_e      state;
  logic        in_frame, frame_end, frame_start, preamble_next;
  logic [31:0] crc;
  logic [3:0]  fcs_match;
  logic        er_seen;
  logic [10:0] frame_len;

  // The frame flags are registered a cycle ahead, from the state's next value
  // and the valid and byte on their way in, so the many registers that they
  // enable see a flip-flop and not the state decode.
  //   in_frame     state == FRAME && rx_dv
  //   frame_start  state == PREAMBLE && rx_dv && byte_d5
  //   frame_end    (state == FRAME || state == DISCARD) && !rx_dv
  // A preamble that stops without an SFD is not a frame and ends nothing.
  assign preamble_next = rx_dv && ((state == IDLE && link_ok && byte_55)
                                   || (state == PREAMBLE && !byte_d5 && byte_55));

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      in_frame    <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      in_frame    <= rx_dv_in && (frame_start || in_frame);
      frame_start <= rx_dv_in && rx_byte_in == 8'hD5 && preamble_next;
      frame_end   <= !rx_dv_in && rx_dv && !preamble_next;
    end

  // header parse
  logic        vlan;
  logic [17:0] eth_at;
  logic [38:0] ip_at;
  logic [15:0] ip_length;
  logic        fail_ethernet, fail_ip, fail_upper, length_wrong, payload_one, payload_none, segments_none;
  logic [7:0]  segments_less;
  logic        segments_one;
  logic [12:0] unclaimed_start;
  counter_e    fail_code;
  logic [7:0]  prev;
  logic        prev_08, prev_81, prev_06, prev_low_zero, prev_udp;
  logic [15:0] pair;
  logic        drop;
  counter_e    drop_reason;
  logic [10:0] ip_total;
  logic [16:0] checksum;
  logic        checksum_ok;
  logic [31:0] session;
  logic [2:0]  flow;
  logic [7:0]  segments;

  assign pair = {prev, rx_byte};

  logic pair_0800, pair_8100;
  assign pair_0800 = prev_08 && byte_00;
  assign pair_8100 = prev_81 && byte_00;

  // payload and segment table
  logic        head_sent, overflow, cut;
  logic        in_payload;
  logic [10:0] remaining;
  logic [10:0] payload_len;
  logic [2:0]  tail;
  logic [8:0]  table_left;
  logic        in_table, entry_first, entry_last, unclaimed_negative, table_ok;
  logic [7:0]  entries_left;
  logic [7:0]  entry_high;
  logic        table_bad;
  logic [12:0] unclaimed;
  logic [11:0] last_off;
  logic        first_cont, last_open;
  logic [2:0]  lane;
  logic [7:0]  lane_hot;
  logic [63:0] data_word;
  logic        payload_byte, last_byte;
  logic [13:0] entry_len;
  logic        entry_b, entry_e;

  // in_payload is set only in FRAME and cleared at every frame end, so it
  // stands in for the state here.
  assign payload_byte = in_payload && rx_dv;
  assign entry_b      = entry_high[7];
  assign entry_e      = entry_high[6];
  assign entry_len    = {entry_high[5:0], rx_byte};

  // FIFO write stage
  logic     w_fail, w_free;
  // A word to write is registered first and offered to the FIFO a cycle
  // later, so the FIFO side sees only registers.
  logic     want_head, want_data;
  logic     head_request, data_request, head_loads;
  lf_word_t data_word_out;
  logic [15:0] seq;
  logic     end_pending, head_refused, head_due;
  lf_word_t end_word, head_word, data_out;

  assign w_fail     = fifo_valid && !fifo_ready;
  assign w_free     = !fifo_valid || fifo_ready;
  assign head_loads = head_request && w_free && !end_pending;

  lf_word_t candidate;
  logic     candidate_valid;

  always_comb begin
    candidate_valid = 1'b1;
    if (head_request && !end_pending) candidate = head_word;
    else if (data_request && head_sent) candidate = data_word_out;
    else if (end_pending) candidate = end_word;
    else begin
      candidate       = data_word_out;
      candidate_valid = 1'b0;
    end
  end

  // head word
  always_comb begin
    lf_head_t head;
    head         = '0;
    head.flow    = flow;
    head.seq     = seq;
    head.session = session;
    head_word       = '0;
    head_word.kind  = LF_HEAD;
    head_word.body  = head;
  end

  // data word with the current byte in its lane
  logic [63:0] data_body;

  // Lanes above the current one are zero in data_word, because it is
  // cleared whenever a word leaves.
  always_comb begin
    for (int k = 0; k < 8; k++)
      data_body[8*k +: 8] = lane_hot[k] ? rx_byte : data_word[8*k +: 8];
    data_out       = '0;
    data_out.kind  = LF_DATA;
    data_out.spare = {3'b000, lane};
    data_out.body  = data_body;
  end

  // The head word is judged on the byte before it. No header check ends on
  // that byte, so only a receive error there can still stop the head.
  assign want_head = head_due && rx_dv;
  assign want_data = payload_byte && (head_sent || head_request) && !overflow && (lane_hot[7] || last_byte);

  // end status
  logic        length_ok, fcs_ok;
  end_status_e end_status;
  counter_e    end_reason;
  lf_end_t     end_body;

  logic        long_enough, too_long;
  logic        fin_length_ok, fin_table_ok, fin_overflow, fin_er, fin_head, finishing;

  // No byte enters the CRC between the frame end and the next SFD, so the
  // compare is registered in four parts in the cycle after the end and read
  // there by the end status.
  assign fcs_ok    = &fcs_match;
  assign length_ok = !in_payload && tail == 3'd4 && long_enough && !too_long;

  // The end status is decided a cycle after the frame ends, from checks
  // registered at the end, which keeps the compares off one long path.
  always_comb begin
    if (fin_overflow) begin
      end_status = END_ABORTED;
      end_reason = CNT_RX_OVERFLOW;
    end else if (fin_er) begin
      end_status = END_BAD;
      end_reason = CNT_RX_ERROR;
    end else if (!fcs_ok) begin
      end_status = END_BAD;
      end_reason = CNT_RX_FCS;
    end else if (!fin_length_ok) begin
      end_status = END_BAD;
      end_reason = CNT_RX_LENGTH;
    end else if (!fin_table_ok) begin
      end_status = END_BAD;
      end_reason = CNT_RX_TABLE;
    end else begin
      end_status = END_GOOD;
      end_reason = CNT_RX_GOOD;
    end

    end_body            = '0;
    end_body.status     = end_status;
    end_body.len        = payload_len;
    end_body.arrival    = now_rx;
    end_body.first_cont = first_cont;
    end_body.last_open  = last_open;
    end_body.last_off   = last_off[10:0];
  end

  // reason of a frame that ends without a head word
  logic     fin_cut, fin_drop, fin_framed;
  counter_e fin_reason, drop_code;

  always_comb begin
    if (fin_cut) drop_code = CNT_RX_CUT;
    else if (fin_drop) drop_code = fin_reason;
    else if (fin_er) drop_code = CNT_RX_ERROR;
    else if (fin_framed && !fcs_ok) drop_code = CNT_RX_FCS;
    else drop_code = CNT_RX_LENGTH;
  end

  // events
  logic     event_new;
  // Receive codes are all below 16, so the top bit is tied off before the
  // code crosses and is left unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  counter_e event_new_code;
  /* verilator lint_on UNUSEDSIGNAL */

  // main sequence
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state       <= IDLE;
      crc         <= '1;
      fcs_match   <= '0;
      er_seen     <= 1'b0;
      frame_len   <= '0;
      vlan        <= 1'b0;
      eth_at      <= '0;
      ip_at       <= '0;
      ip_length   <= '0;
      fail_ethernet <= 1'b0;
      fail_ip       <= 1'b0;
      fail_upper    <= 1'b0;
      fail_code   <= CNT_RX_LENGTH;
      length_wrong <= 1'b0;
      payload_one  <= 1'b0;
      payload_none <= 1'b0;
      segments_none <= 1'b0;
      segments_less <= '0;
      segments_one  <= 1'b0;
      unclaimed_start <= '0;
      prev        <= '0;
      prev_08       <= 1'b0;
      prev_81       <= 1'b0;
      prev_06       <= 1'b0;
      prev_low_zero <= 1'b0;
      prev_udp      <= 1'b0;
      drop        <= 1'b0;
      drop_reason <= CNT_RX_LENGTH;
      ip_total    <= '0;
      udp_expect  <= '0;
      checksum    <= '0;
      checksum_ok <= 1'b0;
      session     <= '0;
      flow        <= '0;
      segments    <= '0;
      head_sent   <= 1'b0;
      overflow    <= 1'b0;
      cut         <= 1'b0;
      in_payload  <= 1'b0;
      remaining   <= '0;
      last_byte   <= 1'b0;
      payload_len <= '0;
      tail        <= '0;
      table_left  <= '0;
      in_table    <= 1'b0;
      entries_left <= '0;
      entry_first <= 1'b0;
      entry_last  <= 1'b0;
      unclaimed_negative <= 1'b0;
      table_ok    <= 1'b0;
      entry_high  <= '0;
      table_bad   <= 1'b0;
      unclaimed   <= '0;
      last_off    <= '0;
      first_cont  <= 1'b0;
      last_open   <= 1'b0;
      lane        <= '0;
      lane_hot    <= 8'd1;
      data_word   <= '0;
      fifo_valid  <= 1'b0;
      fifo_word   <= '0;
      head_request <= 1'b0;
      data_request <= 1'b0;
      data_word_out <= '0;
      seq         <= '0;
      end_pending <= 1'b0;
      head_refused <= 1'b0;
      head_due     <= 1'b0;
      end_word    <= '0;
      event_new   <= 1'b0;
      event_new_code <= CNT_RX_GOOD;
      long_enough <= 1'b0;
      too_long    <= 1'b0;
      finishing   <= 1'b0;
      fin_head    <= 1'b0;
      fin_length_ok <= 1'b0;
      fin_table_ok  <= 1'b0;
      fin_overflow  <= 1'b0;
      fin_er        <= 1'b0;
      fin_cut       <= 1'b0;
      fin_drop      <= 1'b0;
      fin_framed    <= 1'b0;
      fin_reason    <= CNT_RX_LENGTH;
    end else begin
      event_new <= 1'b0;

      // frame delineation
      case (state)
        IDLE:
          if (rx_dv) begin
            if (!link_ok) begin
              state       <= DISCARD;
              drop        <= 1'b1;
              drop_reason <= CNT_RX_LINK_DOWN;
            end else if (byte_55) begin
              state <= PREAMBLE;
            end else begin
              state       <= DISCARD;
              drop        <= 1'b1;
              drop_reason <= CNT_RX_ERROR;
            end
          end
        PREAMBLE:
          if (!rx_dv) begin
            state <= IDLE;
          end else if (byte_d5) begin
            state <= FRAME;
          end else if (!byte_55) begin
            state       <= DISCARD;
            drop        <= 1'b1;
            drop_reason <= CNT_RX_ERROR;
          end
        FRAME, DISCARD:
          if (!rx_dv) state <= IDLE;
      endcase

      // per-frame state restarts at the SFD
      if (frame_start) begin
        crc        <= '1;
        er_seen    <= 1'b0;
        frame_len  <= '0;
        vlan       <= 1'b0;
        eth_at     <= 18'd1;
        ip_at      <= '0;
        drop       <= 1'b0;
        head_sent  <= 1'b0;
        overflow   <= 1'b0;
        cut        <= 1'b0;
        in_payload <= 1'b0;
        tail       <= '0;
        table_bad  <= 1'b0;
        long_enough <= 1'b0;
        too_long    <= 1'b0;
      end

      if (rx_dv && rx_er) er_seen <= 1'b1;

      // FCS compare in four parts
      for (int k = 0; k < 4; k++)
        fcs_match[k] <= crc[8*k +: 8] == CRC_RESIDUE[8*k +: 8];

      // bytes of the frame
      if (in_frame) begin
        crc  <= crc32_byte(crc, 8'h00) ^ crc_byte;
        prev <= rx_byte;
        // The high byte of each 16-bit field compare is registered with it,
        // so a check on the pair looks at one byte and one flag.
        prev_08       <= byte_08;
        prev_81       <= byte_81;
        prev_06       <= byte_06;
        prev_low_zero <= low_zero;
        prev_udp      <= udp_high;
        if (frame_len != 11'h7FF) frame_len <= frame_len + 1'b1;
        if (frame_len == 11'd63) long_enough <= 1'b1;
        if (frame_len == 11'd1522) too_long <= 1'b1;

        // Ethernet header
        // One-hot position registers mark the header bytes, which keeps
        // counter compares out of the checks.
        eth_at <= {eth_at[16:0], 1'b0};

        // IPv4, UDP, L2TPv3 and DEPI headers, ip_at[k] marks IPv4 byte k
        ip_at <= {ip_at[37:0], 1'b0};
        if (|(ip_at & 39'h00_000A_AAAA)) checksum <= {1'b0, checksum[15:0]} + pair + checksum[16];
        if (ip_at[0]) checksum <= '0;
        checksum_ok <= checksum[15:0] == 16'hFFFF || (checksum[15:0] == 16'hFFFE && checksum[16]);
        if (ip_at[3]) ip_length <= pair;
        if (|ip_at[35:32]) session <= {session[23:0], rx_byte};
        if (ip_at[36]) flow <= rx_byte[2:0];
        if (ip_at[37]) segments <= rx_byte;
        if (ip_at[4]) begin
          ip_total     <= ip_length[10:0];
          udp_expect   <= ip_length - 16'd20;
          length_wrong <= ip_length < 16'd40 || ip_length > 16'(40 + MAX_PAYLOAD);
        end

        // payload set-up, worked out over the last header bytes
        if (ip_at[5]) payload_len <= ip_total - 11'd40;
        if (ip_at[6]) begin
          payload_one  <= payload_len == 11'd1;
          payload_none <= payload_len == 11'd0;
        end
        if (ip_at[38]) begin
          segments_less   <= segments - 8'd1;
          segments_one    <= segments == 8'd1;
          segments_none   <= segments == 8'd0;
          unclaimed_start <= {2'b00, payload_len} - {4'b0000, segments, 1'b0};
        end
        if ((eth_at[13] || (vlan && eth_at[17])) && !drop) begin
          if (pair_8100 && !vlan) vlan <= 1'b1;
          else if (pair_0800) ip_at <= 39'd1;
        end

        // Each check is registered as it happens and sets the drop flag a
        // cycle later, which still lands before the last header byte. The
        // reason follows from the byte's position alone. The checksum is
        // judged a byte after its last word, from a registered compare.
        fail_ethernet <= |(eth_at[5:0] & ~mac_hit)
                         || ((eth_at[13] || (vlan && eth_at[17])) && !(pair_0800 || (pair_8100 && !vlan)));
        fail_ip <= (ip_at[0] && !byte_45) || (ip_at[7] && !(prev_low_zero && byte_00))
                   || (ip_at[9] && !byte_11) || (ip_at[5] && length_wrong) || (ip_at[21] && !checksum_ok);
        fail_upper <= (ip_at[25] && !(prev_udp && udp_low)) || (ip_at[23] && !(prev_06 && byte_a5))
                      || (ip_at[28] && rx_byte[7]) || (ip_at[29] && !version_3) || (ip_at[36] && depi_wrong);

        if (|eth_at[5:0]) fail_code <= CNT_RX_MAC;
        else if (eth_at[13] || (vlan && eth_at[17])) fail_code <= CNT_RX_ETHERTYPE;
        else if (ip_at[0] || ip_at[7] || ip_at[9]) fail_code <= CNT_RX_IP_HEADER;
        else if (ip_at[5] || ip_at[25]) fail_code <= CNT_RX_LENGTH;
        else if (ip_at[21]) fail_code <= CNT_RX_IP_CHECKSUM;
        else if (ip_at[23]) fail_code <= CNT_RX_UDP_PORT;
        else if (ip_at[28] || ip_at[29]) fail_code <= CNT_RX_L2TP;
        else fail_code <= CNT_RX_DEPI;
      end else begin
        fail_ethernet <= 1'b0;
        fail_ip       <= 1'b0;
        fail_upper    <= 1'b0;
      end

      if ((fail_ethernet || fail_ip || fail_upper) && !drop) begin
        drop        <= 1'b1;
        drop_reason <= fail_code;
      end

      // header done: set up the payload and its segment table
      // An empty payload never starts, so the padding after it is not taken as
      // payload and the table that it lacks is judged wrong.
      if (want_head) begin
        in_payload  <= !payload_none;
        remaining   <= payload_len;
        last_byte   <= payload_one;
        table_left  <= {segments, 1'b0};
        in_table    <= !segments_none;
        entries_left <= segments_less;
        entry_first <= 1'b1;
        entry_last  <= segments_one;
        table_bad   <= segments_none;
        unclaimed   <= unclaimed_start;
        last_off    <= {3'b000, segments, 1'b0};
        first_cont  <= 1'b0;
        last_open   <= 1'b0;
      end

      // payload bytes
      if (payload_byte) begin
        remaining <= remaining - 1'b1;
        last_byte <= remaining == 11'd2;
        lane      <= lane + 1'b1;
        lane_hot  <= {lane_hot[6:0], lane_hot[7]};
        if (lane_hot[7] || last_byte) data_word <= '0;
        else data_word <= data_body;
        if (last_byte) in_payload <= 1'b0;

        // The first and last entry are flags kept a step ahead, so no
        // count is compared on the table's own enables.
        if (in_table) begin
          table_left <= table_left - 1'b1;
          in_table   <= table_left != 9'd1;
          if (!table_left[0]) begin
            entry_high <= rx_byte;
          end else begin
            entries_left <= entries_left - 1'b1;
            entry_first  <= 1'b0;
            entry_last   <= entries_left == 8'd1;
            unclaimed <= unclaimed - {1'b0, 12'(entry_len)};
            if (entry_len[13:12] != 2'b00) table_bad <= 1'b1;
            if (!entry_last) last_off <= last_off + 12'(entry_len);
            if (!entry_b && !entry_first) table_bad <= 1'b1;
            if (!entry_e && !entry_last) table_bad <= 1'b1;
            if (entry_first) first_cont <= !entry_b;
            if (entry_last) last_open <= !entry_e;
          end
        end
      end else if (!in_payload) begin
        lane      <= '0;
        lane_hot  <= 8'd1;
        data_word <= '0;
      end

      if (in_frame && !in_payload && head_sent && tail != 3'd4) tail <= tail + 1'b1;

      // The remaining count can go negative only on a bad table, so its
      // sign bit is kept sticky. A bad table of the previous frame leaves the
      // count negative until the next head word reloads it, so the sign is
      // not taken in that cycle.
      if (want_head) unclaimed_negative <= 1'b0;
      else if (unclaimed[12]) unclaimed_negative <= 1'b1;

      // The table's verdict lags it by a cycle, which is safe because the
      // FCS follows the last payload byte.
      table_ok <= !table_bad && !unclaimed_negative && !in_table && unclaimed == 13'd0;

      // FIFO write stage
      head_request <= want_head;
      data_request <= want_data;
      if (want_head) seq <= pair;
      // Every completed word is captured, since only data_request decides
      // whether it is offered.
      if (payload_byte && (lane_hot[7] || last_byte)) data_word_out <= data_out;

      // A head word that the FIFO refused marks the frame a cycle later,
      // which keeps the FIFO's ready off the drop flag. Only the frame end
      // reads the flag after the head word, and it is at least four bytes away.
      head_refused <= (head_request && !head_loads) || (w_fail && fifo_word.kind == LF_HEAD);
      head_due     <= in_frame && ip_at[38] && !drop && !cut && !er_seen && !rx_er;
      if (head_refused) begin
        drop        <= 1'b1;
        drop_reason <= CNT_RX_OVERFLOW;
      end
      if (data_request && head_sent && !w_free) overflow <= 1'b1;
      if (w_fail && fifo_word.kind == LF_DATA) overflow <= 1'b1;
      if (w_fail && fifo_word.kind == LF_HEAD) begin
        head_sent   <= 1'b0;
        in_payload  <= 1'b0;
      end

      // The candidate word is chosen from parser registers alone, so the
      // FIFO's ready only picks between it and the word already held.
      if (w_free) begin
        fifo_valid <= candidate_valid;
        fifo_word  <= candidate;
        if (head_request && !end_pending) head_sent <= 1'b1;
        if (!(head_request && !end_pending) && !(data_request && head_sent) && end_pending) end_pending <= 1'b0;
      end else begin
        fifo_valid <= fifo_word.kind == LF_END;
      end

      // frame end: one end word if the head went out, one event always
      finishing <= 1'b0;
      if (frame_end) begin
        finishing     <= 1'b1;
        fin_head      <= ((head_sent && !(w_fail && fifo_word.kind == LF_HEAD)) || head_loads) && !cut;
        fin_length_ok <= length_ok;
        fin_table_ok  <= table_ok;
        fin_overflow  <= overflow || (w_fail && fifo_word.kind == LF_DATA) || (data_request && head_sent && !w_free);
        fin_er        <= er_seen;
        fin_cut       <= cut;
        fin_drop      <= drop;
        fin_reason    <= drop_reason;
        fin_framed    <= state == FRAME;
        head_sent  <= 1'b0;
        in_payload <= 1'b0;
        drop       <= 1'b0;
        cut        <= 1'b0;
      end

      if (finishing) begin
        event_new <= 1'b1;
        if (fin_head) begin
          end_pending    <= 1'b1;
          end_word       <= '0;
          end_word.kind  <= LF_END;
          end_word.body  <= end_body;
          event_new_code <= end_reason;
        end else begin
          event_new_code <= drop_code;
        end
      end

      // A reset of the FIFO empties it, so the open frame has lost its head.
      if (fifo_held) begin
        fifo_valid   <= 1'b0;
        end_pending  <= 1'b0;
        head_sent    <= 1'b0;
        in_payload   <= 1'b0;
        head_request <= 1'b0;
        data_request <= 1'b0;
        if (state == FRAME && (head_sent || head_request || want_head)) cut <= 1'b1;
      end
    end

  // counter events to the core, at least eight cycles apart
  // Frames shorter than eight bytes can arrive faster than the toggle
  // crosses. Their events are merged, so such bursts are undercounted.
  // The spacing, the toggle and its code are left out of the domain reset: a toggle cleared by a
  // reset of this domain alone would reach the core as one more event, and an event that waits out
  // the spacing belongs to a frame that has ended, so a reset during the wait must not drop it.
  // Every register here starts at its reset value, as after configuration, so no cycle before the
  // first reset can flip it.
  logic       event_fire;
  /* verilator lint_off PROCASSINIT */
  logic [2:0] event_gap = '0;
  logic       event_waiting = 1'b0;
  logic       toggle = 1'b0;
  logic [4:0] code = '0;
  /* verilator lint_on PROCASSINIT */

  assign event_fire = event_waiting && event_gap == 3'd0;

  always_ff @(posedge clk) begin
    if (event_gap != 3'd0) event_gap <= event_gap - 1'b1;
    if (event_new && !event_waiting) event_waiting <= 1'b1;
    if (event_fire) begin
      event_waiting <= 1'b0;
      event_gap     <= 3'd7;
    end
    if (event_new && !event_waiting) code <= {1'b0, event_new_code[3:0]};
    if (event_fire) toggle <= !toggle;
  end

  assign event_toggle = toggle;
  assign event_code   = code;

`ifndef SYNTHESIS
  // The flags registered ahead must agree with the state. Both are cleared by
  // the reset, and the check starts at the first one, since a randomized
  // start of the simulation leaves them unrelated until then.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && (in_frame != (state == FRAME && rx_dv)
                       || frame_start != (state == PREAMBLE && rx_dv && byte_d5)
                       || frame_end != ((state == FRAME || state == DISCARD) && !rx_dv)))
      $fatal(1, "depi_rx: registered frame flags differ from the state");
`endif

endmodule
