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
  output wire [3:0] clear,
  output wire       active,
  output wire       flush,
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
  wire [3:0] service_now;

  assign service_now[0] = st_lock[0] & (st_instance[1:0] == 2'd0);
  assign service_now[1] = st_lock[1] & (st_instance[3:2] == 2'd1);
  assign service_now[2] = st_lock[2] & (st_instance[5:4] == 2'd2);
  assign service_now[3] = st_lock[3] & (st_instance[7:6] == 2'd3);

  always @(posedge clk) begin
    if (rst) begin
      in_service <= 4'd0;
    end else begin
      in_service <= service_now;
    end
  end

  // Stop causes
  wire sync       = (state == SYNC);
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

  assign active     = sync | running;
  assign flush      = (state == STOPPED);
  assign running    = (state == RUNNING);
  assign distribute = running | (sync & &start_held);

  // Deskew buffers are emptied once at a stop, and held empty while their
  // lane is out of service. The lane's own lock is used, not the registered
  // copy, so that a frame start in the first locked cycle is kept.
  reg stop_pulse;

  always @(posedge clk) begin
    if (rst) begin
      stop_pulse <= 1'b0;
    end else begin
      stop_pulse <= active & stop;
    end
  end

  assign clear = {4{stop_pulse}} | ~service_now;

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
