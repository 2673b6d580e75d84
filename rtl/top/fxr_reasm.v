// ============================================================================
// fxr_reasm.v : slice reassembly buffer, map ring and output
// ============================================================================

module fxr_reasm (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         flush,
  input  wire [127:0] write_data,
  input  wire         write_valid,
  input  wire         start_tag,
  input  wire [19:0]  start_ring,
  input  wire         load,
  input  wire         advance,
  input  wire         start,
  output reg          ready,
  output wire         in_use,
  output reg          overflow,
  output reg  [127:0] slice_data,
  output reg          slice_valid,
  output reg          slice_start,
  output reg          slice_fill
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  reg  [7:0]   write_pointer;
  reg  [7:0]   read_pointer;
  reg  [127:0] stage_data;
  reg          write_enable;
  reg  [6:0]   write_address;
  wire         stage_clk;

  wire       full       = (write_pointer[7] != read_pointer[7]) & (write_pointer[6:0] == read_pointer[6:0]);
  wire       accept     = write_valid & ~flush & ~full;
  wire [7:0] write_next = write_pointer + {7'd0, accept};

  // Third crossbar stage
  fxr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data <= write_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      write_enable <= accept;
      overflow     <= write_valid & ~flush & full;
    end
  end

  wire write_address_clk;

  fxr_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always @(posedge write_address_clk) begin
    if (accept) begin
      write_address <= write_pointer[6:0];
    end
  end

  always @(posedge clk) begin
    if (rst | flush) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_next;
    end
  end

  // ==========================================================================
  // Map ring
  // ==========================================================================

  reg         ring_current;
  reg  [18:0] ring_rest;
  reg  [19:0] ring_waiting;
  wire [19:0] ring        = {ring_rest, ring_current};
  wire [19:0] ring_loaded = start_tag ? start_ring : ring_waiting;
  wire [19:0] ring_next   = load    ? ring_loaded :
                            advance ? {ring[0], ring[19:1]} :
                                      ring;
  wire        waiting_clk;
  wire        ring_clk;

  // The tag can arrive while the last slot cycle is still being read
  fxr_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (start_tag | rst),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always @(posedge waiting_clk) begin
    if (start_tag) begin
      ring_waiting <= start_ring;
    end
  end

  // Bit 0 drives in_use to the slot control, so it stays on the free clock
  fxr_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (load | advance | rst),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always @(posedge ring_clk) begin
    if (rst) begin
      ring_rest <= 19'd0;
    end else begin
      ring_rest <= ring_next[19:1];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ring_current <= 1'b0;
    end else begin
      ring_current <= ring_next[0];
    end
  end

  assign in_use = ring[0];

  // ==========================================================================
  // Read side
  // ==========================================================================

  wire       take      = advance & ring[0];
  wire [7:0] read_next = read_pointer + {7'd0, take};

  reg       read_enable;
  reg [6:0] read_address;

  always @(posedge clk) begin
    if (rst | flush) begin
      read_pointer <= 8'd0;
    end else begin
      read_pointer <= read_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= take;
    end
  end

  wire read_address_clk;

  fxr_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always @(posedge read_address_clk) begin
    if (take) begin
      read_address <= read_pointer[6:0];
    end
  end

  // Readiness for the next cycle's slot, so that the common advance is an
  // AND of four registers
  always @(posedge clk) begin
    if (rst | flush) begin
      ready <= 1'b0;
    end else begin
      ready <= ~ring_next[0] | (write_next != read_next);
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  wire [127:0] ram_data;

  fxr_sram_128x64 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (stage_data[63:0]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (ram_data[63:0])
  );

  fxr_sram_128x64 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (stage_data[127:64]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (ram_data[127:64])
  );

  // ==========================================================================
  // Output pipeline
  // ==========================================================================

  reg         issue_valid;
  reg         issue_start;
  reg         ram_valid;
  reg         ram_take;
  reg         ram_start;
  reg         word_valid;
  reg         word_take;
  reg         word_start;
  reg [127:0] read_word;
  wire        read_clk;
  wire        output_clk;

  // Words already read leave through the output, a flush does not stop them
  always @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_start <= 1'b0;
      ram_valid   <= 1'b0;
      ram_take    <= 1'b0;
      ram_start   <= 1'b0;
      word_valid  <= 1'b0;
      word_take   <= 1'b0;
      word_start  <= 1'b0;
    end else begin
      issue_valid <= advance;
      issue_start <= start;
      ram_valid   <= issue_valid;
      ram_take    <= read_enable;
      ram_start   <= issue_start;
      word_valid  <= ram_valid;
      word_take   <= ram_take;
      word_start  <= ram_start;
    end
  end

  // Read data register
  fxr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ram_take | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_word <= ram_data;
  end

  // Output register, cleared after every output cycle
  fxr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (word_valid | slice_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (rst) begin
      slice_data <= 128'd0;
    end else begin
      slice_data <= word_take ? read_word : 128'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
      slice_start <= 1'b0;
      slice_fill  <= 1'b0;
    end else begin
      slice_valid <= word_valid;
      slice_start <= word_start;
      slice_fill  <= word_valid & ~word_take;
    end
  end

endmodule
