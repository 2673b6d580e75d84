// ============================================================================
// fxr_lane_lock.v : frame lock, marker check and lane status
// ============================================================================

module fxr_lane_lock (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         lane_down,
  input  wire         rd_valid,
  input  wire         hunt_found,
  input  wire [7:0]   hunt_offset,
  input  wire [1:0]   hunt_instance,
  input  wire         hunt_parity,
  input  wire         aligned_valid,
  input  wire [42:0]  aligned_head,
  output wire [7:0]   offset,
  output wire         pack_enable,
  output wire         pack_valid,
  output wire         pack_first,
  output wire         pack_odd,
  output wire         st_lock,
  output wire [1:0]   st_instance,
  output wire         st_am_error,
  output wire         st_lock_lost
);

  localparam [39:0] SIGNATURE     = 40'h3A_C5F6_2897;
  localparam [12:0] LAST_WORD     = 13'd4111;
  localparam [12:0] FIRST_PAYLOAD = 13'd8;

  // ==========================================================================
  // Idle timer
  // ==========================================================================

  reg [12:0] idle_q;

  always @(posedge core_clk) begin
    if (core_rst | rd_valid)
      idle_q <= 13'd0;
    else if (~&idle_q)
      idle_q <= idle_q + 13'd1;
  end

  // High in the 8,192nd cycle in a row without a word
  wire timeout = ~rd_valid & (&idle_q);

  // ==========================================================================
  // State
  // ==========================================================================

  reg         candidate_q;
  reg         locked_q;
  reg  [12:0] position_q;
  reg         marker_q;
  reg         payload_q;
  reg         first_q;
  reg  [7:0]  offset_q;
  reg  [1:0]  instance_q;
  reg         parity_q;
  reg  [1:0]  errors_q;
  reg         skip_q;
  reg  [1:0]  st_instance_q;

  // Marker fields of the aligned word
  wire       head_signature = (aligned_head[39:0] == SIGNATURE);
  wire [1:0] head_instance  = aligned_head[41:40];
  wire       head_parity    = aligned_head[42];

  wire frame_start = aligned_valid & marker_q;

  // ==========================================================================
  // Events
  // ==========================================================================

  // The hunt result lags the aligned word by one cycle. After a loss on
  // marker errors, the result for that same marker word is skipped.
  wire candidate  = ~candidate_q & ~locked_q & hunt_found & ~skip_q;

  wire confirm    = candidate_q & frame_start;
  wire confirm_ok = head_signature & (head_instance == instance_q) & (head_parity != parity_q);

  wire am_check   = locked_q & frame_start;
  wire am_ok      = head_signature & (head_instance == st_instance_q) & (head_parity != parity_q);
  wire am_error   = am_check & ~am_ok;
  wire lose_am    = am_error & (errors_q == 2'd2);

  // lane_down also covers a core reset
  wire drop       = lane_down | timeout | lose_am;

  // ==========================================================================
  // Lock state
  // ==========================================================================

  always @(posedge core_clk) begin
    if (drop) begin
      candidate_q <= 1'b0;
      locked_q    <= 1'b0;
    end else if (candidate) begin
      candidate_q <= 1'b1;
    end else if (confirm) begin
      candidate_q <= 1'b0;
      locked_q    <= confirm_ok;
    end
  end

  // Frame word count, the candidate marker being word 0. The word classes
  // are registered with the count to keep the compare off the pack path.
  reg [12:0] position_next;

  always @* begin
    if (candidate)
      position_next = aligned_valid ? 13'd2 : 13'd1;
    else if (aligned_valid)
      position_next = (position_q == LAST_WORD) ? 13'd0 : position_q + 13'd1;
    else
      position_next = position_q;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      position_q <= 13'd0;
      marker_q   <= 1'b1;
      payload_q  <= 1'b0;
      first_q    <= 1'b0;
    end else begin
      position_q <= position_next;
      marker_q   <= (position_next == 13'd0);
      payload_q  <= (position_next >= FIRST_PAYLOAD);
      first_q    <= (position_next == FIRST_PAYLOAD);
    end
  end

  // Candidate fields, then the tracked parity. A confirmed marker has the
  // other parity, so the parity flips at every marker from the candidate on.
  always @(posedge core_clk) begin
    if (core_rst) begin
      offset_q   <= 8'd0;
      instance_q <= 2'd0;
      parity_q   <= 1'b0;
    end else if (candidate) begin
      offset_q   <= hunt_offset;
      instance_q <= hunt_instance;
      parity_q   <= hunt_parity;
    end else if (confirm | am_check) begin
      parity_q   <= ~parity_q;
    end
  end

  // Marker errors in a row
  always @(posedge core_clk) begin
    if (~locked_q)
      errors_q <= 2'd0;
    else if (am_check)
      errors_q <= am_ok ? 2'd0 : errors_q + 2'd1;
  end

  always @(posedge core_clk) begin
    if (core_rst)
      skip_q <= 1'b0;
    else
      skip_q <= lose_am;
  end

  assign offset = offset_q;

  // ==========================================================================
  // Pack tags
  // ==========================================================================

  assign pack_enable = locked_q & ~lane_down;
  assign pack_valid  = aligned_valid & locked_q & payload_q;
  assign pack_first  = first_q;
  assign pack_odd    = parity_q;

  // ==========================================================================
  // Status
  // ==========================================================================

  reg st_lock_q;
  reg st_am_error_q;
  reg st_lock_lost_q;

  // st_lock takes the same term that qualifies pk_valid, so pk_valid is
  // never high without it
  always @(posedge core_clk) begin
    if (core_rst) begin
      st_lock_q      <= 1'b0;
      st_am_error_q  <= 1'b0;
      st_lock_lost_q <= 1'b0;
    end else begin
      st_lock_q      <= pack_enable;
      st_am_error_q  <= am_error & ~lane_down;
      st_lock_lost_q <= st_lock_q & ~pack_enable;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst)
      st_instance_q <= 2'd0;
    else if (confirm & confirm_ok)
      st_instance_q <= instance_q;
  end

  assign st_lock      = st_lock_q;
  assign st_instance  = st_instance_q;
  assign st_am_error  = st_am_error_q;
  assign st_lock_lost = st_lock_lost_q;

endmodule
