// Burst formatter. Between bursts the lanes carry the idle pair, and a burst may
// start only after a whole pair. A codeword starts once start_words of its data
// words, or all of them, are in the FIFO. Words are built in a first stage, the
// word's CRC term is formed in a second, and the third folds it into the CRC and
// drives the gearing. While timing is lost every word read is dropped, and a
// data word found at the head with no codeword in progress is always dropped, so
// a codeword the builder abandoned never goes out.
module framer_tx
  import rphy_pkg::*;
  import framer_pkg::*;
#(
  parameter int COUNT_WIDTH = 10
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   fifo_valid,
  output logic                   fifo_ready,
  output logic                   fifo_ready_next,
  /* verilator lint_off UNUSEDSIGNAL */
  input  fw_word_t               fifo_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [COUNT_WIDTH-1:0] fifo_count,

  input  logic                   locked,
  input  logic [8:0]             start_words,
  input  logic                   credit_ok,
  input  logic                   flush_request,

  output logic                   cw_sent,
  output logic                   cw_dropped,
  output logic                   symbol_sent,
  output logic                   flush_sent,
  output logic                   own_flush_sent,
  output logic                   discarded,
  output logic                   underrun,
  output logic                   cw_done,
  output logic [7:0]             cw_done_seq,

  output logic [15:0]            word
);

  typedef enum logic [2:0] {
    GEN_IDLE_A,
    GEN_IDLE_B,
    GEN_HEAD,
    GEN_BODY,
    GEN_CRC
  } gen_state_e;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_DATA,
    SLOT_CRC_LOW,
    SLOT_CRC_HIGH
  } slot_e;

  gen_state_e  gen;
  logic [1:0]  index;
  logic [1:0]  body_index;
  logic [10:0] body_left;
  logic [8:0]  data_left;
  logic [63:0] header;
  logic [63:0] data;
  logic        odd;
  logic        cw_burst;
  logic        bad;
  logic [8:0]  discard_left;

  // head of the FIFO
  // The arrival stamp and spare bits stay in the core.
  /* verilator lint_off UNUSEDSIGNAL */
  fw_cw_t     head_cw;
  fw_symbol_t head_symbol;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] head_data_words;
  logic [8:0] head_words;
  logic       head_seen;
  logic       head_complete;

  assign head_cw         = fw_cw_t'(fifo_word.body);
  assign head_symbol     = fw_symbol_t'(fifo_word.body);
  assign head_data_words = 9'((12'(head_cw.info_len) + 12'd7) >> 3);

  // burst start
  // The head is judged over three cycles ahead of the start: its word count,
  // then the compare with the FIFO count, then the verdict. Each step is kept
  // only if nothing left the FIFO meanwhile, so it describes the word still
  // there. Nothing leaves while the head waits, so the count can only be low.
  // The verdict is taken in IDLE_A and armed for the IDLE_B that always follows.
  logic take_head;
  logic start_armed;
  logic start_own;
  logic start_head;

  assign take_head  = locked && fifo_valid && fifo_word.kind != FW_DATA &&
                      (fifo_word.kind != FW_CW || (head_seen && head_complete && credit_ok));
  assign start_own  = gen == GEN_IDLE_B && flush_request;
  assign start_head = start_armed && !flush_request;

  // FIFO reads
  // The read strobe enables the whole head register, so it is built from flops
  // alone. A burst reads its own head word in the first header slot and its data
  // words in fixed slots, so every such read is known a cycle ahead (read_slot).
  // The head stays owned from the armed start until its last word is read, and
  // nothing is discarded meanwhile.
  // A discard is judged on the head of the cycle before and only after a cycle
  // without a read, so the head it judged is still there. Words are therefore
  // dropped at most every second cycle, 62.5 M words/s.
  logic read_slot;
  logic data_pop;
  logic data_slot_next;
  logic head_owned;
  logic discard_pop;
  logic read_slot_next;
  logic discard_next;

  assign discard_next    = fifo_valid && !fifo_ready && !head_owned &&
                           (!locked || fifo_word.kind == FW_DATA);
  assign fifo_ready      = read_slot || discard_pop;
  assign fifo_ready_next = read_slot_next || discard_next;

  // body word with the pad byte cleared
  // body_last is kept with body_left rather than compared from it.
  logic [15:0] body_word;
  logic        body_last;

  always_comb begin
    body_word = data[16*body_index +: 16];
    if (odd && body_last)
      body_word[15:8] = 8'h00;
  end

  // data read slots, a cycle ahead
  assign data_slot_next = data_left != '0 &&
                          ((gen == GEN_HEAD && index == 2'd2) ||
                           (gen == GEN_BODY && body_index == 2'd2 && !body_last));
  assign read_slot_next = start_head || data_slot_next;

  // word generation
  logic [15:0] gen_word;
  slot_e       gen_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gen            <= GEN_IDLE_A;
      index          <= '0;
      body_index     <= '0;
      body_left      <= '0;
      body_last      <= 1'b0;
      data_left      <= '0;
      start_armed    <= 1'b0;
      discard_pop    <= 1'b0;
      read_slot      <= 1'b0;
      data_pop       <= 1'b0;
      head_owned     <= 1'b0;
      head_words     <= '0;
      head_seen      <= 1'b0;
      head_complete  <= 1'b0;
      header         <= '0;
      data           <= '0;
      odd            <= 1'b0;
      cw_burst       <= 1'b0;
      bad            <= 1'b0;
      discard_left   <= '0;
      gen_word       <= IDLE_A;
      gen_slot       <= SLOT_IDLE;
      cw_sent        <= 1'b0;
      cw_dropped     <= 1'b0;
      symbol_sent    <= 1'b0;
      flush_sent     <= 1'b0;
      own_flush_sent <= 1'b0;
      discarded      <= 1'b0;
      underrun       <= 1'b0;
      cw_done        <= 1'b0;
      cw_done_seq    <= '0;
    end else begin
      start_armed     <= gen == GEN_IDLE_A && take_head && !fifo_ready;
      discard_pop     <= discard_next;
      data_pop        <= data_slot_next;
      read_slot       <= read_slot_next;
      cw_dropped      <= 1'b0;
      cw_done         <= 1'b0;
      head_words      <= head_data_words;
      head_seen       <= fifo_valid && !fifo_ready;
      head_complete   <= head_seen && (fifo_count > COUNT_WIDTH'(head_words) ||
                                       fifo_count > COUNT_WIDTH'(start_words));
      cw_sent        <= 1'b0;
      symbol_sent    <= 1'b0;
      flush_sent     <= 1'b0;
      own_flush_sent <= 1'b0;
      discarded      <= 1'b0;
      underrun       <= 1'b0;

      case (gen)
        GEN_IDLE_A: begin
          gen_word   <= IDLE_A;
          gen_slot   <= SLOT_IDLE;
          gen        <= GEN_IDLE_B;
          head_owned <= take_head && !fifo_ready;
        end

        GEN_IDLE_B: begin
          gen_word <= IDLE_B;
          gen_slot <= SLOT_IDLE;
          gen      <= GEN_IDLE_A;
          index    <= '0;
          bad      <= 1'b0;
          cw_burst <= 1'b0;
          odd      <= 1'b0;
          body_left <= '0;
          body_last <= 1'b0;
          data_left <= '0;
          head_owned <= start_head;
          if (start_own) begin
            gen            <= GEN_HEAD;
            header         <= {32'h0, 8'h00, 8'h01, TYPE_FLUSH, START_BYTE};
            flush_sent     <= 1'b1;
            own_flush_sent <= 1'b1;
          end else if (start_head) begin
            gen          <= GEN_HEAD;
            discard_left <= '0;
            case (fifo_word.kind)
              FW_CW: begin
                header     <= {5'b0, head_cw.info_len, head_cw.seq,
                               8'h00, head_cw.fill, 3'b0, head_cw.profile, TYPE_CW, START_BYTE};
                body_left  <= (head_cw.info_len + 11'd1) >> 1;
                body_last  <= head_cw.info_len == 11'd1 || head_cw.info_len == 11'd2;
                data_left  <= head_words;
                odd        <= head_cw.info_len[0];
                cw_burst   <= 1'b1;
                cw_sent    <= 1'b1;
              end
              FW_SYMBOL: begin
                header      <= {head_symbol.seq, 3'b0, head_symbol.subcarrier,
                                7'b0, head_symbol.has_first, head_symbol.symbol, TYPE_SYMBOL, START_BYTE};
                symbol_sent <= 1'b1;
              end
              default: begin
                header     <= {32'h0, 16'h0000, TYPE_FLUSH, START_BYTE};
                flush_sent <= 1'b1;
              end
            endcase
          end
        end

        GEN_HEAD: begin
          gen_word   <= header[16*index +: 16];
          gen_slot   <= SLOT_DATA;
          index      <= index + 2'd1;
          body_index <= '0;
          if (index == 2'd0 && !cw_burst)
            head_owned <= 1'b0;
          if (index == 2'd3) begin
            if (body_left != '0) begin
              gen <= GEN_BODY;
            end else begin
              gen        <= GEN_CRC;
              head_owned <= 1'b0;
            end
          end
        end

        GEN_BODY: begin
          gen_word   <= body_word;
          gen_slot   <= SLOT_DATA;
          body_index <= body_index + 2'd1;
          body_left  <= body_left - 11'd1;
          body_last  <= body_left == 11'd2;
          if (body_last) begin
            gen        <= GEN_CRC;
            head_owned <= 1'b0;
          end
        end

        default: begin
          gen_word <= '0;
          if (index[0])
            gen_slot <= SLOT_CRC_HIGH;
          else
            gen_slot <= SLOT_CRC_LOW;
          index    <= index + 2'd1;
          // The ASIC drops a burst with a bad CRC, so it must not count as sent.
          if (index[0]) begin
            gen         <= GEN_IDLE_A;
            cw_dropped  <= cw_burst && bad;
            cw_done     <= cw_burst && !bad;
            cw_done_seq <= header[39:32];
          end
        end
      endcase

      // A missing data word cannot happen while the FIFO count is honest. If it does,
      // the burst goes out with its CRC left uninverted so that the ASIC drops it.
      if (data_pop) begin
        data      <= fifo_word.body;
        data_left <= data_left - 9'd1;
        if (!fifo_valid) begin
          bad      <= 1'b1;
          underrun <= 1'b1;
        end
      end

      if (discard_pop) begin
        case (fifo_word.kind)
          FW_CW: begin
            discard_left <= head_data_words;
            discarded    <= 1'b1;
          end
          FW_DATA: begin
            if (discard_left != '0)
              discard_left <= discard_left - 9'd1;
            else
              discarded <= 1'b1;
          end
          default: begin
            discard_left <= '0;
            discarded    <= 1'b1;
          end
        endcase
      end
    end
  end

  // CRC term of the word
  // The CRC is linear, so the word's own share of the next value is formed a
  // stage ahead and the register only folds in the shift of its old value.
  logic [15:0] crc_word;
  logic [31:0] crc_term;
  slot_e       crc_slot;
  logic        crc_bad;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crc_word <= IDLE_A;
      crc_term <= '0;
      crc_slot <= SLOT_IDLE;
      crc_bad  <= 1'b0;
    end else begin
      crc_word <= gen_word;
      crc_term <= crc32_word(32'h0, gen_word);
      crc_slot <= gen_slot;
      crc_bad  <= bad;
    end
  end

  // CRC shift
  // Each bit of the shifted CRC takes up to ten old bits. They are XORed in kept
  // groups of four, because ABC otherwise maps the whole sum as one chain of six
  // LUTs in series, which sets the link clock's limit.
  function automatic logic [31:0] shift_group(input logic [4:0] bit_index, input int group);
    logic [31:0] column, mask;
    int          count;
    mask  = '0;
    count = 0;
    for (int source = 0; source < 32; source++) begin
      column = crc32_word(32'h1 << source, 16'h0);
      if (column[bit_index]) begin
        if (count / 4 == group)
          mask[source] = 1'b1;
        count++;
      end
    end
    return mask;
  endfunction

  logic [31:0]                 crc;
  (* keep *) logic [2:0][31:0] crc_groups;
  logic [31:0]                 crc_shifted;

  for (genvar j = 0; j < 32; j++) begin : g_shift
    for (genvar g = 0; g < 3; g++) begin : g_group
      localparam logic [31:0] MASK = shift_group(5'(j), g);
      assign crc_groups[g][j] = ^(crc & MASK);
    end
  end

  assign crc_shifted = crc_groups[0] ^ crc_groups[1] ^ crc_groups[2];

  // CRC and output word

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crc  <= '1;
      word <= IDLE_A;
    end else begin
      case (crc_slot)
        SLOT_IDLE: begin
          crc  <= '1;
          word <= crc_word;
        end
        SLOT_DATA: begin
          crc  <= crc_shifted ^ crc_term;
          word <= crc_word;
        end
        SLOT_CRC_LOW:
          word <= crc_bad ? crc[15:0] : ~crc[15:0];
        default:
          word <= crc_bad ? crc[31:16] : ~crc[31:16];
      endcase
    end
  end

endmodule
