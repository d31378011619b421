// Egress unit: read DMA and the profile buffers of both channels
module egress
  import rphy_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] now_us,

  // channel state from the codeword builders, and the SRAM side's report of dropped reads
  input  logic [CHANNELS-1:0]                chan_down,
  input  logic [CHANNELS-1:0]                fill_wanted,
  input  logic [CHANNELS-1:0][PROFILES-1:0]  profile_active,
  input  logic        sram_flush,

  // releases from the reorder engine
  input  logic        rel_valid,
  input  logic        rel_ch,
  input  release_t    rel,
  output logic [1:0]  rel_ready,

  // flow map port of the session table
  output logic [5:0]  flowmap_pw,
  output logic [2:0]  flowmap_flow,
  input  logic [3:0]  flowmap_profile,
  input  logic        flowmap_enable,

  // SRAM read port
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [18:0] rd_addr,
  output logic [3:0]  rd_tag,
  input  logic        rdata_valid,
  output logic        rdata_ready,
  input  logic [63:0] rdata,
  input  logic [3:0]  rdata_tag,

  // queues to the codeword builders
  output logic [CHANNELS-1:0][PROFILES-1:0][16:0] q_bytes,
  output logic [CHANNELS-1:0][PROFILES-1:0][15:0] q_time,
  output logic [CHANNELS-1:0][PROFILES-1:0]       q_frame_start,
  input  logic [CHANNELS-1:0]        cmd_valid,
  output logic [CHANNELS-1:0]        cmd_ready,
  input  logic [CHANNELS-1:0][3:0]   cmd_prof,
  input  logic [CHANNELS-1:0][10:0]  cmd_bytes,
  input  logic [CHANNELS-1:0][7:0]   cmd_limit,
  output logic [CHANNELS-1:0]        qd_valid,
  input  logic [CHANNELS-1:0]        qd_ready,
  output logic [CHANNELS-1:0][63:0]  qd_data,
  output logic [CHANNELS-1:0][3:0]   qd_cnt,
  output logic [CHANNELS-1:0][7:0]   qd_fs,
  output logic [CHANNELS-1:0][7:0]   qd_fe,
  output logic [CHANNELS-1:0]        qd_last,
  output logic [CHANNELS-1:0][15:0]  qd_arrival,
  output logic [CHANNELS-1:0][1:0][21:0] qd_tag,
  output logic [CHANNELS-1:0][8:0]   pool_used,
  output logic [CHANNELS-1:0]        pool_high,

  // register bus
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wr,
  input  logic        bus_rd,
  output logic [31:0] bus_rdata,
  output logic        bus_ack
);

  logic [1:0][3:0]  res_prof;
  logic [1:0]       res_ok, res_take;
  logic [1:0]       pb_valid, pb_ready, pb_first, pb_abort, pb_last;
  logic [1:0][63:0] pb_data;
  logic [1:0][2:0]  pb_lo;
  logic [1:0][3:0]  pb_cnt;
  logic [31:0]      dma_rdata;
  logic             dma_ack;
  logic [1:0][31:0] pb_rdata;
  logic [1:0]       pb_ack;

  read_dma #(.REG_BASE(16'h0D00)) dma (
    .clk, .rst, .now_us, .chan_down, .sram_flush,
    .rel_valid, .rel_ch, .rel, .rel_ready,
    .flowmap_pw, .flowmap_flow, .flowmap_profile, .flowmap_enable,
    .res_prof, .res_ok, .res_take,
    .rd_valid, .rd_ready, .rd_addr, .rd_tag,
    .rdata_valid, .rdata_ready, .rdata, .rdata_tag,
    .pb_valid, .pb_ready, .pb_first, .pb_abort, .pb_data, .pb_lo, .pb_cnt, .pb_last,
    .bus_addr, .bus_wdata, .bus_wr, .bus_rd, .bus_rdata(dma_rdata), .bus_ack(dma_ack)
  );

  // Each profile buffer takes the bus through a register stage of its own, kept so that the
  // copies stay apart. With the shared request both buffers decoded the same address and write
  // data, and synthesis joined the two decoders, so each channel's buffer read through logic of
  // the other's. The stage adds one cycle to the buffers' acknowledge.
  logic [1:0][15:0] pb_bus_addr;
  logic [1:0][31:0] pb_bus_wdata;
  logic [1:0]       pb_bus_wr, pb_bus_rd;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_pb_bus
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        pb_bus_wr[c] <= 1'b0;
        pb_bus_rd[c] <= 1'b0;
      end else begin
        pb_bus_wr[c] <= bus_wr;
        pb_bus_rd[c] <= bus_rd;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      pb_bus_addr[c]  <= bus_addr;
      pb_bus_wdata[c] <= bus_wdata;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_pb
    profile_buffer #(.REG_BASE(16'h1000 + 16'(c) * 16'h0400)) pb (
      .clk, .rst,
      .pb_valid(pb_valid[c]), .pb_ready(pb_ready[c]), .pb_first(pb_first[c]), .pb_abort(pb_abort[c]),
      .pb_data(pb_data[c]),
      .pb_lo(pb_lo[c]), .pb_cnt(pb_cnt[c]), .pb_last(pb_last[c]),
      .res_prof(res_prof[c]), .res_ok(res_ok[c]), .res_take(res_take[c]),
      .profile_active(profile_active[c]), .chan_down(chan_down[c]),
      .fill_wanted(fill_wanted[c]),
      .q_bytes(q_bytes[c]), .q_time(q_time[c]), .q_frame_start(q_frame_start[c]),
      .cmd_valid(cmd_valid[c]), .cmd_ready(cmd_ready[c]), .cmd_prof(cmd_prof[c]), .cmd_bytes(cmd_bytes[c]), .cmd_limit(cmd_limit[c]),
      .qd_valid(qd_valid[c]), .qd_ready(qd_ready[c]), .qd_data(qd_data[c]), .qd_cnt(qd_cnt[c]),
      .qd_fs(qd_fs[c]), .qd_fe(qd_fe[c]), .qd_last(qd_last[c]), .qd_arrival(qd_arrival[c]), .qd_tag(qd_tag[c]),
      .pool_used(pool_used[c]), .pool_high(pool_high[c]),
      .bus_addr(pb_bus_addr[c]), .bus_wdata(pb_bus_wdata[c]), .bus_wr(pb_bus_wr[c]), .bus_rd(pb_bus_rd[c]),
      .bus_rdata(pb_rdata[c]), .bus_ack(pb_ack[c])
    );
  end

  assign bus_rdata = dma_rdata | pb_rdata[0] | pb_rdata[1];
  assign bus_ack   = dma_ack | pb_ack[0] | pb_ack[1];

endmodule
