// Session table: a 64-entry CAM from L2TPv3 session ID to pseudowire, and
// the flow map from pseudowire and flow to profile. The CAM compares a key
// against every entry in one cycle and answers four cycles after the
// request. The lowest matching valid entry wins. The
// flow map has a read port for the read DMA with one cycle of latency.
module session_table #(
  parameter logic [15:0] BASE = 16'h0200
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_wr,
  input  logic        bus_rd,
  output logic [31:0] bus_rdata,
  output logic        bus_ack,

  input  logic        lookup_valid,
  input  logic [31:0] lookup_key,
  input  logic [1:0]  lookup_tag,
  output logic        result_valid,
  output logic [1:0]  result_tag,
  output logic        result_hit,
  output logic [5:0]  result_pw,

  input  logic [5:0]  flowmap_pw,
  input  logic [2:0]  flowmap_flow,
  output logic [3:0]  flowmap_profile,
  output logic        flowmap_enable
);

  localparam int ENTRIES = 64;

  // register window: IDs, valid bits, flow profiles, flow enables
  logic       in_window;
  logic [1:0] group;
  logic [5:0] index;

  assign in_window = bus_addr[15:9] == BASE[15:9];
  assign group     = bus_addr[7:6];
  assign index     = bus_addr[5:0];

  logic [31:0] key   [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [31:0] shadow  [ENTRIES];
  logic [31:0] profile [ENTRIES];
  logic [7:0]  enable  [ENTRIES];

  // The host copies start at zero, the value their RAM loads at configuration and the one the
  // register map gives for an entry that was never written.
  initial
    for (int i = 0; i < ENTRIES; i++) begin
      shadow[i]  = '0;
      profile[i] = '0;
    end

  // host writes
  // The entries spread over much of the die, so a write is registered once before its decode.
  logic        write_q;
  logic [1:0]  write_group;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic        write_id, write_valid, write_profile, write_enable;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) write_q <= 1'b0;
    else write_q <= bus_wr && in_window && !bus_addr[8];

  always_ff @(posedge clk)
    if (bus_wr) begin
      write_group <= group;
      write_index <= index;
      write_data  <= bus_wdata;
    end

  assign write_id      = write_q && write_group == 2'd0;
  assign write_valid   = write_q && write_group == 2'd1;
  assign write_profile = write_q && write_group == 2'd2;
  assign write_enable  = write_q && write_group == 2'd3;

  // CAM entries
  always_ff @(posedge clk)
    if (write_id) key[write_index] <= write_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) valid <= '0;
    else if (write_valid) valid[write_index] <= write_data[0];

  // LUT RAM copies for the host and the read DMA
  // The enables are swept to zero after reset, so every flow starts
  // disabled. A host write to an enable during the 64-cycle sweep is lost.
  logic [6:0] sweep;
  logic       sweeping;

  assign sweeping = !sweep[6];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) sweep <= '0;
    else if (sweeping) sweep <= sweep + 1'b1;

  always_ff @(posedge clk) begin
    if (write_id) shadow[write_index] <= write_data;
    if (write_profile) profile[write_index] <= write_data;
    if (sweeping) enable[sweep[5:0]] <= 8'h00;
    else if (write_enable) enable[write_index] <= write_data[7:0];
  end

  // flow map read port
  logic [31:0] map_word;
  logic [7:0]  map_enable;

  assign map_word   = profile[flowmap_pw];
  assign map_enable = enable[flowmap_pw];

  always_ff @(posedge clk) begin
    flowmap_profile <= map_word[4*flowmap_flow +: 4];
    flowmap_enable  <= map_enable[flowmap_flow] && !sweeping;
  end

  // host reads
  // The host's copies of the tables sit wherever the lookup and the flow map pull their write
  // ports, up to 70 rows apart. So each table gets its own read index, its word is registered
  // beside it, and the words are joined in a stage of their own before the bus register. The
  // answer comes five cycles after the request.
  logic        read_q, access_q;
  logic [1:0]  read_group;
  logic [5:0]  read_index;
  logic [2:0]  answer_pipe;
  logic [1:0]  read_pipe;
  logic [1:0]  group_1, group_2;
  logic [5:0]  shadow_index, profile_index, flag_index;
  logic [31:0] shadow_word, profile_word;
  logic [7:0]  enable_word;
  logic        valid_word;
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_q      <= 1'b0;
      access_q    <= 1'b0;
      answer_pipe <= '0;
      read_pipe   <= '0;
      read_group  <= '0;
      read_index  <= '0;
      read_word   <= '0;
      bus_ack     <= 1'b0;
      bus_rdata   <= '0;
    end else begin
      read_q      <= bus_rd && in_window && !bus_addr[8];
      access_q    <= (bus_rd || bus_wr) && in_window;
      answer_pipe <= {answer_pipe[1:0], access_q};
      read_pipe   <= {read_pipe[0], read_q};
      read_group  <= group;
      read_index  <= index;
      bus_ack     <= answer_pipe[2];
      bus_rdata   <= read_word;
      read_word   <= '0;
      if (read_pipe[1])
        case (group_2)
          2'd0: read_word <= shadow_word;
          2'd1: read_word <= {31'd0, valid_word};
          2'd2: read_word <= profile_word;
          2'd3: read_word <= {24'd0, enable_word};
        endcase
    end

  // Each index loads only for its own group, which also keeps synthesis from merging them.
  always_ff @(posedge clk) begin
    group_1 <= read_group;
    group_2 <= group_1;
    if (read_q && read_group == 2'd0) shadow_index <= read_index;
    if (read_q && read_group == 2'd2) profile_index <= read_index;
    if (read_q && read_group[0]) flag_index <= read_index;
    shadow_word  <= shadow[shadow_index];
    profile_word <= profile[profile_index];
    valid_word   <= valid[flag_index];
    enable_word  <= enable[flag_index];
  end

  // lookup pipeline
  // Stage 1 compares the key with every entry, in two cycles. The lowest matching entry is
  // then found in two steps: each group of eight entries reduces its hits to
  // a flag and a local index in stage 2, and the result stage picks the
  // lowest group with a hit. The outcome is that of one 64-way priority
  // encode.
  localparam int GROUPS = ENTRIES / 8;

  localparam int QUARTERS = ENTRIES / 16;

  logic               stage0_valid, compare_valid, stage1_valid, stage2_valid;
  logic [1:0]         stage0_tag, compare_tag, stage1_tag, stage2_tag;
  logic [31:0]        stage0_key [QUARTERS];
  logic [3:0]         compare_part [ENTRIES];
  logic [ENTRIES-1:0] stage1_hit;
  logic [GROUPS-1:0]  group_hit;
  logic [2:0]         group_index [GROUPS];
  logic [GROUPS-1:0]  first_group;
  logic [2:0]         first_index;

  // lowest group with a hit, one-hot, and its local index as an AND-OR
  assign first_group = group_hit & ~(group_hit - 1'b1);

  // lowest set bit of eight; the top bit is never needed, as seven clear
  // bits below it already give 7
  function automatic logic [2:0] lowest8(input logic [6:0] hits);
    logic [2:0] position;
    position[2] = !(|hits[3:0]);
    position[1] = position[2] ? !(|hits[5:4]) : !(|hits[1:0]);
    position[0] = position[2] ? (position[1] ? !hits[6] : !hits[4])
                              : (position[1] ? !hits[2] : !hits[0]);
    return position;
  endfunction

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage0_valid  <= 1'b0;
      compare_valid <= 1'b0;
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      stage0_valid  <= lookup_valid;
      compare_valid <= stage0_valid;
      stage1_valid  <= compare_valid;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end

  // The key is copied once for every sixteen entries, and each entry compares it a byte at a time
  // before the bytes are joined, because the 64 entries spread over much of the die. The copies are
  // kept, or synthesis would merge them back into one register.
  (* keep *) always_ff @(posedge clk)
    for (int q = 0; q < QUARTERS; q++)
      stage0_key[q] <= lookup_key;

  always_ff @(posedge clk) begin
    stage0_tag  <= lookup_tag;
    compare_tag <= stage0_tag;
    stage1_tag  <= compare_tag;
    stage2_tag  <= stage1_tag;
    result_tag  <= stage2_tag;

    for (int e = 0; e < ENTRIES; e++) begin
      compare_part[e][0] <= key[e][7:0] == stage0_key[e / 16][7:0] && valid[e];
      for (int k = 1; k < 4; k++)
        compare_part[e][k] <= key[e][8*k +: 8] == stage0_key[e / 16][8*k +: 8];
    end

    for (int e = 0; e < ENTRIES; e++)
      stage1_hit[e] <= &compare_part[e];

    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g]   <= |stage1_hit[8*g +: 8];
      group_index[g] <= lowest8(stage1_hit[8*g +: 7]);
    end

    result_hit <= |group_hit;
    result_pw  <= {|group_hit ? lowest8(group_hit[6:0]) : 3'd0, first_index};
  end

  always_comb begin
    first_index = '0;
    for (int g = 0; g < GROUPS; g++)
      first_index = first_index | ({3{first_group[g]}} & group_index[g]);
  end

endmodule
