// ============================================================================
// fxr_wait_states_tb.sv : wait states of a core-domain access that follows
// another, over clock phase and crossing delay (analysis, not a test)
// ============================================================================
// The register block runs with the core's reset synchronizer and the
// expander (for the commit handshake's inputs). Each pair is a read of
// STATUS after an idle bus, then a read of ACTIVE0 whose address phase is
// taken gap idle hclk cycles after the first read's last data-phase cycle
// (gap 0: in that cycle). Before each pair the core clock's low phase is
// stretched by step ps, so the phase between the clocks walks across a whole
// core period in period/step pairs.
//
// The crossings of the register request (into core_clk) and of the status
// word (into hclk) are delayed by fxr_sync_delayed.sv. The first read's
// crossings take request_base and status_base; the second read's take the
// same plus a perturbation of each rise and fall, each of -delta, +delta or
// 0. A perturbation stands for a rise and a fall of different delay, for
// drift between the clocks across a pair, and for a flop sampled at its
// sampling point resolving either way. Every combination of the four
// perturbations runs at every phase.
//
// Plusargs: +period=PS (core_clk) +gap=N +step=PS +delay_sum=PS
// +status_base=PS +delta=PS +perturb=1|3 (1: none, 3: -delta, +delta, 0).
// request_base is delay_sum - status_base. Moving the core clock's phase by
// u while the request delays grow by u and the status delays shrink by u
// changes no sampling, so with every phase swept only the sum of the two
// bases matters.
//
// One line for each combination of perturbations, over all its phases:
//   SET period=.. gap=.. sum=.. fall_req=.. fall_status=.. rise_req=..
//       rise_status=.. pairs=.. errors=.. second=W:N,.. first=W:N,..
// where second and first count the pairs by the wait states of the second
// and the first read, and errors counts pairs with an ERROR response. DONE
// closes a complete run; STUCK or TIMEOUT ends a run that failed.

`timescale 1ps/1ps

module fxr_wait_states_tb;

  integer period, gap, step, delay_sum, status_base, delta, perturb;
  integer first_request_delay = 0, first_status_delay = 0;
  integer request_rise_delay = 0, request_fall_delay = 0;
  integer status_rise_delay = 0, status_fall_delay = 0;
  reg     stage = 1'b0;

  reg  hclk = 1'b0, core_clk = 1'b0;
  reg  hresetn = 1'b0, core_rst_n = 1'b0;
  reg  hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'd0;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire        core_rst;
  wire        commit_req, commit_done, map_valid, commit_wait, snapshot;
  wire [79:0] commit_map, active_map, start_map;
  wire [3:0]  take, slice_valid;
  wire [511:0] slice_data;
  wire        start_tag, start_commit, align_error;

  defparam u_regs.u_request_core_sync.KIND = 1;
  defparam u_regs.u_core_status_sync.KIND  = 2;

  // hclk at 400 MHz; core_clk at period, low phase stretched on request
  integer stretch = 0, stretch_now = 0;

  always #1250 hclk = ~hclk;

  initial begin
    if (!$value$plusargs("period=%d", period))           period = 1000;
    if (!$value$plusargs("gap=%d", gap))                 gap = 0;
    if (!$value$plusargs("step=%d", step))               step = 1;
    if (!$value$plusargs("delay_sum=%d", delay_sum))     delay_sum = 0;
    if (!$value$plusargs("status_base=%d", status_base)) status_base = 0;
    if (!$value$plusargs("delta=%d", delta))             delta = 0;
    if (!$value$plusargs("perturb=%d", perturb))         perturb = 1;
    #317;
    forever begin
      core_clk = 1'b1;
      #(period / 2);
      core_clk = 1'b0; stretch_now = stretch; stretch = 0;
      #(period - period / 2 + stretch_now);
    end
  end

  fxr_reset_sync u_rs (.clk(core_clk), .rst_n_in(core_rst_n), .scan_mode(1'b0), .rst(core_rst));

  fxr_regs u_regs (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(1'b0), .hsize(3'd2), .hwdata(32'd0), .hready(hreadyout),
    .hreadyout(hreadyout), .hrdata(hrdata), .hresp(hresp),
    .core_clk(core_clk), .core_rst(core_rst), .scan_mode(1'b0), .scan_en(1'b0),
    .commit_req(commit_req), .commit_map(commit_map), .commit_done(commit_done),
    .st_lock(4'hF), .st_lock_lost(4'h0), .st_instance(8'hE4), .in_service(4'hF),
    .running(1'b0), .map_valid(map_valid), .commit_wait(commit_wait),
    .active_map(active_map), .snapshot(snapshot), .counter_values({15{16'h1234}}));

  fxr_expand u_expand (
    .clk(core_clk), .rst(core_rst), .scan_en(1'b0), .flush(1'b1), .distribute(1'b0),
    .word_ready(4'h0), .head_start(4'h0), .take(take), .align_error(align_error),
    .deskew_data(512'd0), .slice_data(slice_data), .slice_valid(slice_valid),
    .start_tag(start_tag), .start_commit(start_commit), .start_map(start_map),
    .commit_req(commit_req), .commit_map(commit_map), .read_commit(1'b0),
    .commit_done(commit_done), .map_valid(map_valid), .commit_wait(commit_wait),
    .active_map(active_map));

  // --------------------------------------------------------------- bus driver
  // addr_op: the access in its address phase (-1: none); data_op: the access
  // in its data phase; waits counts the data phase's cycles with hreadyout low
  integer addr_op, data_op, waits, first_waits, second_waits, idle_left;
  reg     first_resp, second_resp, running, done;
  time    first_end;

  task present(input [11:0] address, input integer op);
    begin hsel <= 1'b1; htrans <= 2'b10; haddr <= address; addr_op = op; end
  endtask

  always @(posedge hclk) if (running) begin
    if (hreadyout) begin
      if (data_op == 0) begin
        first_waits = waits; first_resp = hresp;
        first_end = $time;
        stage = 1'b1;
        idle_left = gap;
      end else if (data_op == 1) begin
        second_waits = waits; second_resp = hresp; done = 1'b1;
      end
      data_op = -1;
      if (addr_op >= 0) begin
        data_op = addr_op; waits = 0; addr_op = -1;
        hsel <= 1'b0; htrans <= 2'b00;
        if (data_op == 0 && gap == 0) present(12'h050, 1);
      end else if (first_end != 0 && !done && second_waits < 0 && idle_left > 0) begin
        idle_left = idle_left - 1;
        if (idle_left == 0) present(12'h050, 1);
      end
    end else if (data_op >= 0) begin
      waits = waits + 1;
    end
  end

  task pair;
    begin
      stage = 1'b0; done = 1'b0; first_end = 0; first_waits = -1; second_waits = -1;
      data_op = -1; addr_op = -1; idle_left = 0;
      @(negedge hclk); running = 1'b1;
      present(12'h040, 0);
      wait (done);
      @(negedge hclk); running = 1'b0;
      repeat (12) @(negedge hclk);
    end
  endtask

  // ---------------------------------------------------------------- sweep
  integer offsets [0:2];
  integer second_count [0:63];
  integer first_count [0:63];
  integer a, b, c, e, k, w, pairs, errors;

  initial begin
    running = 1'b0;
    fork
      begin #(64'd400000000000); $display("TIMEOUT"); $finish; end
    join_none
    #20000 hresetn = 1'b1;
    #3000  core_rst_n = 1'b1;
    #40000;
    offsets[0] = 0; offsets[1] = -delta; offsets[2] = delta;
    first_status_delay  = status_base;
    first_request_delay = delay_sum - status_base;
    for (a = 0; a < perturb; a = a + 1)
      for (b = 0; b < perturb; b = b + 1)
        for (c = 0; c < perturb; c = c + 1)
          for (e = 0; e < perturb; e = e + 1) begin
            request_fall_delay = first_request_delay + offsets[a];
            status_fall_delay  = first_status_delay  + offsets[b];
            request_rise_delay = first_request_delay + offsets[c];
            status_rise_delay  = first_status_delay  + offsets[e];
            for (w = 0; w < 64; w = w + 1) begin second_count[w] = 0; first_count[w] = 0; end
            pairs = 0; errors = 0;
            for (k = 0; k < period / step; k = k + 1) begin
              @(negedge core_clk); stretch = step;
              pair;
              if (second_waits < 0 || first_waits < 0 || second_waits > 63 || first_waits > 63) begin
                $display("STUCK"); $finish;
              end
              second_count[second_waits] = second_count[second_waits] + 1;
              first_count[first_waits] = first_count[first_waits] + 1;
              pairs = pairs + 1;
              if (first_resp || second_resp) errors = errors + 1;
            end
            $write("SET period=%0d gap=%0d sum=%0d fall_req=%0d fall_status=%0d rise_req=%0d rise_status=%0d pairs=%0d errors=%0d second=",
                   period, gap, delay_sum, offsets[a], offsets[b], offsets[c], offsets[e], pairs, errors);
            k = 0;
            for (w = 0; w < 64; w = w + 1)
              if (second_count[w] != 0) begin $write("%s%0d:%0d", k ? "," : "", w, second_count[w]); k = 1; end
            $write(" first=");
            k = 0;
            for (w = 0; w < 64; w = w + 1)
              if (first_count[w] != 0) begin $write("%s%0d:%0d", k ? "," : "", w, first_count[w]); k = 1; end
            $write("\n");
          end
    $display("DONE");
    $finish;
  end

endmodule
