// Codeword packer and output stream of one channel
//
// A data codeword is read from its profile queue into one of two 256-word slots, two bytes
// right of where it arrives so that the codeword header fits in front. The header is only
// known once the whole codeword is in, so a slot is sent after it is complete while the other
// slot fills. Fill and stuffing bytes are not stored but put in on the way out. Symbol
// descriptors and flush requests go out between codewords.
module builder_packer
  import rphy_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        clear,

  input  logic        job_valid,
  input  logic        job_fill,
  input  logic [3:0]  job_profile,
  input  logic [10:0] job_length,
  input  logic [10:0] job_info_len,
  input  logic [15:0] job_seq,
  input  logic [15:0] job_arrival,
  output logic        ready,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [3:0]  cmd_prof,
  output logic [10:0] cmd_bytes,
  output logic [7:0]  cmd_limit,

  input  logic        qd_valid,
  output logic        qd_ready,
  input  logic [63:0] qd_data,
  input  logic [3:0]  qd_cnt,
  input  logic [7:0]  qd_fs,
  input  logic [7:0]  qd_fe,
  input  logic        qd_last,
  input  logic [15:0] qd_arrival,
  input  logic [1:0][21:0] qd_tag,

  output logic [1:0]  frame_end,
  output logic [1:0][21:0] frame_tag,
  output logic [7:0]  frame_seq,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  fw_symbol_t  desc,
  input  logic        flush_request,
  output logic        flush_taken,

  output logic        fw_valid,
  input  logic        fw_ready,
  output fw_word_t    fw
);

  typedef struct packed {
    logic        fill;
    logic [3:0]  profile;
    logic [15:0] seq;
    logic [10:0] info_len;
    logic [10:0] length;
    logic [15:0] header;
    logic [15:0] arrival;
  } slot_info_t;

  logic [63:0] buffer [512];

  // read-in
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_COMMAND,
    READ_DATA,
    READ_TAIL
  } read_state_e;

  read_state_e read_state;
  logic        write_slot;
  logic [1:0]  slot_full;
  slot_info_t  slot_info [2];
  slot_info_t  filling;
  logic [7:0]  beat;
  logic [15:0] carry;
  logic        start_seen;
  logic        end_seen;
  logic        buffer_we;
  logic [8:0]  buffer_waddr;
  logic [63:0] buffer_wdata;
  logic [2:0]  first_start;
  logic        finish;

  assign ready     = read_state == READ_IDLE && !slot_full[write_slot] && !clear;
  assign cmd_prof  = filling.profile;
  assign cmd_bytes = filling.length;
  assign qd_ready  = read_state == READ_DATA || clear;

  always_comb begin
    first_start = 3'd0;
    for (int k = 7; k >= 0; k--)
      if (qd_fs[k]) first_start = 3'(k);
  end

  // The profile buffer can end a command early at a frame start, so the data length is taken from
  // the beats. Every beat but the last is full, and the bytes after the data go out stuffed.
  logic [10:0] delivered;
  assign delivered = {beat, 3'b000} + 11'(qd_cnt);

  assign buffer_we    = (read_state == READ_DATA && qd_valid) || read_state == READ_TAIL;
  assign buffer_waddr = {write_slot, beat};
  assign buffer_wdata = read_state == READ_TAIL ? {48'hFFFF_FFFF_FFFF, carry} : {qd_data[47:0], carry};
  assign finish       = (read_state == READ_DATA && qd_valid && qd_last && qd_cnt <= 4'd6) ||
                        read_state == READ_TAIL;

  always_ff @(posedge core_clk) begin
    if (buffer_we) buffer[buffer_waddr] <= buffer_wdata;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_state <= READ_IDLE;
      cmd_valid  <= 1'b0;
      cmd_limit  <= '0;
      write_slot <= 1'b0;
      filling    <= '0;
      beat       <= '0;
      carry      <= '0;
      start_seen <= 1'b0;
      end_seen   <= 1'b0;
    end else if (clear) begin
      read_state <= READ_IDLE;
      cmd_valid  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE:
          if (job_valid) begin
            // A codeword lasts at least (8 info_len + 1,968) / 32 cycles in the ASIC on any map the
            // link carries. The read-in limit keeps settling, read-in and closing within that.
            cmd_limit        <= (job_info_len >= 11'd748) ? 8'd210 : 8'(job_info_len >> 2) + 8'd23;
            filling.fill     <= job_fill;
            filling.profile  <= job_profile;
            filling.seq      <= job_seq;
            filling.info_len <= job_info_len;
            filling.length   <= job_length;
            filling.header   <= 16'd0;
            filling.arrival  <= job_arrival;
            beat             <= '0;
            carry            <= '0;
            start_seen       <= 1'b0;
            end_seen         <= 1'b0;
            if (job_fill) begin
              write_slot <= !write_slot;
            end else begin
              read_state <= READ_COMMAND;
              cmd_valid  <= 1'b1;
            end
          end
        READ_COMMAND:
          if (cmd_ready) begin
            read_state <= READ_DATA;
            cmd_valid  <= 1'b0;
          end
        READ_DATA:
          if (qd_valid) begin
            beat  <= beat + 8'd1;
            carry <= qd_data[63:48];
            if (qd_fs != 8'd0 && !start_seen) begin
              start_seen     <= 1'b1;
              filling.header <= {1'b1, 4'b0000, beat, first_start};
            end
            if (qd_fe != 8'd0 && !end_seen) begin
              end_seen        <= 1'b1;
              filling.arrival <= qd_arrival;
            end
            if (qd_last) begin
              filling.length <= delivered;
              if (qd_cnt > 4'd6) begin
                read_state <= READ_TAIL;
              end else begin
                read_state <= READ_IDLE;
                write_slot <= !write_slot;
              end
            end
          end
        READ_TAIL: begin
          read_state <= READ_IDLE;
          write_slot <= !write_slot;
        end
        default:
          read_state <= READ_IDLE;
      endcase
    end
  end

  // frame ends for the latency monitor, one or two a beat
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_end <= '0;
    end else begin
      frame_end <= '0;
      if (read_state == READ_DATA && qd_valid && !clear && qd_fe != 8'd0)
        frame_end <= {$countones(qd_fe) > 1, 1'b1};
    end
  end

  always_ff @(posedge core_clk) begin
    frame_tag <= qd_tag;
    frame_seq <= filling.seq[7:0];
  end

  // The slot's description is written as the read-in ends. A frame start seen on the last
  // beat is merged here because the filling register has not taken it yet.
  slot_info_t finished;
  always_comb begin
    finished = filling;
    if (read_state == READ_DATA && qd_valid && qd_last)
      finished.length = delivered;
    if (read_state == READ_DATA && qd_valid && qd_fs != 8'd0 && !start_seen)
      finished.header = {1'b1, 4'b0000, beat, first_start};
    if (read_state == READ_DATA && qd_valid && qd_fe != 8'd0 && !end_seen)
      finished.arrival = qd_arrival;
  end

  slot_info_t fill_info;
  always_comb begin
    fill_info          = '0;
    fill_info.fill     = 1'b1;
    fill_info.profile  = job_profile;
    fill_info.seq      = job_seq;
    fill_info.info_len = job_info_len;
    fill_info.arrival  = job_arrival;
  end

  logic read_slot;
  logic emit_done;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slot_full <= '0;
    end else if (clear) begin
      slot_full <= '0;
    end else begin
      if (read_state == READ_IDLE && job_valid && job_fill) begin
        slot_full[write_slot] <= 1'b1;
        slot_info[write_slot] <= fill_info;
      end
      if (finish) begin
        slot_full[write_slot] <= 1'b1;
        slot_info[write_slot] <= finished;
      end
      if (emit_done) slot_full[read_slot] <= 1'b0;
    end
  end

  // emit: choose the next word, then read the slot and compose
  typedef enum logic [1:0] {
    ITEM_WORD,
    ITEM_DATA
  } item_e;

  logic        emit_active;
  logic [7:0]  emit_index;
  logic [7:0]  emit_words;
  logic [11:0] emit_bytes;
  logic        issue;
  logic        issue_cw;
  logic        issue_flush;
  logic        issue_desc;
  logic        issue_data;
  logic [2:0]  out_count;
  logic        compose_valid;
  item_e       compose_item;
  fw_word_t    compose_word;
  logic [7:0]  compose_lanes;
  logic        compose_first;
  logic [15:0] compose_header;
  logic [63:0] buffer_q;
  slot_info_t  current;

  assign current     = slot_info[read_slot];
  assign issue       = 3'(out_count) + 3'(compose_valid) < 3'd4;
  assign issue_data  = issue && emit_active;
  assign issue_flush = issue && !emit_active && flush_request;
  assign issue_desc  = issue && !emit_active && !flush_request && desc_valid;
  assign issue_cw    = issue && !emit_active && !flush_request && !desc_valid && slot_full[read_slot];
  assign desc_ready  = issue_desc;
  assign flush_taken = issue_flush;
  assign emit_done   = issue_data && emit_index == emit_words - 8'd1;

  fw_cw_t cw_body;
  always_comb begin
    cw_body          = '0;
    cw_body.fill     = current.fill;
    cw_body.profile  = current.profile;
    cw_body.seq      = current.seq;
    cw_body.info_len = current.info_len;
    cw_body.arrival  = current.arrival;
  end

  always_ff @(posedge core_clk) begin
    buffer_q <= buffer[{read_slot, emit_index}];
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      emit_active   <= 1'b0;
      emit_index    <= '0;
      emit_words    <= '0;
      emit_bytes    <= '0;
      read_slot     <= 1'b0;
      compose_valid <= 1'b0;
      compose_item  <= ITEM_WORD;
      compose_word  <= '0;
      compose_lanes <= '0;
      compose_first <= 1'b0;
      compose_header <= '0;
    end else if (clear) begin
      emit_active   <= 1'b0;
      read_slot     <= 1'b0;
      compose_valid <= 1'b0;
    end else begin
      compose_valid <= issue_data || issue_flush || issue_desc || issue_cw;
      if (issue_data) compose_item <= ITEM_DATA;
      else            compose_item <= ITEM_WORD;
      compose_word  <= '0;
      if (issue_flush) begin
        compose_word.kind <= FW_FLUSH;
      end else if (issue_desc) begin
        compose_word.kind <= FW_SYMBOL;
        compose_word.body <= 64'(desc);
      end else if (issue_cw) begin
        compose_word.kind <= FW_CW;
        compose_word.body <= 64'(cw_body);
        emit_active       <= 1'b1;
        emit_index        <= '0;
        emit_words        <= 8'((current.info_len + 11'd7) >> 3);
        emit_bytes        <= current.fill ? 12'd2 : 12'(current.length) + 12'd2;
      end
      if (issue_data) begin
        if (9'(emit_index) < emit_bytes[11:3])
          compose_lanes <= 8'hFF;
        else if (9'(emit_index) == emit_bytes[11:3])
          compose_lanes <= 8'(8'hFF << emit_bytes[2:0]) ^ 8'hFF;
        else
          compose_lanes <= 8'h00;
        compose_first  <= emit_index == 8'd0;
        compose_header <= current.header;
        emit_index     <= emit_index + 8'd1;
        if (emit_done) begin
          emit_active <= 1'b0;
          read_slot   <= !read_slot;
        end
      end
    end
  end

  // compose and queue for the framer
  fw_word_t    composed;
  logic [63:0] data_body;
  always_comb begin
    for (int k = 0; k < 8; k++)
      data_body[8*k +: 8] = compose_lanes[k] ? buffer_q[8*k +: 8] : 8'hFF;
    if (compose_first) data_body[15:0] = {compose_header[7:0], compose_header[15:8]};
    composed = compose_word;
    if (compose_item == ITEM_DATA) begin
      composed.kind = FW_DATA;
      composed.body = data_body;
    end
  end

  fw_word_t   out_queue [4];
  logic [1:0] out_head;
  logic [1:0] out_tail;
  logic       out_pop;

  assign fw_valid = out_count != 3'd0;
  assign fw       = out_queue[out_head];
  assign out_pop  = fw_valid && fw_ready;

  always_ff @(posedge core_clk) begin
    if (compose_valid) out_queue[out_tail] <= composed;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_head  <= '0;
      out_tail  <= '0;
      out_count <= '0;
    end else if (clear) begin
      out_head  <= '0;
      out_tail  <= '0;
      out_count <= '0;
    end else begin
      if (compose_valid) out_tail <= out_tail + 2'd1;
      if (out_pop)       out_head <= out_head + 2'd1;
      out_count <= out_count + 3'(compose_valid) - 3'(out_pop);
    end
  end

endmodule
