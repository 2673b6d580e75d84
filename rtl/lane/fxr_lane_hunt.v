// ============================================================================
// fxr_lane_hunt.v : alignment marker search at every bit offset
// ============================================================================

module fxr_lane_hunt (
  input  wire         core_clk,
  input  wire         data_clk,
  input  wire         lane_down,
  input  wire [159:0] rd_data,
  input  wire         rd_valid,
  output wire [159:0] prev_word,
  output wire         aligned_valid,
  output wire         pipe_busy,
  output wire         hunt_found,
  output wire [7:0]   hunt_offset,
  output wire [1:0]   hunt_instance,
  output wire         hunt_parity
);

  localparam [39:0] SIGNATURE = 40'h3A_C5F6_2897;

  // ==========================================================================
  // Window
  // ==========================================================================

  // The FIFO holds lane_down through a core reset as well, so it clears
  // every control flop here
  reg [159:0] prev_q;
  reg         have_prev_q;

  always @(posedge data_clk) begin
    if (rd_valid)
      prev_q <= rd_data;
  end

  always @(posedge core_clk) begin
    if (lane_down)
      have_prev_q <= 1'b0;
    else if (rd_valid)
      have_prev_q <= 1'b1;
  end

  wire window_valid = rd_valid & have_prev_q;

  assign prev_word = prev_q;

  // Stage valids
  reg stage1_valid_q;
  reg stage2_valid_q;

  always @(posedge core_clk) begin
    if (lane_down) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= window_valid;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  assign aligned_valid = stage2_valid_q;
  assign pipe_busy     = stage1_valid_q | stage2_valid_q;

  // ==========================================================================
  // Stage 1: signature compare
  // ==========================================================================

  // The last offset reaches window bit 198
  wire [198:0] window = {rd_data[38:0], prev_q};
  wire [159:0] match;

  genvar offset;
  generate
    for (offset = 0; offset < 160; offset = offset + 1) begin : g_match
      assign match[offset] = (window[offset +: 40] == SIGNATURE);
    end
  endgenerate

  reg [159:0] match_q;
  reg [119:0] low_q;

  always @(posedge data_clk) begin
    match_q <= match;
    low_q   <= prev_q[159:40];
  end

  // Instance and parity of offset i are window bits i + 40 to i + 42. The
  // upper 42 of those need no copy, because the word that made the window
  // valid has just been loaded into prev_q.
  wire [161:0] tag_bits = {prev_q[41:0], low_q};

  // ==========================================================================
  // Stage 2: lowest match in each group of 16
  // ==========================================================================

  wire [9:0]  group_any;
  wire [39:0] group_index;
  wire [29:0] group_tag;

  genvar group;
  genvar position;
  generate
    for (group = 0; group < 10; group = group + 1) begin : g_group
      wire [15:0] hits = match_q[16*group +: 16];
      wire [17:0] tags = tag_bits[16*group +: 18];
      wire [15:0] first;

      for (position = 0; position < 16; position = position + 1) begin : g_first
        assign first[position] = hits[position] & ~|(hits & ((16'd1 << position) - 16'd1));
      end

      // One-hot to binary, and the three tag bits under the lowest hit
      assign group_any[group]            = |hits;
      assign group_index[4*group]        = |(first & 16'hAAAA);
      assign group_index[4*group + 1]    = |(first & 16'hCCCC);
      assign group_index[4*group + 2]    = |(first & 16'hF0F0);
      assign group_index[4*group + 3]    = |(first & 16'hFF00);
      assign group_tag[3*group]          = |(first & tags[15:0]);
      assign group_tag[3*group + 1]      = |(first & tags[16:1]);
      assign group_tag[3*group + 2]      = |(first & tags[17:2]);
    end
  endgenerate

  reg [9:0]  group_any_q;
  reg [39:0] group_index_q;
  reg [29:0] group_tag_q;

  always @(posedge data_clk) begin
    group_any_q   <= group_any;
    group_index_q <= group_index;
    group_tag_q   <= group_tag;
  end

  // ==========================================================================
  // Stage 3: lowest group
  // ==========================================================================

  wire [9:0]  first_group;
  wire [39:0] chosen_index;
  wire [29:0] chosen_tag;

  generate
    for (group = 0; group < 10; group = group + 1) begin : g_first_group
      assign first_group[group]        = group_any_q[group] & ~|(group_any_q & ((10'd1 << group) - 10'd1));
      assign chosen_index[4*group +: 4] = {4{first_group[group]}} & group_index_q[4*group +: 4];
      assign chosen_tag[3*group +: 3]   = {3{first_group[group]}} & group_tag_q[3*group +: 3];
    end
  endgenerate

  // Group number in the upper offset bits, OR of the chosen fields below
  wire [7:0] found_offset;
  wire [2:0] found_tag;

  assign found_offset[4] = |(first_group & 10'h2AA);
  assign found_offset[5] = |(first_group & 10'h0CC);
  assign found_offset[6] = |(first_group & 10'h0F0);
  assign found_offset[7] = |(first_group & 10'h300);

  generate
    for (position = 0; position < 4; position = position + 1) begin : g_offset
      wire [9:0] column;
      for (group = 0; group < 10; group = group + 1) begin : g_column
        assign column[group] = chosen_index[4*group + position];
      end
      assign found_offset[position] = |column;
    end
    for (position = 0; position < 3; position = position + 1) begin : g_tag
      wire [9:0] column;
      for (group = 0; group < 10; group = group + 1) begin : g_column
        assign column[group] = chosen_tag[3*group + position];
      end
      assign found_tag[position] = |column;
    end
  endgenerate

  reg       found_q;
  reg [7:0] offset_q;
  reg [2:0] tag_q;

  always @(posedge core_clk) begin
    if (lane_down)
      found_q <= 1'b0;
    else
      found_q <= stage2_valid_q & |group_any_q;
  end

  always @(posedge data_clk) begin
    offset_q <= found_offset;
    tag_q    <= found_tag;
  end

  assign hunt_found    = found_q;
  assign hunt_offset   = offset_q;
  assign hunt_instance = tag_q[1:0];
  assign hunt_parity   = tag_q[2];

endmodule
