// ============================================================================
// fxr_lane_fifo.v : lane-to-core flip-flop FIFO
// ============================================================================

module fxr_lane_fifo #(
  parameter DEPTH = 8
) (
  input  wire         lclk,
  input  wire         lane_rst,
  input  wire         scan_en,
  input  wire [159:0] wr_data,
  input  wire         wr_valid,
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         lane_rst_core,
  output wire [159:0] rd_data,
  output wire         rd_valid,
  output wire         lane_down
);

  // ==========================================================================
  // Pointer code
  // ==========================================================================

  function integer bits_for;
    input integer states;
    integer rest;
    begin
      bits_for = 0;
      for (rest = states - 1; rest > 0; rest = rest / 2)
        bits_for = bits_for + 1;
    end
  endfunction

  localparam COUNT     = 2 * DEPTH;
  localparam ADDR_BITS = bits_for(DEPTH);
  localparam CODE_BITS = bits_for(COUNT);
  localparam SPAN      = 1 << CODE_BITS;
  localparam OFFSET = (SPAN - COUNT) / 2;

  localparam [CODE_BITS-1:0] LAP_STEP    = DEPTH;
  localparam [CODE_BITS-1:0] CODE_OFFSET = OFFSET;
  localparam [ADDR_BITS-1:0] LAST_ADDR   = DEPTH - 1;

  // Positions OFFSET to OFFSET + COUNT - 1 of the reflected code of SPAN
  // form a cycle in which the wrap also changes one bit, because the
  // reflected code is symmetric about its middle.
  function [CODE_BITS-1:0] gray_code;
    input                 lap;
    input [ADDR_BITS-1:0] addr;
    reg   [CODE_BITS-1:0] position;
    begin
      position  = (lap ? LAP_STEP : {CODE_BITS{1'b0}}) + {1'b0, addr} + CODE_OFFSET;
      gray_code = position ^ (position >> 1);
    end
  endfunction

  function [CODE_BITS-1:0] gray_position;
    input [CODE_BITS-1:0] gray;
    integer bit_index;
    begin
      gray_position[CODE_BITS-1] = gray[CODE_BITS-1];
      for (bit_index = CODE_BITS - 2; bit_index >= 0; bit_index = bit_index - 1)
        gray_position[bit_index] = gray_position[bit_index+1] ^ gray[bit_index];
    end
  endfunction

  localparam [CODE_BITS-1:0] GRAY_ZERO = gray_code(1'b0, {ADDR_BITS{1'b0}});

  // ==========================================================================
  // Write side (lclk)
  // ==========================================================================

  wire                 clear_req;
  wire                 clear_req_lclk;
  wire [CODE_BITS-1:0] rd_gray;
  wire [CODE_BITS-1:0] rd_gray_lclk;

  reg  [ADDR_BITS-1:0] wr_addr;
  reg                  wr_lap;
  reg  [CODE_BITS-1:0] wr_gray;
  reg                  wr_ack;

  fxr_sync #(.WIDTH(1)) u_req_sync (
    .clk (lclk),
    .d   (clear_req),
    .q   (clear_req_lclk)
  );

  fxr_sync #(.WIDTH(CODE_BITS)) u_rd_gray_sync (
    .clk (lclk),
    .d   (rd_gray),
    .q   (rd_gray_lclk)
  );

  // Full when the read position is exactly DEPTH behind
  wire [CODE_BITS-1:0] full_position = (wr_lap ? {CODE_BITS{1'b0}} : LAP_STEP) + {1'b0, wr_addr} + CODE_OFFSET;
  wire                 wr_full       = (gray_position(rd_gray_lclk) == full_position);

  // The pointer is zeroed by the clear request, not by lane_rst, so that it
  // never jumps while the core may still be reading
  wire wr_hold = clear_req_lclk | wr_ack;
  wire wr_en   = wr_valid & ~lane_rst & ~wr_hold & ~wr_full;

  wire                 wr_wrap      = (wr_addr == LAST_ADDR);
  wire [ADDR_BITS-1:0] wr_addr_next = wr_wrap ? {ADDR_BITS{1'b0}} : wr_addr + 1'b1;
  wire                 wr_lap_next  = wr_lap ^ wr_wrap;

  always @(posedge lclk) begin
    if (wr_hold) begin
      wr_addr <= {ADDR_BITS{1'b0}};
      wr_lap  <= 1'b0;
      wr_gray <= GRAY_ZERO;
    end else if (wr_en) begin
      wr_addr <= wr_addr_next;
      wr_lap  <= wr_lap_next;
      wr_gray <= gray_code(wr_lap_next, wr_addr_next);
    end
  end

  always @(posedge lclk) begin
    if (lane_rst)
      wr_ack <= 1'b0;
    else
      wr_ack <= clear_req_lclk;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [DEPTH-1:0] rd_select;
  wire [159:0]     read_chain [0:DEPTH];

  assign read_chain[0] = 160'd0;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire        entry_clk;
      reg [159:0] word_q;

      fxr_clock_gate u_gate (
        .clk         (lclk),
        .enable      ((wr_en & (wr_addr == entry)) | lane_rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word_q <= wr_data;
      end

      assign read_chain[entry+1] = read_chain[entry] | ({160{rd_select[entry]}} & word_q);
    end
  endgenerate

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================

  wire [CODE_BITS-1:0] wr_gray_core;
  wire                 ack_core;

  reg                  req_q;
  reg                  wait_q;
  reg  [ADDR_BITS-1:0] rd_addr;
  reg  [DEPTH-1:0]     rd_select_q;
  reg                  rd_lap;
  reg  [CODE_BITS-1:0] rd_gray_q;
  reg  [2:0]           burst;
  reg                  rd_valid_q;

  fxr_sync #(.WIDTH(CODE_BITS)) u_wr_gray_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  fxr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (core_clk),
    .d   (wr_ack),
    .q   (ack_core)
  );

  // Clear handshake
  always @(posedge core_clk) begin
    if (core_rst | lane_rst_core) begin
      req_q  <= 1'b1;
      wait_q <= 1'b0;
    end else if (req_q) begin
      req_q  <= ~ack_core;
      wait_q <= ack_core;
    end else if (wait_q) begin
      wait_q <= ack_core;
    end
  end

  assign clear_req = req_q;
  assign lane_down = req_q | wait_q | lane_rst_core | core_rst;

  // Read at most four words in any five cycles
  wire rd_ready = ~lane_down & (burst != 3'd4);
  wire rd_en    = rd_ready & (wr_gray_core != rd_gray_q);

  wire                 rd_wrap      = (rd_addr == LAST_ADDR);
  wire [ADDR_BITS-1:0] rd_addr_next = rd_wrap ? {ADDR_BITS{1'b0}} : rd_addr + 1'b1;
  wire                 rd_lap_next  = rd_lap ^ rd_wrap;

  // The jump to zero at the start of a clear can reach the write side as a
  // torn code for a cycle. At worst it misjudges full once before it sees
  // the request, and the clear discards that write.
  always @(posedge core_clk) begin
    if (lane_down) begin
      rd_addr     <= {ADDR_BITS{1'b0}};
      rd_select_q <= {{(DEPTH-1){1'b0}}, 1'b1};
      rd_lap      <= 1'b0;
      rd_gray_q   <= GRAY_ZERO;
    end else if (rd_en) begin
      rd_addr     <= rd_addr_next;
      rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
      rd_lap      <= rd_lap_next;
      rd_gray_q   <= gray_code(rd_lap_next, rd_addr_next);
    end
  end

  // The one-hot copy of rd_addr selects the entry, to keep the wide read
  // multiplexer to an AND-OR of one level
  assign rd_select = rd_select_q;
  assign rd_gray   = rd_gray_q;

  always @(posedge core_clk) begin
    if (core_rst | ~rd_en)
      burst <= 3'd0;
    else
      burst <= burst + 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_rst)
      rd_valid_q <= 1'b0;
    else
      rd_valid_q <= rd_en;
  end

  // Output word
  wire        rd_clk;
  reg [159:0] rd_data_q;

  fxr_clock_gate u_rd_gate (
    .clk         (core_clk),
    .enable      (rd_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always @(posedge rd_clk) begin
    rd_data_q <= read_chain[DEPTH];
  end

  assign rd_data  = rd_data_q;
  assign rd_valid = rd_valid_q & ~lane_down;

  // ==========================================================================
  // Pointer code properties
  // ==========================================================================

`ifdef FORMAL
  // Every step of the code, the wrap included, and distinct codes
  (* anyconst *) reg [ADDR_BITS-1:0] any_addr;
  (* anyconst *) reg                 any_lap;
  (* anyconst *) reg [ADDR_BITS-1:0] other_addr;
  (* anyconst *) reg                 other_lap;

  wire                 any_wrap      = (any_addr == LAST_ADDR);
  wire [ADDR_BITS-1:0] any_addr_next = any_wrap ? {ADDR_BITS{1'b0}} : any_addr + 1'b1;
  wire                 any_lap_next  = any_lap ^ any_wrap;

  always @* begin
    if (any_addr < DEPTH) begin
      assert ($onehot(gray_code(any_lap, any_addr) ^ gray_code(any_lap_next, any_addr_next)));
      assert (gray_position(gray_code(any_lap, any_addr)) >= OFFSET);
      assert (gray_position(gray_code(any_lap, any_addr)) < OFFSET + COUNT);
      if (other_addr < DEPTH && {other_lap, other_addr} != {any_lap, any_addr})
        assert (gray_code(other_lap, other_addr) != gray_code(any_lap, any_addr));
    end
  end

  // Both pointers stay in the code set and move one bit a step
  reg                 lane_started = 1'b0;
  reg                 core_started = 1'b0;
  reg                 wr_hold_last;
  reg [CODE_BITS-1:0] wr_gray_last;
  reg                 lane_down_last;
  reg [CODE_BITS-1:0] rd_gray_last;

  always @(posedge lclk) begin
    lane_started <= 1'b1;
    wr_hold_last <= wr_hold;
    wr_gray_last <= wr_gray;
  end

  always @(posedge core_clk) begin
    core_started   <= 1'b1;
    lane_down_last <= lane_down;
    rd_gray_last   <= rd_gray_q;
  end

  always @* begin
    if (!lane_started)
      assume (wr_hold);
    if (!core_started)
      assume (lane_down);

    if (lane_started) begin
      assert (wr_addr < DEPTH);
      assert (wr_gray == gray_code(wr_lap, wr_addr));
      if (!wr_hold_last)
        assert ($onehot0(wr_gray ^ wr_gray_last));
    end

    if (core_started) begin
      assert (rd_addr < DEPTH);
      assert (rd_select_q == ({{(DEPTH-1){1'b0}}, 1'b1} << rd_addr));
      assert (rd_gray_q == gray_code(rd_lap, rd_addr));
      if (!lane_down_last)
        assert ($onehot0(rd_gray_q ^ rd_gray_last));
    end
  end
`endif

endmodule
