// ============================================================================
// fxr_expand.v : slot distributor and crossbar to the slices
// ============================================================================

module fxr_expand (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         flush,
  input  wire         distribute,
  input  wire [3:0]   word_ready,
  input  wire [3:0]   head_start,
  output wire [3:0]   take,
  output reg          align_error,
  input  wire [511:0] deskew_data,
  output wire [511:0] slice_data,
  output reg  [3:0]   slice_valid,
  output reg          start_tag,
  output reg          start_commit,
  output wire [79:0]  start_map,
  input  wire         commit_req,
  input  wire [79:0]  commit_map,
  input  wire         read_commit,
  output reg          commit_done,
  output reg          map_valid,
  output wire         commit_wait,
  output reg  [79:0]  active_map
);

  localparam [15:0] MULTIFRAME_WORDS = 16'd41040;

  // In-use bits of one slot time, slices 0 to 3
  function [3:0] column_at;
    input [79:0] map;
    input [19:0] slot_onehot;
    begin
      column_at[0] = |(map[19:0]  & slot_onehot);
      column_at[1] = |(map[39:20] & slot_onehot);
      column_at[2] = |(map[59:40] & slot_onehot);
      column_at[3] = |(map[79:60] & slot_onehot);
    end
  endfunction

  // ==========================================================================
  // Slot time and head
  // ==========================================================================

  reg  [79:0] distributor_map;
  reg  [3:0]  column;
  reg  [1:0]  head;
  reg  [19:0] slot;
  reg  [15:0] word_count;
  reg         first;
  reg         commit_taken;
  reg         done_wait;

  wire [2:0]  column_count = {2'd0, column[0]} + {2'd0, column[1]} + {2'd0, column[2]} + {2'd0, column[3]};
  wire [15:0] count_next   = word_count + {13'd0, column_count};
  wire        last         = slot[19] & (count_next == MULTIFRAME_WORDS);
  wire [19:0] slot_next    = {slot[18:0], slot[19]};

  // Instance i is needed when it lies within column_count of the head
  wire [1:0] offset0 = 2'd0 - head;
  wire [1:0] offset1 = 2'd1 - head;
  wire [1:0] offset2 = 2'd2 - head;
  wire [1:0] offset3 = 2'd3 - head;
  wire [3:0] need    = {({1'b0, offset3} < column_count),
                        ({1'b0, offset2} < column_count),
                        ({1'b0, offset1} < column_count),
                        ({1'b0, offset0} < column_count)};

  // The first slot time of a multiframe waits for all four heads and checks
  // that each is an even-frame start
  wire all_ready   = &word_ready;
  wire all_start   = &head_start;
  wire ready       = first ? (all_ready & all_start) : &(word_ready | ~need);
  wire advance     = distribute & ready;
  wire align_fault = distribute & first & all_ready & ~all_start;

  assign take = {4{advance}} & need;

  always @(posedge clk) begin
    if (rst) begin
      align_error <= 1'b0;
    end else begin
      align_error <= align_fault;
    end
  end

  always @(posedge clk) begin
    if (rst | flush) begin
      head  <= 2'd0;
      first <= 1'b1;
    end else if (advance) begin
      head  <= head + column_count[1:0];
      first <= last;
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
    .enable      (rst | advance | (flush & ~flush_held)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (rst | flush) begin
      slot       <= 20'd1;
      word_count <= 16'd0;
    end else if (advance) begin
      slot       <= slot_next;
      word_count <= last ? 16'd0 : count_next;
    end
  end

  // ==========================================================================
  // Maps and commit
  // ==========================================================================

  wire        idle        = ~distribute;
  wire        commit_open = commit_req & ~commit_taken & ~done_wait;
  wire        commit_now  = idle & commit_open;
  wire        load_commit = advance & last & commit_open;
  wire [79:0] active_next = commit_now ? commit_map : active_map;
  wire [79:0] next_map    = commit_open ? commit_map : distributor_map;

  // The column register holds the current slot time, and the following
  // column is formed from registers alone
  wire [3:0] column_following = column_at(distributor_map, slot_next);
  wire [3:0] column_restart   = column_at(next_map, 20'd1);
  wire [3:0] column_idle      = column_at(active_next, 20'd1);

  always @(posedge clk) begin
    if (rst) begin
      column <= 4'd0;
    end else if (idle) begin
      column <= column_idle;
    end else if (advance) begin
      column <= last ? column_restart : column_following;
    end
  end

  // While idle the distributor map follows the active map, so it needs an
  // edge only on a commit, one cycle after the active map changes, or on
  // the first idle cycle
  reg  idle_held;
  wire distributor_clk;
  wire active_clk;

  always @(posedge clk) begin
    if (rst) begin
      idle_held <= 1'b0;
    end else begin
      idle_held <= idle;
    end
  end

  fxr_clock_gate u_distributor_gate (
    .clk         (clk),
    .enable      (rst | (advance & last) | (idle & (commit_now | commit_done | ~idle_held))),
    .test_enable (scan_en),
    .gated_clk   (distributor_clk)
  );

  always @(posedge distributor_clk) begin
    if (rst) begin
      distributor_map <= 80'd0;
    end else if (idle) begin
      distributor_map <= active_next;
    end else if (advance & last) begin
      distributor_map <= next_map;
    end
  end

  // The start tag takes its map from here, which holds still for a whole
  // multiframe
  assign start_map = distributor_map;

  always @(posedge clk) begin
    if (rst | flush) begin
      commit_taken <= 1'b0;
    end else if (load_commit) begin
      commit_taken <= 1'b1;
    end else if (read_commit) begin
      commit_taken <= 1'b0;
    end
  end

  // A done pulse is sent once, then the request must fall before another
  // commit is taken
  always @(posedge clk) begin
    if (rst) begin
      done_wait <= 1'b0;
    end else if (commit_now | read_commit) begin
      done_wait <= 1'b1;
    end else if (~commit_req) begin
      done_wait <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      commit_done <= 1'b0;
      map_valid   <= 1'b0;
    end else begin
      commit_done <= commit_now | read_commit;
      if (commit_now | read_commit) begin
        map_valid <= 1'b1;
      end
    end
  end

  fxr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst | commit_now | read_commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always @(posedge active_clk) begin
    if (rst) begin
      active_map <= 80'd0;
    end else if (commit_now | read_commit) begin
      active_map <= commit_map;
    end
  end

  assign commit_wait = commit_req & ~done_wait;

  // ==========================================================================
  // Crossbar pipeline
  // ==========================================================================

  // Slice s takes the word of rank s among the in-use slices
  wire [1:0] rank1 = {1'b0, column[0]};
  wire [1:0] rank2 = {1'b0, column[0]} + {1'b0, column[1]};
  wire [1:0] rank3 = {1'b0, column[0]} + {1'b0, column[1]} + {1'b0, column[2]};
  wire [7:0] select_now = {head + rank3, head + rank2, head + rank1, head};

  reg [7:0] select_issue;
  reg [7:0] select_ram;
  reg [7:0] select_data;
  reg [3:0] valid_issue;
  reg [3:0] valid_ram;
  reg [3:0] valid_data;
  reg [2:0] tag_pipe;
  reg [2:0] commit_pipe;

  // The selects matter only beside a valid bit, so they move only while a
  // word is in the pipeline
  wire select_clk;

  fxr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (rst | advance | (|valid_issue) | (|valid_ram)),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always @(posedge select_clk) begin
    select_issue <= select_now;
    select_ram   <= select_issue;
    select_data  <= select_ram;
  end

  always @(posedge clk) begin
    if (rst | flush) begin
      valid_issue  <= 4'd0;
      valid_ram    <= 4'd0;
      valid_data   <= 4'd0;
      slice_valid  <= 4'd0;
      tag_pipe     <= 3'd0;
      commit_pipe  <= 3'd0;
      start_tag    <= 1'b0;
      start_commit <= 1'b0;
    end else begin
      valid_issue  <= {4{advance}} & column;
      valid_ram    <= valid_issue;
      valid_data   <= valid_ram;
      slice_valid  <= valid_data;
      tag_pipe     <= {tag_pipe[1:0], advance & first};
      commit_pipe  <= {commit_pipe[1:0], advance & first & commit_taken};
      start_tag    <= tag_pipe[2];
      start_commit <= commit_pipe[2];
    end
  end

  // Second crossbar stage, one gated register per slice
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire       slice_clk;
      wire [1:0] source = select_data[2*s+1:2*s];

      fxr_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (valid_data[s] | rst),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      reg [127:0] word;

      always @(posedge slice_clk) begin
        case (source)
          2'd0:    word <= deskew_data[127:0];
          2'd1:    word <= deskew_data[255:128];
          2'd2:    word <= deskew_data[383:256];
          default: word <= deskew_data[511:384];
        endcase
      end

      assign slice_data[128*s+127:128*s] = word;
    end
  endgenerate

endmodule
