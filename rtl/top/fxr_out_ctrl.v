// ============================================================================
// fxr_out_ctrl.v : common slot advance of the four slices
// ============================================================================

module fxr_out_ctrl (
  input  wire       clk,
  input  wire       rst,
  input  wire       scan_en,
  input  wire       flush,
  input  wire [3:0] ready,
  input  wire [3:0] in_use,
  input  wire       start_tag,
  input  wire       start_commit,
  output wire       advance,
  output wire       load,
  output wire       start,
  output wire       read_commit
);

  localparam [15:0] MULTIFRAME_WORDS = 16'd41040;

  reg        reading;
  reg        first;
  reg        tag_waiting;
  reg        tag_commit;
  reg [4:0]  slot;
  reg [15:0] word_count;

  wire [2:0]  slot_count = {2'd0, in_use[0]} + {2'd0, in_use[1]} + {2'd0, in_use[2]} + {2'd0, in_use[3]};
  wire [15:0] count_next = word_count + {13'd0, slot_count};
  wire        last       = (slot == 5'd19) & (count_next == MULTIFRAME_WORDS);

  wire tag_ready = tag_waiting | start_tag;

  // A waiting tag is loaded with the last advance of a multiframe, so the
  // read side loses no cycle at the boundary
  assign advance     = reading & &ready;
  assign load        = ~flush & tag_ready & (~reading | (advance & last));
  assign start       = advance & first;
  assign read_commit = load & (start_tag ? start_commit : tag_commit);

  // Multiframe position
  always @(posedge clk) begin
    if (rst | flush) begin
      reading <= 1'b0;
      first   <= 1'b0;
    end else if (load) begin
      reading <= 1'b1;
      first   <= 1'b1;
    end else if (advance) begin
      reading <= ~last;
      first   <= 1'b0;
    end
  end

  // A flush clears the counters in its first cycle, and they keep those
  // values to its end, so the gate is shut for the rest of a flush
  reg  flush_held;
  wire count_clk;

  always @(posedge clk) begin
    if (rst) begin
      flush_held <= 1'b0;
    end else begin
      flush_held <= flush;
    end
  end

  fxr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst | load | advance | (flush & ~flush_held)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (rst | flush) begin
      slot       <= 5'd0;
      word_count <= 16'd0;
    end else if (load) begin
      slot       <= 5'd0;
      word_count <= 16'd0;
    end else if (advance) begin
      slot       <= (slot == 5'd19) ? 5'd0 : slot + 5'd1;
      word_count <= count_next;
    end
  end

  // Start tag held until the last slot cycle has been read
  always @(posedge clk) begin
    if (rst | flush) begin
      tag_waiting <= 1'b0;
      tag_commit  <= 1'b0;
    end else if (load) begin
      tag_waiting <= 1'b0;
      tag_commit  <= 1'b0;
    end else if (start_tag) begin
      tag_waiting <= 1'b1;
      tag_commit  <= start_commit;
    end
  end

endmodule
