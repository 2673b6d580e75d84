// ============================================================================
// fxr_tb_clock.sv : bench clock source with ppm offset and stop
// ============================================================================

`timescale 1ns/1ps

module fxr_tb_clock (
  input  bit     run,
  input  longint period_fs,
  input  longint phase_fs,
  output bit     clk
);

  // Edges are kept in femtoseconds and rounded to the picosecond grid, so a
  // few ppm of offset accumulates without drift from rounding
  longint edge_fs;
  longint last_ps;
  longint next_ps;

  initial begin
    clk     = 1'b0;
    edge_fs = phase_fs;
    last_ps = 0;
    forever begin
      // Stop only after a falling edge, and restart with a low half period
      if (!run && !clk) begin
        wait (run);
        last_ps = longint'($realtime * 1.0e3 + 0.5);
        edge_fs = last_ps * 1000 + period_fs / 2;
      end
      next_ps = (edge_fs + 500) / 1000;
      #((next_ps - last_ps) / 1000.0);
      last_ps = next_ps;
      clk = ~clk;
      edge_fs = edge_fs + (clk ? period_fs / 2 : period_fs - period_fs / 2);
    end
  end

endmodule
