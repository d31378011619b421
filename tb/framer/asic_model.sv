// Receiver model of the modulator ASIC on one channel: lane deserializer and
// alignment, burst parser with CRC-32, six-codeword buffer, symbol timing and
// return messages. Every received item is written to LOG, one line each.
// With a MAP file the buffer drains at the rate of the channel's bit-loading
// maps, one subcarrier at a time on a bench clock, from the subcarrier that the
// first descriptor after a flush names; without one it drains one codeword
// every consume_ns.
`timescale 1ns / 1ps

module asic_model
  import asic_model_pkg::*;
#(
  parameter string LOG      = "asic.log",
  parameter int    DEPTH    = 6,
  parameter string MAP      = "",
  parameter int    CLOCK_NS = 10
) (
  input  logic [3:0]    lane,
  input  logic          lane_clk,
  input  logic          reset_n,
  output logic          ret,
  input  asic_control_t control,
  output asic_status_t  status
);

  localparam logic [3:0] NIBBLE_A = 4'h1;
  localparam logic [3:0] NIBBLE_B = 4'hE;

  integer log_file;

  initial begin
    log_file = $fopen(LOG, "w");
    if (log_file == 0)
      $fatal(1, "asic_model: cannot open %s", LOG);
  end

  // state shared by the processes below
  int   held         = 0;
  int   consumed     = 0;
  int   symbol       = 0;
  logic symbol_start = 1'b0;
  logic flush_seen   = 1'b0;
  logic started      = 1'b0;
  logic aligned      = 1'b0;
  int   align_losses = 0;
  int   bursts       = 0;
  int   crc_errors   = 0;
  int   codewords    = 0;
  int   symbols      = 0;
  int   flushes      = 0;
  int   underruns    = 0;
  int   overflows    = 0;
  int   messages     = 0;
  int   items        = 0;
  int   last_seq      = 0;
  int   last_info_len = 0;
  int   last_info_crc = 0;
  int   last_symbol   = 0;
  int   late_descriptors = 0;
  int   late_worst_ns    = 0;

  always @* begin
    status.aligned       = aligned;
    status.align_losses  = align_losses;
    status.bursts        = bursts;
    status.crc_errors    = crc_errors;
    status.codewords     = codewords;
    status.symbols       = symbols;
    status.flushes       = flushes;
    status.held          = held;
    status.consumed      = consumed;
    status.underruns     = underruns;
    status.overflows     = overflows;
    status.messages      = messages;
    status.items         = items;
    status.last_seq      = last_seq;
    status.last_info_len = last_info_len;
    status.last_info_crc = last_info_crc;
    status.last_symbol   = last_symbol;
    status.late_descriptors = late_descriptors;
    status.late_worst_ns    = late_worst_ns;
  end

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  function automatic logic [7:0] crc8_bits(input logic [23:0] bits);
    logic [7:0] value;
    value = 8'h00;
    for (int i = 23; i >= 0; i--)
      value = (value[7] ^ bits[i]) ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  // map-rate buffer
  int   queue_profile [DEPTH];
  int   queue_bits    [DEPTH];
  int   queue_seq     [DEPTH];
  int   head          = 0;
  int   placed        = 0;
  logic waiting_start = 1'b1;
  logic armed         = 1'b0;
  logic playing       = 1'b0;
  logic dry           = 1'b0;
  int   start_symbol  = 0;
  int   start_sc      = 0;

  // drop the queue, which counts as use
  task automatic drop_queue();
    consumed      = consumed + held;
    held          = 0;
    started       = 1'b0;
    placed        = 0;
    waiting_start = 1'b1;
    armed         = 1'b0;
    playing       = 1'b0;
    dry           = 1'b0;
  endtask

  // deserializer
  // Both clock edges sample the lanes. Bits enter at the top, so the newest
  // nibble sits in [15:12] in its natural order.
  logic [15:0] history [4];

  initial
    for (int l = 0; l < 4; l++)
      history[l] = '0;
  int  phase = 0;
  int  offset [4];
  int  state = 0;

  // parser states
  localparam int EXPECT_A   = 0;
  localparam int EXPECT_B   = 1;
  localparam int AFTER_B    = 2;
  localparam int HEADER     = 3;
  localparam int BODY       = 4;
  localparam int CHECK      = 5;

  logic [7:0]  burst [0:2047];
  int          burst_bytes;
  int          burst_total;
  logic [31:0] burst_crc;
  logic [15:0] crc_low;

  function automatic logic [3:0] nibble_at(input int l, input int k);
    logic [15:0] bits;
    bits = history[l];
    return 4'(bits >> (12 - k));
  endfunction

  function automatic logic pair_at(input int l, input int k);
    return nibble_at(l, k) == NIBBLE_A && nibble_at(l, k + 4) == NIBBLE_B;
  endfunction

  task automatic lose_alignment();
    if (aligned)
      align_losses = align_losses + 1;
    aligned = 1'b0;
  endtask

  task automatic finish_burst();
    logic [31:0] crc;
    logic [31:0] info_crc;
    logic [31:0] received;
    int          info_len;
    string       text;

    crc = 32'hFFFFFFFF;
    for (int i = 0; i < burst_total - 4; i++)
      crc = crc32_byte(crc, burst[i]);
    crc = ~crc;
    received = {burst[burst_total-1], burst[burst_total-2], burst[burst_total-3], burst[burst_total-4]};
    bursts = bursts + 1;

    if (crc != received) begin
      crc_errors = crc_errors + 1;
      $fdisplay(log_file, "%0t crc_error %0d", $time, burst[1]);
      items = items + 1;
    end else if (burst[1] == 8'h01) begin
      info_len = {burst[7], burst[6]};
      info_crc = 32'hFFFFFFFF;
      text = "";
      for (int i = 0; i < info_len; i++) begin
        info_crc = crc32_byte(info_crc, burst[8+i]);
        text = {text, $sformatf("%02x", burst[8+i])};
      end
      last_seq      = {burst[5], burst[4]};
      last_info_len = info_len;
      last_info_crc = ~info_crc;
      codewords     = codewords + 1;
      if (held >= DEPTH) begin
        overflows = overflows + 1;
        $fdisplay(log_file, "%0t overflow %0d", $time, last_seq);
      end else begin
        queue_profile[(head + held) % DEPTH] = burst[2][3:0];
        queue_bits[(head + held) % DEPTH]    = 8 * info_len + 1968;
        queue_seq[(head + held) % DEPTH]     = last_seq;
        held    = held + 1;
        started = 1'b1;
      end
      $fdisplay(log_file, "%0t cw %0d %0d %0d %0d %08x %s", $time, last_seq, burst[2][3:0], burst[2][7],
                info_len, received, text);
      items = items + 1;
    end else if (burst[1] == 8'h02) begin
      last_symbol = burst[2];
      symbols     = symbols + 1;
      note_late_descriptor(burst[2]);
      if (waiting_start && burst[3][0]) begin
        waiting_start = 1'b0;
        armed         = 1'b1;
        start_symbol  = burst[2];
        start_sc      = {burst[5], burst[4]};
      end
      $fdisplay(log_file, "%0t symbol %0d %0d %0d %0d", $time, burst[2], burst[3][0],
                {burst[5], burst[4]}, {burst[7], burst[6]});
      items = items + 1;
    end else begin
      drop_queue();
      flush_seen = 1'b1;
      flushes    = flushes + 1;
      $fdisplay(log_file, "%0t flush %0d", $time, burst[2]);
      items = items + 1;
    end
  endtask

  task automatic take_word(input logic [15:0] word);
    case (state)
      EXPECT_A: begin
        if (word == 16'h1111) state = EXPECT_B;
        else lose_alignment();
      end
      EXPECT_B: begin
        if (word == 16'hEEEE) state = AFTER_B;
        else lose_alignment();
      end
      AFTER_B: begin
        if (word == 16'h1111) begin
          state = EXPECT_B;
        end else if (word[7:0] == 8'h5C && word[15:8] >= 8'h01 && word[15:8] <= 8'h03) begin
          burst[0]    = word[7:0];
          burst[1]    = word[15:8];
          burst_bytes = 2;
          burst_total = 12;
          state       = HEADER;
        end else begin
          lose_alignment();
        end
      end
      default: begin
        burst[burst_bytes]   = word[7:0];
        burst[burst_bytes+1] = word[15:8];
        burst_bytes = burst_bytes + 2;
        if (burst_bytes == 8 && burst[1] == 8'h01)
          burst_total = 8 + 2 * (({burst[7], burst[6]} + 1) / 2) + 4;
        if (burst_bytes >= burst_total) begin
          finish_burst();
          state = EXPECT_A;
        end
      end
    endcase
  endtask

  always @(lane_clk) begin
    for (int l = 0; l < 4; l++)
      history[l] = {lane[l], history[l][15:1]};

    if (!reset_n) begin
      aligned = 1'b0;
    end else if (!aligned) begin
      // Hunt with lane 0 two bits into its window, so that every other lane may
      // lead or lag it by up to two bits.
      if (pair_at(0, 2)) begin
        aligned   = 1'b1;
        offset[0] = 2;
        for (int l = 1; l < 4; l++) begin
          offset[l] = -1;
          for (int k = 0; k <= 4; k++)
            if (offset[l] < 0 && pair_at(l, k))
              offset[l] = k;
          if (offset[l] < 0)
            aligned = 1'b0;
        end
        phase = 0;
        state = EXPECT_B;
      end
    end else begin
      phase = (phase + 1) % 4;
      if (phase == 0)
        take_word({nibble_at(3, offset[3]), nibble_at(2, offset[2]),
                   nibble_at(1, offset[1]), nibble_at(0, offset[0])});
    end
  end

  // symbol timing
  logic timing_was_off = 1'b0;

  always begin
    #((control.symbol_ns > 0 ? control.symbol_ns : 1000) * 1.0);
    if (reset_n && !control.timing_off) begin
      symbol       = (symbol + 1) % 256;
      symbol_start = 1'b1;
    end
  end

  always @(posedge control.timing_off)
    drop_queue();

  // codeword use
  always begin
    #((control.consume_ns > 0 ? control.consume_ns : 1000) * 1.0);
    if (control.consume_ns > 0 && reset_n && !control.timing_off && !control.stall) begin
      if (held > 0) begin
        held     = held - 1;
        consumed = consumed + 1;
      end else if (started) begin
        underruns = underruns + 1;
        $fdisplay(log_file, "%0t underrun", $time);
        items = items + 1;
      end
    end
  end

  // codeword use at the map's rate
  // Subcarriers of symbol N are loaded evenly over the ASIC's symbol N, and a
  // codeword is used once its last subcarrier is loaded. A first descriptor that
  // arrives after its first subcarrier was due starts the stream at once and counts
  // as an underrun.
  logic [3:0] map_load [0:16*4096-1];
  logic       tick         = 1'b0;
  int         symbol_last  = 0;
  int         symbol_cycle = 0;
  int         load_phase   = 0;
  int         sc_index     = 0;
  int         skip         = 0;

  initial
    if (MAP != "") begin
      $readmemh(MAP, map_load);
      forever #(CLOCK_NS / 2.0) tick = !tick;
    end

  // A descriptor must arrive before its symbol begins. The first one after a flush is judged by
  // the start of use instead, which counts a late one as an underrun.
  // +plant_symbols_early=N judges every descriptor as if its symbol began N symbol periods
  // earlier, which a bench's check of late descriptors must report.
  int symbols_early = 0;

  initial void'($value$plusargs("plant_symbols_early=%d", symbols_early));

  task automatic note_late_descriptor(input logic [7:0] descriptor_symbol);
    int lead;
    lead = (int'(descriptor_symbol) - symbol - symbols_early) & 255;
    if (!waiting_start && reset_n && !control.timing_off && (lead == 0 || lead >= 128)) begin
      late_descriptors = late_descriptors + 1;
      if (lead == 0 && symbol_cycle * CLOCK_NS > late_worst_ns)
        late_worst_ns = symbol_cycle * CLOCK_NS;
    end
  endtask

  task automatic report_underrun();
    underruns = underruns + 1;
    $fdisplay(log_file, "%0t underrun", $time);
    items = items + 1;
  endtask

  task automatic load_subcarrier();
    int profile;
    if (skip > 0) begin
      skip = skip - 1;
    end else if (held == 0) begin
      if (!dry)
        report_underrun();
      dry = 1'b1;
    end else begin
      dry     = 1'b0;
      profile = queue_profile[head];
      placed  = placed + int'(map_load[profile * 4096 + sc_index]);
      if (placed >= queue_bits[head]) begin
        $fdisplay(log_file, "%0t used %0d", $time, queue_seq[head]);
        items    = items + 1;
        placed   = 0;
        head     = (head + 1) % DEPTH;
        held     = held - 1;
        consumed = consumed + 1;
      end
    end
    sc_index = (sc_index + 1 == control.subcarriers) ? 0 : sc_index + 1;
  endtask

  always @(posedge tick) begin
    int symbol_cycles;
    int lead;
    int loaded;

    symbol_cycles = control.symbol_ns / CLOCK_NS;
    if (symbol != symbol_last) begin
      symbol_last  = symbol;
      symbol_cycle = 0;
    end else begin
      symbol_cycle = symbol_cycle + 1;
    end

    if (control.subcarriers > 0 && reset_n && !control.timing_off && !control.stall) begin
      // start
      if (armed) begin
        lead   = (start_symbol - symbol) & 255;
        loaded = int'(longint'(symbol_cycle) * control.subcarriers / symbol_cycles);
        armed  = 1'b0;
        if (lead == 0 && loaded <= start_sc) begin
          sc_index   = loaded;
          skip       = start_sc - loaded;
          load_phase = int'(longint'(symbol_cycle) * control.subcarriers % symbol_cycles);
          playing    = 1'b1;
        end else if (lead == 0 || lead >= 128) begin
          report_underrun();
          sc_index   = start_sc;
          skip       = 0;
          load_phase = 0;
          playing    = 1'b1;
        end else begin
          armed = 1'b1;
        end
      end

      // load
      if (playing) begin
        load_phase = load_phase + control.subcarriers;
        while (load_phase >= symbol_cycles) begin
          load_phase = load_phase - symbol_cycles;
          load_subcarrier();
        end
      end
    end
  end

  // reset
  always @(negedge reset_n) begin
    drop_queue();
    held     = 0;
    consumed = 0;
    started  = 1'b0;
    flush_seen   = 1'b0;
    symbol_start = 1'b0;
    aligned  = 1'b0;
  end

  // return messages
  logic inject_crc_last   = 1'b0;
  logic inject_count_last = 1'b0;

  initial ret = 1'b0;

  always begin
    if (!reset_n) begin
      ret = 1'b0;
      @(posedge reset_n);
    end else begin
      logic [31:0] message;
      logic [7:0]  count;

      count = 8'(consumed);
      if (control.inject_count != inject_count_last) begin
        inject_count_last = control.inject_count;
        count = count + 8'd100;
      end
      message[31:26] = 6'b101100;
      message[25]    = symbol_start;
      message[24]    = flush_seen;
      message[23:16] = 8'(symbol);
      message[15:8]  = count;
      message[7:0]   = crc8_bits(message[31:8]);
      if (control.inject_crc != inject_crc_last) begin
        inject_crc_last = control.inject_crc;
        message[0] = !message[0];
      end
      symbol_start = 1'b0;
      flush_seen   = 1'b0;
      messages     = messages + 1;

      for (int i = 31; i >= 0; i--) begin
        ret = message[i];
        #(control.bit_ps * 0.001);
      end
    end
  end

endmodule
