// ============================================================================
// fxr_lane_align.v : two-stage shifter to the locked bit offset
// ============================================================================

module fxr_lane_align (
  input  wire         core_clk,
  input  wire         data_clk,
  input  wire [159:0] rd_data,
  input  wire [159:0] prev_word,
  input  wire [7:0]   offset,
  output wire [159:0] aligned_data
);

  // ==========================================================================
  // Shift amount
  // ==========================================================================

  // Copied a cycle after the offset, on the ungated clock, to take the
  // select fan-out off the lock unit. The offset moves only with a new
  // candidate, and the words shifted while the copy catches up are never
  // checked, because confirmation comes a frame later.
  reg [7:0] shift_q;

  always @(posedge core_clk) begin
    shift_q <= offset;
  end

  // ==========================================================================
  // Stage 1: steps of 16 bits
  // ==========================================================================

  // Offsets stop at 159, so the coarse step is 0 to 9 and stage 2 needs
  // 175 bits. Bits beyond the window read as zero and are never selected.
  wire [414:0] window  = {95'd0, rd_data, prev_word};
  wire [286:0] by_128  = shift_q[7] ? window[128 +: 287] : window[286:0];
  wire [222:0] by_64   = shift_q[6] ? by_128[64 +: 223]  : by_128[222:0];
  wire [190:0] by_32   = shift_q[5] ? by_64[32 +: 191]   : by_64[190:0];
  wire [174:0] by_16   = shift_q[4] ? by_32[16 +: 175]   : by_32[174:0];

  reg [174:0] coarse_q;
  reg [3:0]   fine_q;

  always @(posedge data_clk) begin
    coarse_q <= by_16;
    fine_q   <= shift_q[3:0];
  end

  // ==========================================================================
  // Stage 2: single bits
  // ==========================================================================

  wire [166:0] by_8 = fine_q[3] ? coarse_q[8 +: 167] : coarse_q[166:0];
  wire [162:0] by_4 = fine_q[2] ? by_8[4 +: 163]     : by_8[162:0];
  wire [160:0] by_2 = fine_q[1] ? by_4[2 +: 161]     : by_4[160:0];
  wire [159:0] by_1 = fine_q[0] ? by_2[1 +: 160]     : by_2[159:0];

  reg [159:0] aligned_q;

  always @(posedge data_clk) begin
    aligned_q <= by_1;
  end

  assign aligned_data = aligned_q;

endmodule
