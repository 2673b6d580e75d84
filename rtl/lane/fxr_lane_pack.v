// ============================================================================
// fxr_lane_pack.v : 160-to-128 gearbox and packed word output
// ============================================================================

module fxr_lane_pack (
  input  wire         core_clk,
  input  wire         data_clk,
  input  wire         core_rst,
  input  wire         scan_en,
  input  wire         data_load,
  input  wire         enable,
  input  wire         in_valid,
  input  wire         in_first,
  input  wire         in_odd,
  input  wire [159:0] in_data,
  output wire         drain,
  output wire [127:0] pk_data,
  output wire         pk_valid,
  output wire         pk_sof,
  output wire         pk_odd
);

  // ==========================================================================
  // Gearbox
  // ==========================================================================

  // Counted in 32-bit granules, a word brings 5 and takes out 4. With at
  // most four words in any five cycles the residue never exceeds 7. The
  // fill level is one-hot because it selects every granule of the joined word.
  reg [7:0]   fill_q;
  reg [223:0] residue_q;

  wire [351:0] residue_wide = {128'd0, residue_q};
  wire [351:0] data_wide    = {192'd0, in_data};

  // Residue granules first, then the new word
  reg [351:0] joined;
  integer     held;

  always @* begin
    joined = 352'd0;
    for (held = 0; held < 8; held = held + 1) begin
      if (fill_q[held])
        joined = joined | (residue_wide & ~({352{1'b1}} << (32 * held))) | (data_wide << (32 * held));
    end
  end

  wire whole    = |fill_q[7:4];
  wire out_valid = in_valid | whole;

  always @(posedge core_clk) begin
    if (~enable)
      fill_q <= 8'd1;
    else if (in_valid)
      fill_q <= {fill_q[6:0], 1'b0};
    else if (whole)
      fill_q <= {4'd0, fill_q[7:4]};
  end

  always @(posedge data_clk) begin
    if (out_valid)
      residue_q <= joined[351:128];
  end

  assign drain = whole;

  // ==========================================================================
  // Output register
  // ==========================================================================

  reg [127:0] pk_data_q;
  reg         pk_valid_q;
  reg         pk_sof_q;
  reg         pk_odd_q;

  // A frame starts with an empty residue, so its first word is the first
  // output of its first payload word. The residue is empty again by the end
  // of the next marker word, when the tracked parity flips, so in_odd is
  // right for every word.
  always @(posedge core_clk) begin
    if (core_rst) begin
      pk_valid_q <= 1'b0;
      pk_sof_q   <= 1'b0;
      pk_odd_q   <= 1'b0;
    end else begin
      pk_valid_q <= out_valid & enable;
      pk_sof_q   <= in_valid & in_first & enable;
      pk_odd_q   <= in_odd;
    end
  end

  // The data register takes the joined word without an enable or reset,
  // to keep the output valid off a 128-bit select, but its clock runs only
  // in a cycle after one that could move the word. The joined word is made
  // of the fill level, the residue and the aligned input. The fill level
  // moves only after a cycle with the packer off and the level not yet at
  // its start, with the packer on and an input word, or with a drain; the
  // residue and the aligned input move only on the datapath clock, whose
  // gate opens on data_load, which holds the drain and the core reset. In
  // any other cycle the joined word equals that of the cycle before, which
  // the register already holds, so it holds exactly what a register loading
  // every cycle would, from the second edge of a core reset on. An unlocked
  // lane keeps the packer off, so the gate stays shut while a lane is idle
  // (both proved in formal/pack_gate.sby).
  reg  data_moved_q;
  wire out_clk;

  always @(posedge core_clk) begin
    data_moved_q <= data_load | (~enable & (fill_q != 8'd1)) | (enable & in_valid);
  end

  fxr_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (data_moved_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    pk_data_q <= joined[127:0];
  end

`ifdef FORMAL
  // The gated register against a copy that loads on every core edge, as
  // the register did before its gate, from the second edge of a reset on
  reg [127:0] every_edge_q;
  reg         reset_seen = 1'b0;
  reg         compared   = 1'b0;
  reg         was_off_q;

  always @(posedge core_clk) begin
    every_edge_q <= joined[127:0];
    reset_seen   <= reset_seen | core_rst;
    compared     <= reset_seen;
    was_off_q    <= ~enable;
  end

  always @* begin
    if (compared) begin
      assert (pk_data_q == every_edge_q);
      // The gate can stay shut after a cycle with the packer off, as in an
      // idle lane
      cover (was_off_q && !data_moved_q);
    end
  end
`endif

  assign pk_data  = pk_data_q;
  assign pk_valid = pk_valid_q;
  assign pk_sof   = pk_sof_q;
  assign pk_odd   = pk_odd_q;

endmodule
