// ============================================================================
// fxr_deskew.v : instance deskew buffer, 128 x 128 words
// ============================================================================

module fxr_deskew (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [127:0] pk_data,
  input  wire         pk_valid,
  input  wire         pk_sof,
  input  wire         pk_odd,
  input  wire         clear,
  input  wire         active,
  input  wire         distribute,
  input  wire         take,
  output wire         word_ready,
  output wire         head_start,
  output reg          start_held,
  output reg          overflow,
  output reg  [127:0] read_data
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  reg  [7:0]   write_pointer;
  reg  [7:0]   read_pointer;
  reg  [127:0] input_data;
  reg          write_enable;
  reg  [6:0]   write_address;
  wire         input_clk;

  wire       full       = (write_pointer[7] != read_pointer[7]) & (write_pointer[6:0] == read_pointer[6:0]);
  wire       accept     = pk_valid & ~clear & ~full;
  wire       even_start = accept & pk_sof & ~pk_odd;
  wire [7:0] write_next = write_pointer + {7'd0, accept};

  // Input register
  fxr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pk_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_data <= pk_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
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

  // The pointer counts a word as held from the cycle it enters the input
  // register, so a read can be issued one cycle after the SRAM write
  always @(posedge clk) begin
    if (rst | clear) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_next;
    end
  end

  // A write into a full buffer is dropped, because it would land on the
  // address of the oldest unread word. While the output is stopped the
  // buffer lets go of its start instead.
  wire blocked    = pk_valid & ~clear & full;
  wire drop_start = blocked & ~active;

  always @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= blocked & active;
    end
  end

  // ==========================================================================
  // Latest frame start
  // ==========================================================================

  reg       start_valid;
  reg [6:0] start_address;
  reg       start_odd;
  wire      start_clk;

  wire start_read = take & (read_pointer[6:0] == start_address);

  always @(posedge clk) begin
    if (rst | clear) begin
      start_valid <= 1'b0;
    end else if (accept & pk_sof) begin
      start_valid <= 1'b1;
    end else if (start_read) begin
      start_valid <= 1'b0;
    end
  end

  fxr_clock_gate u_start_gate (
    .clk         (clk),
    .enable      ((accept & pk_sof) | rst),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always @(posedge start_clk) begin
    if (accept & pk_sof) begin
      start_address <= write_pointer[6:0];
      start_odd     <= pk_odd;
    end
  end

  always @(posedge clk) begin
    if (rst | clear) begin
      start_held <= 1'b0;
    end else if (~distribute & even_start) begin
      start_held <= 1'b1;
    end else if (drop_start) begin
      start_held <= 1'b0;
    end
  end

  assign head_start = start_valid & ~start_odd & (start_address == read_pointer[6:0]);

  // ==========================================================================
  // Read side
  // ==========================================================================

  reg       read_enable;
  reg [6:0] read_address;
  reg       read_pending;
  wire      read_clk;
  wire      read_address_clk;

  assign word_ready = (write_pointer != read_pointer);

  // Until the distributor starts, the buffer keeps only the words from the
  // latest even-frame start
  always @(posedge clk) begin
    if (rst | clear) begin
      read_pointer <= 8'd0;
    end else if (~distribute & even_start) begin
      read_pointer <= write_pointer;
    end else if (~distribute & (~start_held | drop_start)) begin
      read_pointer <= write_next;
    end else if (take) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_enable  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_enable  <= take;
      read_pending <= read_enable;
    end
  end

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

  // ==========================================================================
  // Buffer
  // ==========================================================================

  wire [127:0] ram_data;

  fxr_sram_128x64 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (input_data[63:0]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (ram_data[63:0])
  );

  fxr_sram_128x64 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (input_data[127:64]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (ram_data[127:64])
  );

  // Read data register, first crossbar stage
  fxr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= ram_data;
  end

endmodule
