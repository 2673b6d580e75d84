// ============================================================================
// pack_gate_check.sv : surroundings of the packer for its output gate proof
// ============================================================================
//
// The packer as the partition uses it: the input word comes from a
// register on the datapath clock, whose gate opens on data_load, and
// data_load holds the drain and the core reset, as in the partition. Every
// other input is free. The packer's own formal block compares its gated
// output register with one that loads on every core edge.

module pack_gate_check (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         load_request,
  input  wire         enable,
  input  wire         in_valid,
  input  wire         in_first,
  input  wire         in_odd,
  input  wire [159:0] next_word
);

  wire drain;
  wire data_load = load_request | drain | core_rst;
  wire data_clk;

  fxr_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (data_load),
    .test_enable (1'b0),
    .gated_clk   (data_clk)
  );

  reg [159:0] aligned_q;

  always @(posedge data_clk) begin
    aligned_q <= next_word;
  end

  wire [127:0] pk_data;
  wire         pk_valid;
  wire         pk_sof;
  wire         pk_odd;

  fxr_lane_pack u_pack (
    .core_clk  (core_clk),
    .data_clk  (data_clk),
    .core_rst  (core_rst),
    .scan_en   (1'b0),
    .data_load (data_load),
    .enable    (enable),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_odd    (in_odd),
    .in_data   (aligned_q),
    .drain     (drain),
    .pk_data   (pk_data),
    .pk_valid  (pk_valid),
    .pk_sof    (pk_sof),
    .pk_odd    (pk_odd)
  );

  // The core clock toggles on every step of the proof
  reg clock_last = 1'b0;

  always @($global_clock) begin
    clock_last <= core_clk;
  end

  always @* begin
    assume (core_clk != clock_last);
  end

endmodule
