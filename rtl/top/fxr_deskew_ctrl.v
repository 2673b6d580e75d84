// ============================================================================
// fxr_deskew_ctrl.v : output state, start and stop causes
// ============================================================================

module fxr_deskew_ctrl (
  input  wire       clk,
  input  wire       rst,
  input  wire [3:0] st_lock,
  input  wire [7:0] st_instance,
  input  wire       map_valid,
  input  wire [3:0] start_held,
  input  wire [3:0] deskew_overflow,
  input  wire [3:0] reasm_overflow,
  input  wire       align_error,
  output reg  [3:0] in_service,
  output wire       flush,
  output wire       sync,
  output wire       running,
  output wire       distribute,
  output reg        skew_ovf,
  output reg        reasm_ovf,
  output reg        align_err
);

  localparam STOPPED = 2'd0;
  localparam SYNC    = 2'd1;
  localparam RUNNING = 2'd2;

  reg [1:0] state;

  // Service
  always @(posedge clk) begin
    if (rst) begin
      in_service <= 4'd0;
    end else begin
      in_service[0] <= st_lock[0] & (st_instance[1:0] == 2'd0);
      in_service[1] <= st_lock[1] & (st_instance[3:2] == 2'd1);
      in_service[2] <= st_lock[2] & (st_instance[5:4] == 2'd2);
      in_service[3] <= st_lock[3] & (st_instance[7:6] == 2'd3);
    end
  end

  // Stop causes
  wire active     = (state == SYNC) | (state == RUNNING);
  wire skew_stop  = |deskew_overflow;
  wire reasm_stop = |reasm_overflow;
  wire stop       = ~&in_service | skew_stop | reasm_stop | align_error;

  // State
  always @(posedge clk) begin
    if (rst) begin
      state <= STOPPED;
    end else if (active & stop) begin
      state <= STOPPED;
    end else if ((state == STOPPED) & &in_service & map_valid) begin
      state <= SYNC;
    end else if ((state == SYNC) & &start_held) begin
      state <= RUNNING;
    end
  end

  assign flush      = (state == STOPPED);
  assign sync       = (state == SYNC);
  assign running    = (state == RUNNING);
  assign distribute = running | (sync & &start_held);

  // Event pulses, one for each stop
  always @(posedge clk) begin
    if (rst) begin
      skew_ovf  <= 1'b0;
      reasm_ovf <= 1'b0;
      align_err <= 1'b0;
    end else begin
      skew_ovf  <= active & skew_stop;
      reasm_ovf <= active & reasm_stop;
      align_err <= active & align_error;
    end
  end

endmodule
