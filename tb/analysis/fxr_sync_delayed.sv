// ============================================================================
// fxr_sync_delayed.sv : two-stage synchronizer with a delayed input, for the
// wait-state analysis of the register handshake (not part of the design)
// ============================================================================
// Stands in for fxr_sync in fxr_wait_states_tb. Each change of an input bit
// reaches the first stage after a transport delay taken from the bench: while
// the bench's stage is 0 (the first access of a pair) every crossing of kind
// 1 (request into core_clk) takes first_request_delay and every crossing of
// kind 2 (status into hclk) takes first_status_delay; from stage 1 on (the
// second access) each kind takes its own delay for a rise and for a fall.
// Kind 0 (the reset synchronizers) takes no delay.

`timescale 1ps/1ps

module fxr_sync #(
  parameter WIDTH = 1,
  parameter KIND  = 0
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] d_late = {WIDTH{1'b0}};
  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_out;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      always @(d[i]) begin : delayed
        integer delay;
        if (KIND == 0)
          delay = 0;
        else if (fxr_wait_states_tb.stage == 1'b0)
          delay = (KIND == 1) ? fxr_wait_states_tb.first_request_delay
                              : fxr_wait_states_tb.first_status_delay;
        else if (KIND == 1)
          delay = d[i] ? fxr_wait_states_tb.request_rise_delay
                       : fxr_wait_states_tb.request_fall_delay;
        else
          delay = d[i] ? fxr_wait_states_tb.status_rise_delay
                       : fxr_wait_states_tb.status_fall_delay;
        d_late[i] <= #(delay) d[i];
      end
    end
  endgenerate

  always @(posedge clk) begin
    sync_meta <= d_late;
    sync_out  <= sync_meta;
  end

  assign q = sync_out;

endmodule
