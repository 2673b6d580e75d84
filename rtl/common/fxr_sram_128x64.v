// ============================================================================
// fxr_sram_128x64.v : 128 x 64 two-port register file wrapper
// ============================================================================

module fxr_sram_128x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        wr_en,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire        rd_en,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data
);

  // Each port's clock runs only in the cycles that it is enabled. The
  // register file writes only with wen_in and reads only with ren_in high
  // at a clock edge, so an edge without them does nothing but draw the
  // clock pin's power, which is most of the macro's power and, with the
  // buffer that drives each pin, the largest share of the top's idle
  // standard-cell power. The enables stay on the macro's pins as well.
  wire wclk;
  wire rclk;

  fxr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (wclk)
  );

  fxr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (rclk)
  );

  // Both ports run on the core clock and every bit is written
  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
