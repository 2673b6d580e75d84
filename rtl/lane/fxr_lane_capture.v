// ============================================================================
// fxr_lane_capture.v : lane input capture flip-flops
// ============================================================================

module fxr_lane_capture (
  input  wire         lclk,
  input  wire         lane_rst,
  input  wire         scan_en,
  input  wire [159:0] lane_data,
  input  wire         lane_valid,
  output wire [159:0] cap_data,
  output wire         cap_valid
);

  // Data flops, clocked only on valid words
  wire data_clk;

  fxr_clock_gate u_data_gate (
    .clk         (lclk),
    .enable      (lane_valid | lane_rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  reg [159:0] data_q;

  always @(posedge data_clk) begin
    data_q <= lane_data;
  end

  // Valid flop on the ungated clock. It has no reset, like the data flops,
  // so no reset gate sits in front of it and all 161 inputs see the same
  // path. The FIFO masks its write enable with the lane reset instead.
  reg valid_q;

  always @(posedge lclk) begin
    valid_q <= lane_valid;
  end

  assign cap_data  = data_q;
  assign cap_valid = valid_q;

endmodule
