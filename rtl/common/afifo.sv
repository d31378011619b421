// Asynchronous FIFO with Gray pointers, first-word-fall-through reads and a
// two-sided reset. A reset on either side holds both halves: the requesting
// side raises req, the far side holds its half, clears its own pointer and
// echoes the request's phase, and only then does the requester clear its
// pointer and let go. Pointers are never reset asynchronously, so the Gray
// value seen by the far side changes only while that side is held. With
// SHARED_RESET the owner runs one handshake for several crossings and drives
// each side's hold and clear itself. With DIRECT_READ a distributed RAM shows
// the word at the read pointer without a prefetch, and a pop moves only the
// pointer. READ_COPIES above 1 splits that read into groups of bits, each
// with its own copy of the read pointer. With RESERVED the writer holds room
// for every word and keeps wr_valid low while held, so wr_valid writes the
// RAM directly.
module afifo #(
  parameter int    WIDTH           = 72,
  parameter int    DEPTH           = 1024,
  parameter string STYLE           = "block",
  parameter bit    OUTPUT_REGISTER = 1'b0,
  parameter bit    SHARED_RESET    = 1'b0,
  parameter bit    DIRECT_READ     = 1'b0,
  parameter bit    RESERVED        = 1'b0,
  parameter int    READ_COPIES     = 1
) (
  input  logic                   wr_clk,
  input  logic                   wr_reset_n,
  input  logic                   wr_stopped,
  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [WIDTH-1:0]       wr_data,
  output logic [$clog2(DEPTH):0] wr_count,
  output logic                   wr_held,
  output logic                   wr_pending,

  input  logic                   rd_clk,
  input  logic                   rd_reset_n,
  input  logic                   rd_stopped,
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [WIDTH-1:0]       rd_data,
  output logic [$clog2(DEPTH):0] rd_count,
  output logic                   rd_held,
  output logic                   rd_pending,

  // shared handshake, used only with SHARED_RESET
  input  logic                   wr_hold  = 1'b0,
  input  logic                   wr_clear = 1'b0,
  input  logic                   rd_hold  = 1'b0,
  input  logic                   rd_clear = 1'b0
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own XOR of the bits above it, so no bit waits on its neighbour.
  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    for (int i = 0; i <= AW; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  // reset handshake
  // A side whose clock has stopped cannot echo, so the far side reads its
  // stopped input and answers its own request. wr_stopped is therefore a
  // level of rd_clk, and rd_stopped one of wr_clk.
  logic       wr_req, wr_restart;
  logic [1:0] wr_phase, wr_echo;
  logic       rd_req, rd_restart;
  logic [1:0] rd_phase, rd_echo;
  logic       wr_side_held, wr_side_clear, wr_side_pending;
  logic       rd_side_held, rd_side_clear, rd_side_pending;

  afifo_reset wr_side (
    .clk         (wr_clk),
    .reset_n     (wr_reset_n),
    .req         (wr_req),
    .phase       (wr_phase),
    .echo        (wr_echo),
    .far_req     (rd_req),
    .far_phase   (rd_phase),
    .far_echo    (rd_echo),
    .far_stopped (rd_stopped),
    .held        (wr_side_held),
    .clear       (wr_side_clear),
    .pending     (wr_side_pending)
  );

  afifo_reset rd_side (
    .clk         (rd_clk),
    .reset_n     (rd_reset_n),
    .req         (rd_req),
    .phase       (rd_phase),
    .echo        (rd_echo),
    .far_req     (wr_req),
    .far_phase   (wr_phase),
    .far_echo    (wr_echo),
    .far_stopped (wr_stopped),
    .held        (rd_side_held),
    .clear       (rd_side_clear),
    .pending     (rd_side_pending)
  );

  // A shared handshake leaves both afifo_reset instances without a load, so
  // synthesis removes them.
  assign wr_held    = SHARED_RESET ? wr_hold  : wr_side_held;
  assign wr_restart = SHARED_RESET ? wr_clear : wr_side_clear;
  assign wr_pending = SHARED_RESET ? 1'b0     : wr_side_pending;
  assign rd_held    = SHARED_RESET ? rd_hold  : rd_side_held;
  assign rd_restart = SHARED_RESET ? rd_clear : rd_side_clear;
  assign rd_pending = SHARED_RESET ? 1'b0     : rd_side_pending;

  // storage
  logic [AW-1:0]    mem_waddr;
  logic             mem_we, mem_re;
  logic             q_move;

  // The prefetch words are left unused with DIRECT_READ, and the shared read
  // address with READ_COPIES.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] mem_q;
  logic [AW-1:0]    mem_raddr;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    if (STYLE == "block" && OUTPUT_REGISTER) begin : g_block_outreg
      // Block RAM with its output register in use, which cuts the clock-to-output time from
      // about 5 ns to under 1 ns. The RAM's read latch and output register are the two
      // prefetch words, so rd_data comes straight from the block. Each DP16KD is a 512 x 36
      // pseudo dual port, and its read side, DOA included, runs on CLKB. The register is a
      // parameter of its own rather than a STYLE value, because Icarus fails on a compare
      // with a string longer than the parameter's value.
      localparam int BLOCKS = (WIDTH + 35) / 36;

      logic [36*BLOCKS-1:0] write_word;
      logic [36*BLOCKS-1:0] read_word;

      initial
        if (DEPTH != 512)
          $fatal(1, "%m: the block RAM output register needs DEPTH 512, not %0d", DEPTH);

      assign write_word = (36 * BLOCKS)'(wr_data);
      assign mem_q      = read_word[WIDTH-1:0];
      assign rd_data    = mem_q;

      for (genvar b = 0; b < BLOCKS; b++) begin : g_ram
        logic [35:0] din;
        logic [35:0] dout;
        logic [8:0]  waddr;
        logic [8:0]  raddr;

        assign din                   = write_word[36*b +: 36];
        assign read_word[36*b +: 36] = dout;
        assign waddr                 = 9'(mem_waddr);
        assign raddr                 = 9'(mem_raddr);

        DP16KD #(
          .DATA_WIDTH_A (36),
          .DATA_WIDTH_B (36),
          .REGMODE_A    ("OUTREG"),
          .REGMODE_B    ("OUTREG"),
          .RESETMODE    ("SYNC"),
          .CSDECODE_A   ("0b000"),
          .CSDECODE_B   ("0b000"),
          .WRITEMODE_A  ("NORMAL"),
          .WRITEMODE_B  ("NORMAL"),
          .GSR          ("DISABLED")
        ) ram (
          .CLKA  (wr_clk),
          .CEA   (mem_we),
          .WEA   (1'b1),
          .OCEA  (1'b0),
          .RSTA  (1'b0),
          .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
          .ADA13 (waddr[8]), .ADA12 (waddr[7]), .ADA11 (waddr[6]), .ADA10 (waddr[5]), .ADA9 (waddr[4]),
          .ADA8  (waddr[3]), .ADA7  (waddr[2]), .ADA6  (waddr[1]), .ADA5  (waddr[0]), .ADA4 (1'b0),
          .ADA3  (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
          .DIA17 (din[17]), .DIA16 (din[16]), .DIA15 (din[15]), .DIA14 (din[14]), .DIA13 (din[13]),
          .DIA12 (din[12]), .DIA11 (din[11]), .DIA10 (din[10]), .DIA9  (din[9]),  .DIA8  (din[8]),
          .DIA7  (din[7]),  .DIA6  (din[6]),  .DIA5  (din[5]),  .DIA4  (din[4]),  .DIA3  (din[3]),
          .DIA2  (din[2]),  .DIA1  (din[1]),  .DIA0  (din[0]),
          .DIB17 (din[35]), .DIB16 (din[34]), .DIB15 (din[33]), .DIB14 (din[32]), .DIB13 (din[31]),
          .DIB12 (din[30]), .DIB11 (din[29]), .DIB10 (din[28]), .DIB9  (din[27]), .DIB8  (din[26]),
          .DIB7  (din[25]), .DIB6  (din[24]), .DIB5  (din[23]), .DIB4  (din[22]), .DIB3  (din[21]),
          .DIB2  (din[20]), .DIB1  (din[19]), .DIB0  (din[18]),
          .CLKB  (rd_clk),
          .CEB   (mem_re),
          .WEB   (1'b0),
          .OCEB  (q_move),
          .RSTB  (1'b0),
          .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
          .ADB13 (raddr[8]), .ADB12 (raddr[7]), .ADB11 (raddr[6]), .ADB10 (raddr[5]), .ADB9 (raddr[4]),
          .ADB8  (raddr[3]), .ADB7  (raddr[2]), .ADB6  (raddr[1]), .ADB5  (raddr[0]), .ADB4 (1'b0),
          .ADB3  (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
          .DOA17 (dout[17]), .DOA16 (dout[16]), .DOA15 (dout[15]), .DOA14 (dout[14]), .DOA13 (dout[13]),
          .DOA12 (dout[12]), .DOA11 (dout[11]), .DOA10 (dout[10]), .DOA9  (dout[9]),  .DOA8  (dout[8]),
          .DOA7  (dout[7]),  .DOA6  (dout[6]),  .DOA5  (dout[5]),  .DOA4  (dout[4]),  .DOA3  (dout[3]),
          .DOA2  (dout[2]),  .DOA1  (dout[1]),  .DOA0  (dout[0]),
          .DOB17 (dout[35]), .DOB16 (dout[34]), .DOB15 (dout[33]), .DOB14 (dout[32]), .DOB13 (dout[31]),
          .DOB12 (dout[30]), .DOB11 (dout[29]), .DOB10 (dout[28]), .DOB9  (dout[27]), .DOB8  (dout[26]),
          .DOB7  (dout[25]), .DOB6  (dout[24]), .DOB5  (dout[23]), .DOB4  (dout[22]), .DOB3  (dout[21]),
          .DOB2  (dout[20]), .DOB1  (dout[19]), .DOB0  (dout[18])
        );
      end
    end else if (STYLE == "block") begin : g_block
      (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];
      always_ff @(posedge wr_clk)
        if (mem_we) mem[mem_waddr] <= wr_data;
      always_ff @(posedge rd_clk)
        if (mem_re) mem_q <= mem[mem_raddr];
      always_ff @(posedge rd_clk)
        if (q_move) rd_data <= mem_q;
    end else if (DIRECT_READ && READ_COPIES > 1) begin : g_direct_split
      // A wide word is read in groups, each with its own copy of the read
      // pointer, so a group's pointer, RAM and reader register can be placed
      // together and no single pointer drives RAM across the whole word. The
      // groups are whole four-bit RAM cells.
      localparam int GROUP = 4 * (((WIDTH + READ_COPIES - 1) / READ_COPIES + 3) / 4);

      initial begin
        if (OUTPUT_REGISTER)
          $fatal(1, "%m: an output register needs STYLE block");
        if ((READ_COPIES - 1) * GROUP >= WIDTH)
          $fatal(1, "%m: %0d bits do not fill %0d read groups of %0d", WIDTH, READ_COPIES, GROUP);
      end

      for (genvar g = 0; g < READ_COPIES; g++) begin : g_group
        localparam int LOW  = g * GROUP;
        localparam int HIGH = (LOW + GROUP > WIDTH ? WIDTH : LOW + GROUP) - 1;

        logic [AW-1:0] read_pointer;

        // kept, or synthesis merges the copies back into one
        (* keep *)
        always_ff @(posedge rd_clk)
          if (rd_restart)  read_pointer <= '0;
          else if (mem_re) read_pointer <= read_pointer + 1'b1;

        (* ram_style = "distributed" *) logic [HIGH-LOW:0] mem [DEPTH];
        always_ff @(posedge wr_clk)
          if (mem_we) mem[mem_waddr] <= wr_data[HIGH:LOW];
        assign rd_data[HIGH:LOW] = mem[read_pointer];
      end
    end else if (DIRECT_READ) begin : g_direct
      // The pop reaches only the read pointer, so a wide word costs the
      // reader no enable fan-out. The reader registers the word itself.
      initial
        if (OUTPUT_REGISTER)
          $fatal(1, "%m: an output register needs STYLE block");
      (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];
      always_ff @(posedge wr_clk)
        if (mem_we) mem[mem_waddr] <= wr_data;
      assign rd_data = mem[mem_raddr];
    end else begin : g_distributed
      initial
        if (OUTPUT_REGISTER)
          $fatal(1, "%m: an output register needs STYLE block");
      (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];
      always_ff @(posedge wr_clk)
        if (mem_we) mem[mem_waddr] <= wr_data;
      always_ff @(posedge rd_clk)
        if (mem_re) mem_q <= mem[mem_raddr];
      always_ff @(posedge rd_clk)
        if (q_move) rd_data <= mem_q;
    end
  endgenerate

  // write pointer
  // Both outcomes of this cycle's write are compared ahead, so the full flag
  // does not wait on the write strobe. The Gray code of the next pointer is
  // kept in its own register, so no increment lies ahead of that compare.
  logic [AW:0] wr_bin, wr_gray, wr_gray_step;
  logic [AW:0] rd_gray, rd_gray_sync1, rd_gray_sync2, rd_bin_seen;
  logic [AW:0] full_mark;
  logic        wr_full, wr_take;

  // A reserved write strobe comes straight from the writer's register, and
  // wr_ready is left to the writer's own checks.
  assign wr_ready  = !wr_full && !wr_held;
  assign wr_take   = RESERVED ? wr_valid : wr_valid && wr_ready;
  assign mem_we    = wr_take;
  assign mem_waddr = wr_bin[AW-1:0];
  assign full_mark = {~rd_gray_sync2[AW:AW-1], rd_gray_sync2[AW-2:0]};

  // A shared handshake may let a side go on soon after the far side cleared
  // its pointer, so the copy of the far pointer is cleared with this side.
  always_ff @(posedge wr_clk) begin
    if (SHARED_RESET && wr_restart) begin
      rd_gray_sync1 <= '0;
      rd_gray_sync2 <= '0;
    end else begin
      rd_gray_sync1 <= rd_gray;
      rd_gray_sync2 <= rd_gray_sync1;
    end
    rd_bin_seen   <= from_gray(rd_gray_sync2);
    if (wr_restart) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_gray_step <= to_gray((AW + 1)'(1));
    end else if (wr_take) begin
      wr_bin       <= wr_bin + 1'b1;
      wr_gray      <= wr_gray_step;
      wr_gray_step <= to_gray(wr_bin + (AW + 1)'(2));
    end
  end

  always_ff @(posedge wr_clk or negedge wr_reset_n)
    if (!wr_reset_n) begin
      wr_full  <= 1'b1;
      wr_count <= '0;
    end else if (wr_held) begin
      wr_full  <= 1'b1;
      wr_count <= '0;
    end else begin
      wr_full  <= wr_take ? wr_gray_step == full_mark : wr_gray == full_mark;
      wr_count <= wr_bin - rd_bin_seen;
    end

  // read pointer and prefetch
  // The memory's read register (q) and rd_data form a two-word prefetch, so a
  // word can leave on every cycle. With the output register both words are
  // inside the block RAM. As on the write side, the next pointer's Gray code is a register
  // of its own.
  logic [AW:0] rd_bin, rd_gray_step, rd_taken;
  logic [AW:0] wr_gray_sync1, wr_gray_sync2, wr_bin_seen;
  logic        mem_ready;
  logic        out_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        q_valid, out_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mem_raddr = rd_bin[AW-1:0];

  if (DIRECT_READ) begin : g_direct_read
    initial
      if (STYLE == "block")
        $fatal(1, "%m: DIRECT_READ needs STYLE distributed");
    assign rd_valid = mem_ready && !rd_held;
    assign out_take = rd_valid && rd_ready;
    assign mem_re   = out_take;
    assign q_move   = 1'b0;
  end else begin : g_prefetch
    assign out_take = out_valid && rd_ready && !rd_held;
    assign q_move   = q_valid && (!out_valid || out_take);
    assign mem_re   = mem_ready && !rd_held && (!q_valid || q_move);
    assign rd_valid = out_valid && !rd_held;
  end

  // Each pair of pointer bits is compared in a LUT of its own, kept apart so that
  // ABC cannot fold the two compares and the read strobe into one long chain.
  localparam int PAIRS = (AW + 2) / 2;

  logic [2*PAIRS-1:0]          here_gray, step_gray, seen_gray;
  (* keep *) logic [PAIRS-1:0] here_differs, step_differs;

  assign here_gray = (2 * PAIRS)'(rd_gray);
  assign step_gray = (2 * PAIRS)'(rd_gray_step);
  assign seen_gray = (2 * PAIRS)'(wr_gray_sync2);

  for (genvar i = 0; i < PAIRS; i++) begin : g_compare
    assign here_differs[i] = |(here_gray[2*i +: 2] ^ seen_gray[2*i +: 2]);
    assign step_differs[i] = |(step_gray[2*i +: 2] ^ seen_gray[2*i +: 2]);
  end

  always_ff @(posedge rd_clk) begin
    if (SHARED_RESET && rd_restart) begin
      wr_gray_sync1 <= '0;
      wr_gray_sync2 <= '0;
    end else begin
      wr_gray_sync1 <= wr_gray;
      wr_gray_sync2 <= wr_gray_sync1;
    end
    wr_bin_seen   <= from_gray(wr_gray_sync2);
    if (rd_restart) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      rd_gray_step <= to_gray((AW + 1)'(1));
    end else if (mem_re) begin
      rd_bin       <= rd_bin + 1'b1;
      rd_gray      <= rd_gray_step;
      rd_gray_step <= to_gray(rd_bin + (AW + 1)'(2));
    end
    // Words handed out are counted apart, so the level is one subtraction.
    if (rd_restart)
      rd_taken <= '0;
    else if (out_take)
      rd_taken <= rd_taken + 1'b1;
  end

  always_ff @(posedge rd_clk or negedge rd_reset_n)
    if (!rd_reset_n) begin
      mem_ready <= 1'b0;
      q_valid   <= 1'b0;
      out_valid <= 1'b0;
      rd_count  <= '0;
    end else if (rd_held) begin
      mem_ready <= 1'b0;
      q_valid   <= 1'b0;
      out_valid <= 1'b0;
      rd_count  <= '0;
    end else begin
      mem_ready <= mem_re ? |step_differs : |here_differs;
      if (mem_re) q_valid <= 1'b1;
      else if (q_move) q_valid <= 1'b0;
      if (q_move) out_valid <= 1'b1;
      else if (out_take) out_valid <= 1'b0;
      rd_count <= wr_bin_seen - rd_taken;
    end

endmodule

// The handshake side lives in this file, so users of the FIFO list one file.
/* verilator lint_off DECLFILENAME */
// One side of the reset handshake. The request is set asynchronously by the
// domain reset, so a side whose clock has stopped still holds the far half.
// Phase and echo are two-bit Gray counts that must keep their values across
// the domain reset, so they have power-up values and no reset.
module afifo_reset (
  input  logic       clk,
  input  logic       reset_n,

  output logic       req,
  output logic [1:0] phase,
  output logic [1:0] echo,

  input  logic       far_req,
  input  logic [1:0] far_phase,
  input  logic [1:0] far_echo,
  input  logic       far_stopped,

  output logic       held,
  output logic       clear,
  output logic       pending
);

  // far side levels
  logic [1:0] far_req_sync;
  logic [1:0] far_phase_sync1, far_phase_sync2;
  logic [1:0] far_echo_sync1, far_echo_sync2;
  logic       far_busy, far_busy_last;

  always_ff @(posedge clk) begin
    far_req_sync    <= {far_req_sync[0], far_req};
    far_phase_sync1 <= far_phase;
    far_phase_sync2 <= far_phase_sync1;
    far_echo_sync1  <= far_echo;
    far_echo_sync2  <= far_echo_sync1;
    far_busy_last   <= far_busy;
  end

  assign far_busy = far_req_sync[1];

  // answer the far request
  // The echo moves one cycle after our pointer was cleared, so the far side
  // never sees the echo ahead of the cleared pointer. It steps one phase a
  // clock toward the far phase rather than loading it, because the far phase
  // may have stepped twice since the last load, and the far synchronizer must
  // never see both bits change at once.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] echo_count = 2'b00;
  logic [1:0] phase_count = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (far_busy && far_busy_last && echo_count != far_phase_sync2)
      echo_count <= {echo_count[0], !echo_count[1]};

  assign echo  = echo_count;
  assign phase = phase_count;

  // own request
  // Every request takes the next phase, so an echo that is still on its way
  // from an earlier request never matches. A far side whose clock has stopped
  // cannot echo, and its request, set by its domain reset, stands for the
  // answer.
  logic started, armed, accept;

  assign accept = req && started && (far_echo_sync2 == phase_count || far_stopped && far_busy);

  // The arming register is kept and loads reset_n rather than a 1. Otherwise synthesis merges it
  // with every register that leaves the same reset a cycle late, across units, and one flip-flop
  // ends up driving logic on both sides of the die.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      armed <= 1'b0;
    else
      armed <= reset_n;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      req     <= 1'b1;
      started <= 1'b0;
    end else begin
      if (req && armed && !started) started <= 1'b1;
      if (accept) begin
        req     <= 1'b0;
        started <= 1'b0;
      end
    end

  // A reset that lands in the step cycle may or may not step the phase.
  // Either value is new to the far side, so both outcomes are safe.
  always_ff @(posedge clk)
    if (req && armed && !started) phase_count <= {phase_count[0], !phase_count[1]};

  // hold the half and clear its pointer
  // The hold trails the request by four cycles, which covers a Gray sample
  // taken while the far pointer was being cleared.
  logic       busy;
  logic [3:0] trail;

  assign busy    = req || far_busy;
  assign clear   = far_busy || accept;
  assign pending = req;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      trail <= '1;
      held  <= 1'b1;
    end else begin
      trail <= {trail[2:0], busy};
      held  <= busy || |trail;
    end

endmodule
/* verilator lint_on DECLFILENAME */
