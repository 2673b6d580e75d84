// ============================================================================
// fxr_regs.v : AHB-Lite register slave and slot map commit
// ============================================================================

module fxr_regs (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire [31:0]  hrdata,
  output wire         hresp,
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_mode,
  input  wire         scan_en,
  output wire         commit_req,
  output wire [79:0]  commit_map,
  input  wire         commit_done,
  input  wire [3:0]   st_lock,
  input  wire [7:0]   st_instance,
  input  wire [3:0]   in_service,
  input  wire         running,
  input  wire         map_valid,
  input  wire         commit_wait,
  input  wire [79:0]  active_map,
  output wire         snapshot,
  input  wire [239:0] counter_values
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [31:0] ID_VALUE      = 32'h4658_5201;
  localparam [5:0]  WORD_ID       = 6'h00;
  localparam [5:0]  WORD_COMMIT   = 6'h01;
  localparam [3:0]  WORDS_MAP     = 4'h1;
  localparam [5:0]  WORD_STATUS   = 6'h10;
  localparam [3:0]  WORDS_ACTIVE  = 4'h5;
  localparam [5:0]  WORD_SNAPSHOT = 6'h20;
  localparam [1:0]  WORDS_COUNTER = 2'h3;

  function [4:0] count_slice;
    input [19:0] bits;
    integer group;
    reg [2:0] partial;
    begin
      count_slice = 5'd0;
      for (group = 0; group < 5; group = group + 1) begin
        partial     = {2'd0, bits[4*group]} + {2'd0, bits[4*group+1]} + {2'd0, bits[4*group+2]} + {2'd0, bits[4*group+3]};
        count_slice = count_slice + {2'd0, partial};
      end
    end
  endfunction

  // In-use counts that divide the 41,040 words of a multiframe
  function divides_multiframe;
    input [6:0] count;
    begin
      case (count)
        7'd1,  7'd2,  7'd3,  7'd4,  7'd5,  7'd6,  7'd8,  7'd9,  7'd10,
        7'd12, 7'd15, 7'd16, 7'd18, 7'd19, 7'd20, 7'd24, 7'd27, 7'd30,
        7'd36, 7'd38, 7'd40, 7'd45, 7'd48, 7'd54, 7'd57, 7'd60, 7'd72,
        7'd76, 7'd80:
          divides_multiframe = 1'b1;
        default:
          divides_multiframe = 1'b0;
      endcase
    end
  endfunction

  // ==========================================================================
  // Bus reset
  // ==========================================================================

  wire hresetn_delayed;
  wire bus_reset;

  fxr_sync #(.WIDTH(1)) u_hresetn_bus_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_delayed)
  );

  // Reset is entered only once the synchronized copy is low as well, so the
  // shadow map and the request flops clear at least 5 ns (two hclk periods)
  // after hresetn falls. The core sees the fall through its own synchronizer
  // within 3 ns and takes no request after that. The 2 ns between them
  // covers the bound on the map's crossing, so a map is never copied while it
  // is being cleared. Release follows the port, which the fabric drives
  // synchronously, so the first cycle after release is served.
  assign bus_reset = scan_mode ? ~hresetn : (~hresetn & ~hresetn_delayed);

  // ==========================================================================
  // Core status seen in hclk
  // ==========================================================================

  reg        core_ready;
  reg        commit_busy;
  reg        commit_ack;
  reg        register_ack;
  wire [3:0] core_status_bus;
  wire       core_ready_bus;
  wire       commit_busy_bus;
  wire       commit_ack_bus;
  wire       register_ack_bus;

  fxr_sync #(.WIDTH(4)) u_core_status_sync (
    .clk (hclk),
    .d   ({register_ack, commit_ack, commit_busy, core_ready}),
    .q   (core_status_bus)
  );

  assign core_ready_bus   = core_status_bus[0];
  assign commit_busy_bus  = core_status_bus[1];
  assign commit_ack_bus   = core_status_bus[2];
  assign register_ack_bus = core_status_bus[3];

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  reg        response_ready;
  reg        response_error;
  reg [31:0] response_data;
  reg        pending;
  wire       pending_next;

  wire       address_phase   = hsel & hready & htrans[1];
  wire       accept          = address_phase & response_ready;
  wire [5:0] word            = haddr[7:2];
  wire       word_in_block   = (haddr[11:8] == 4'h0);

  wire       select_id       = word_in_block & (word == WORD_ID);
  wire       select_commit   = word_in_block & (word == WORD_COMMIT);
  wire       select_map      = word_in_block & (word[5:2] == WORDS_MAP);
  wire       select_status   = word_in_block & (word == WORD_STATUS);
  wire       select_active   = word_in_block & (word[5:2] == WORDS_ACTIVE);
  wire       select_snapshot = word_in_block & (word == WORD_SNAPSHOT);
  wire       select_counter  = word_in_block & (word[5:4] == WORDS_COUNTER) & (word[3:0] != 4'hF);
  wire       select_bus      = select_id | select_commit | select_map;
  wire       select_core     = select_status | select_active | select_snapshot | select_counter;

  // Error cases
  wire       bad_format      = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  wire       unmapped        = ~(select_bus | select_core);
  wire       locked_write    = hwrite & (select_commit | select_map) & pending_next;
  wire       core_down       = ~core_ready_bus & (select_core | (hwrite & select_commit));
  wire       address_error   = bad_format | unmapped | locked_write | core_down;

  // ==========================================================================
  // Data phase
  // ==========================================================================

  reg        core_wait;
  reg  [5:0] wait_count;
  reg  [5:0] core_word;
  reg        core_write;
  reg        commit_write;
  reg        map_write;
  reg  [1:0] map_index;
  reg        register_request;
  reg        request_abandoned;
  reg [19:0] core_read_data;
  wire       core_answer;
  wire       core_fault;
  wire [31:0] bus_read_data;

  // A late answer to an abandoned request is never taken as an answer to a
  // later transfer, because a new request starts only once the old handshake
  // has closed on both sides.
  assign core_answer = core_wait & register_request & ~request_abandoned & register_ack_bus;
  assign core_fault  = core_wait & ~core_answer & (~core_ready_bus | (wait_count == 6'd63));

  always @(posedge hclk) begin
    if (bus_reset) begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
      core_wait      <= 1'b0;
      wait_count     <= 6'd0;
      core_word      <= 6'd0;
      core_write     <= 1'b0;
      commit_write   <= 1'b0;
      map_write      <= 1'b0;
      map_index      <= 2'd0;
    end else begin
      commit_write <= 1'b0;
      map_write    <= 1'b0;

      // Second cycle of an error response
      if (~response_ready & response_error) begin
        response_ready <= 1'b1;

      // Core register wait states
      end else if (core_wait) begin
        wait_count <= wait_count + 6'd1;
        if (core_answer) begin
          core_wait      <= 1'b0;
          response_ready <= 1'b1;
        end else if (core_fault) begin
          core_wait      <= 1'b0;
          response_error <= 1'b1;
        end

      // New transfer
      end else begin
        response_error <= 1'b0;
        if (accept) begin
          if (address_error) begin
            response_ready <= 1'b0;
            response_error <= 1'b1;
          end else if (select_core) begin
            response_ready <= 1'b0;
            core_wait      <= 1'b1;
            wait_count     <= 6'd0;
            core_word      <= word;
            core_write     <= hwrite;
          end else begin
            commit_write <= hwrite & select_commit;
            map_write    <= hwrite & select_map;
            map_index    <= word[1:0];
          end
        end
      end
    end
  end

  // Read data changes only at an accepted transfer or a core answer
  wire response_clk;

  fxr_clock_gate u_response_gate (
    .clk         (hclk),
    .enable      (bus_reset | accept | core_answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    if (bus_reset) begin
      response_data <= 32'd0;
    end else if (response_ready | ~response_error) begin
      if (core_wait) begin
        if (core_answer & ~core_write)
          response_data <= {12'd0, core_read_data};
      end else if (accept) begin
        if (~address_error & ~select_core & ~hwrite)
          response_data <= bus_read_data;
        else
          response_data <= 32'd0;
      end
    end
  end

  assign hreadyout = response_ready;
  assign hresp     = response_error;
  assign hrdata    = response_data;

  // ==========================================================================
  // Core register request, hclk side
  // ==========================================================================

  reg  [5:0] request_word;
  reg        request_write;
  wire       request_clk;
  wire       request_free  = ~register_request & ~register_ack_bus;
  wire       request_start = request_free & ((accept & ~address_error & select_core) | (core_wait & ~core_fault));

  // A timed-out request stays raised, with its word held, until the core
  // answers or enters reset, so the core never sees a changed request.
  always @(posedge hclk) begin
    if (bus_reset) begin
      register_request  <= 1'b0;
      request_abandoned <= 1'b0;
    end else if (request_start) begin
      register_request <= 1'b1;
    end else if (register_request & (register_ack_bus | ~core_ready_bus)) begin
      register_request  <= 1'b0;
      request_abandoned <= 1'b0;
    end else if (register_request & core_fault) begin
      request_abandoned <= 1'b1;
    end
  end

  fxr_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (bus_reset | request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    if (bus_reset) begin
      request_word  <= 6'd0;
      request_write <= 1'b0;
    end else if (request_start) begin
      request_word  <= core_wait ? core_word : word;
      request_write <= core_wait ? core_write : hwrite;
    end
  end

  // ==========================================================================
  // Shadow map and COMMIT
  // ==========================================================================

  reg  [79:0] shadow_map;
  wire [79:0] shadow_next;
  wire [6:0]  in_use_next;
  reg  [6:0]  in_use_count;
  reg         refused;
  reg         cancelled;
  reg         commit_request;
  wire        shadow_clk;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_shadow
      assign shadow_next[20*slice +: 20] = (map_write & (map_index == slice)) ? hwdata[19:0] : shadow_map[20*slice +: 20];
    end
  endgenerate

  // The count is corrected by the written slice alone, which keeps hwdata
  // off a full 80-bit count on its way to the read data register
  wire [19:0] slice_written = shadow_map[20*map_index +: 20];
  wire [6:0]  in_use_other  = in_use_count - {2'd0, count_slice(slice_written)};

  assign in_use_next = map_write ? in_use_other + {2'd0, count_slice(hwdata[19:0])} : in_use_count;

  // Commit events
  wire commit_asked   = commit_write & hwdata[0];
  wire commit_fits    = divides_multiframe(in_use_count);
  wire commit_taken   = commit_asked & commit_fits;
  wire commit_refused = commit_asked & ~commit_fits;
  wire commit_cancel  = (pending | commit_taken) & ~core_ready_bus;
  wire commit_acked   = commit_request & commit_ack_bus;

  wire refused_next   = commit_refused | (refused & ~(commit_write & hwdata[1]));
  wire cancelled_next = commit_cancel | (cancelled & ~(commit_write & hwdata[2]));

  assign pending_next = ~commit_cancel & (commit_taken | (pending & ~commit_acked));

  // The request is raised only while the core shows no commit of its own in
  // progress. After a bus reset the core can still be finishing the commit
  // it had copied, and its answer must not close the new one.
  wire commit_request_next = pending_next & (commit_request | (~commit_busy_bus & ~commit_ack_bus));

  always @(posedge hclk) begin
    if (bus_reset) begin
      pending        <= 1'b0;
      refused        <= 1'b0;
      cancelled      <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      pending        <= pending_next;
      refused        <= refused_next;
      cancelled      <= cancelled_next;
      commit_request <= commit_request_next;
    end
  end

  // The shadow map and its count change only on a MAP write
  fxr_clock_gate u_shadow_gate (
    .clk         (hclk),
    .enable      (bus_reset | map_write),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    if (bus_reset) begin
      shadow_map   <= 80'd0;
      in_use_count <= 7'd0;
    end else begin
      shadow_map   <= shadow_next;
      in_use_count <= in_use_next;
    end
  end

  // ==========================================================================
  // Bus register reads
  // ==========================================================================

  // Reads are taken from the next state, so that a read right after a write
  // returns the written value.
  wire [79:0] shadow_shifted = shadow_next >> (20 * word[1:0]);
  wire [31:0] commit_read    = {17'd0, in_use_next, 4'd0, core_ready_bus, cancelled_next, refused_next, pending_next};

  assign bus_read_data = select_id     ? ID_VALUE :
                         select_commit ? commit_read :
                                         {12'd0, shadow_shifted[19:0]};

  // ==========================================================================
  // Core side
  // ==========================================================================

  wire [1:0] request_core;
  wire       hresetn_core;
  wire       commit_request_core   = request_core[0];
  wire       register_request_core = request_core[1];

  fxr_sync #(.WIDTH(2)) u_request_core_sync (
    .clk (core_clk),
    .d   ({register_request, commit_request}),
    .q   (request_core)
  );

  fxr_sync #(.WIDTH(1)) u_hresetn_core_sync (
    .clk (core_clk),
    .d   (hresetn),
    .q   (hresetn_core)
  );

  wire bus_down = scan_mode ? ~hresetn : ~hresetn_core;

  // Ready once both requests are seen low after a core reset, so that a
  // request raised before the reset is never served after it
  always @(posedge core_clk) begin
    if (core_rst)
      core_ready <= 1'b0;
    else if (~commit_request_core & ~register_request_core)
      core_ready <= 1'b1;
  end

  // ==========================================================================
  // Commit, core side
  // ==========================================================================

  reg  [79:0] commit_copy;
  wire        copy_clk;
  wire        commit_take = core_ready & commit_request_core & ~bus_down & ~commit_busy;

  always @(posedge core_clk) begin
    if (core_rst) begin
      commit_busy <= 1'b0;
      commit_ack  <= 1'b0;
    end else if (commit_take) begin
      commit_busy <= 1'b1;
    end else if (commit_busy & ~commit_ack & commit_done) begin
      commit_ack <= 1'b1;
    end else if (commit_ack & ~commit_request_core) begin
      commit_busy <= 1'b0;
      commit_ack  <= 1'b0;
    end
  end

  fxr_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (core_rst | commit_take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    if (core_rst) begin
      commit_copy <= 80'd0;
    end else if (commit_take) begin
      commit_copy <= shadow_map;
    end
  end

  assign commit_req = commit_busy & ~commit_ack;
  assign commit_map = commit_copy;

  // ==========================================================================
  // Core register access
  // ==========================================================================

  reg  [19:0] core_value;
  reg         snapshot_pulse;
  wire        core_read_clk;
  wire [79:0] active_shifted  = active_map >> (20 * request_word[1:0]);
  wire [239:0] counter_shifted = counter_values >> {request_word[3:0], 4'd0};
  wire        register_take   = core_ready & register_request_core & ~bus_down & ~register_ack;

  always @(*) begin
    if (request_word == WORD_STATUS)
      core_value = {1'b0, commit_wait, map_valid, running, st_instance, st_lock, in_service};
    else if (request_word[5:2] == WORDS_ACTIVE)
      core_value = active_shifted[19:0];
    else if (request_word[5:4] == WORDS_COUNTER)
      core_value = {4'd0, counter_shifted[15:0]};
    else
      core_value = 20'd0;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      register_ack   <= 1'b0;
      snapshot_pulse <= 1'b0;
    end else begin
      snapshot_pulse <= register_take & request_write & (request_word == WORD_SNAPSHOT);
      if (register_take) begin
        register_ack <= 1'b1;
      end else if (~register_request_core) begin
        register_ack <= 1'b0;
      end
    end
  end

  fxr_clock_gate u_core_read_gate (
    .clk         (core_clk),
    .enable      (core_rst | register_take),
    .test_enable (scan_en),
    .gated_clk   (core_read_clk)
  );

  always @(posedge core_read_clk) begin
    if (core_rst) begin
      core_read_data <= 20'd0;
    end else if (register_take) begin
      core_read_data <= core_value;
    end
  end

  assign snapshot = snapshot_pulse;

endmodule
