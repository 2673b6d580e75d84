// ============================================================================
// fxr_tb_runs.svh : bench runs, one a plusarg
// ============================================================================

// ----------------------------------------------------------------------------
// Common steps
// ----------------------------------------------------------------------------

// Streams open in the odd frame of multiframe 0, so lock is confirmed on the
// even AM of multiframe 1 and the output starts there
localparam int FIRST_MF = 1;

localparam int DELAY_GROUP [4] = '{8, 8, 6, 8};

// STATUS is printed when it changes, for a run given +trace
bit          trace_status;
logic [31:0] traced_status;

function automatic int draw(input int span);
  return int'(xorshift(bench_random) % 32'(span));
endfunction

function automatic real frame_ns(input int rate);
  return real'(FRAME_WORDS) * 1.506 * 80.0 / real'(rate);
endfunction

function automatic int am_position(input int frame);
  return frame * FRAME_WORDS;
endfunction

task automatic wait_ns(input real span);
  #(span);
endtask

task automatic wait_core(input int cycles);
  repeat (cycles) @(negedge core_clk);
endtask

// Minimum lengths: 16 core cycles, 16 lane and 16 core cycles, 8 hclk cycles
task automatic core_reset_pulse(input int cycles = 16);
  @(negedge core_clk);
  core_rst_n = 1'b0;
  repeat (cycles) @(negedge core_clk);
  core_rst_n = 1'b1;
endtask

task automatic lane_release(input int g);
  fork
    repeat (16) @(posedge lclk[g]);
    repeat (16) @(posedge core_clk);
  join
  @(negedge lclk[g]);
  lrst_n[g] = 1'b1;
endtask

task automatic lane_reset_pulse(input int g);
  lrst_n[g] = 1'b0;
  fork
    repeat (16) @(posedge lclk[g]);
    repeat (16) @(posedge core_clk);
  join
  @(negedge lclk[g]);
  lrst_n[g] = 1'b1;
endtask

// With keep_data the write data of a cut data phase stays on hwdata through
// the reset and the first cycle after it
task automatic bus_reset_pulse(input int cycles = 8, input bit keep_data = 1'b0);
  logic [31:0] data;
  data    = hwdata;
  hresetn = 1'b0;
  bus_idle();
  if (keep_data)
    hwdata = data;
  repeat (cycles) @(negedge hclk);
  hresetn = 1'b1;
endtask

task automatic set_lane_ppm(input int g, input int ppm);
  lane_period_fs[g] = 1506000 + longint'(1506 * ppm / 1000);
endtask

// Every reset released at its minimum length, then the map committed
task automatic bring_up(input int m);
  for (int g = 0; g < 4; g++)
    set_lane_ppm(g, draw(121) - 60);
  hclk_period_fs = 2500000 + longint'(draw(200));

  fork
    begin
      repeat (16) @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    lane_release(0);
    lane_release(1);
    lane_release(2);
    lane_release(3);
    begin
      repeat (8) @(negedge hclk);
      hresetn = 1'b1;
    end
  join
  sb_on = 1'b1;

  bus_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
  wait_core_ready("bring-up");
  bus_expect(REG_STATUS, 32'h0007_00FF, 32'h0, "STATUS after reset");
  bus_expect(REG_COMMIT, 32'h0000_7F07, 32'h0, "COMMIT after reset");
  check_counters(counters_zero(), "counters after reset");

  if (m >= 0)
    commit_now(m, "bring-up");
endtask

task automatic wait_core_ready(input string what);
  logic [31:0] data;
  for (int n = 0; n < 50; n++) begin
    bus_read(REG_COMMIT, data);
    if (data[COMMIT_CORE_READY])
      return;
  end
  fail($sformatf("%s: COMMIT.CORE_READY stays low", what));
endtask

// A commit while the output is stopped takes effect at once
task automatic commit_now(input int m, input string what);
  commit_map(m);
  wait_commit_done(what, 2000);
  expect_active(m, what);
  bus_expect(REG_STATUS, 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, what);
  bus_expect(REG_COMMIT, 32'h0000_7F07, {17'd0, 7'(map_count(m)), 8'h00}, what);
  sb_map_current = m;
  sb_map_next    = -1;
endtask

// Four lanes, random frame-start bit offsets, each lane late by up to skew_ns.
// With skew the streams open one frame earlier, so every lane is locked (on
// the odd AM) before the first even frame start, which otherwise the lanes
// ahead would deliver while a lane behind is still out of service.
task automatic start_traffic(input int rate, input int pattern, input real skew_ns);
  int  late;
  int  early;
  int  first;
  real now_ns;
  now_ns = $realtime;
  late   = draw(4);
  early  = 1 + draw(3);
  first  = am_position(2 * FIRST_MF - ((skew_ns > 0.0) ? 2 : 1)) - 2 - draw(40);
  for (int g = 0; g < 4; g++) begin
    // The hunt picks the lowest of ten groups of 16 offsets. Seeds 1 to 10
    // step each lane through all ten groups, seed 1 keeping the workload's
    // offsets.
    lane_delay[g]     = 16 * ((DELAY_GROUP[g] + 9 + bench_seed % 10) % 10) + draw(160) % 16;
    lane_rate[g]      = rate;
    lane_pattern[g]   = pattern;
    lane_credit[g]    = 0;
    lane_random[g]    = xorshift(bench_random) | 1;
    lane_start_ns[g]  = now_ns + ((g == late) ? skew_ns : (g == (late + early) % 4) ? 0.0
                                  : skew_ns * real'(draw(1001)) / 1000.0);
    lane_seek(g, first);
    lane_mode[g]      = SEND_ON;
  end
  note($sformatf("traffic at %0d slots, delays %0d %0d %0d %0d bits, starts %0.1f %0.1f %0.1f %0.1f ns",
                 rate, lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3],
                 lane_start_ns[0] - now_ns, lane_start_ns[1] - now_ns,
                 lane_start_ns[2] - now_ns, lane_start_ns[3] - now_ns));
endtask

task automatic set_rate(input int rate);
  for (int g = 0; g < 4; g++)
    lane_rate[g] = rate;
endtask

// Waits until the output starts multiframe mf, or one of the next in range
task automatic wait_output_mf(input int mf, input real limit_ns, input string what, input int range = 0);
  real deadline;
  deadline = $realtime + limit_ns;
  while (!(sb_state == SB_RUN && sb_mf_known && sb_mf >= mf) && $realtime < deadline) begin
    if (trace_status)
      status_trace();
    else
      #20;
  end
  if (!(sb_state == SB_RUN && sb_mf_known && sb_mf >= mf))
    fail($sformatf("%s: no output of multiframe %0d within %0.0f ns", what, mf, limit_ns));
  else if (sb_mf > mf + range)
    fail($sformatf("%s: output started at multiframe %0d, %0d expected", what, sb_mf, mf));
  else
    note($sformatf("%s: multiframe %0d starts", what, sb_mf));
endtask

task automatic status_trace();
  logic [31:0] data;
  bus_read(REG_STATUS, data);
  if (data !== traced_status)
    note($sformatf("STATUS 0x%08h, lanes at words %0d %0d %0d %0d", data,
                   lane_pos[0], lane_pos[1], lane_pos[2], lane_pos[3]));
  traced_status = data;
  wait_ns(100.0);
endtask

task automatic wait_lane_pos(input int g, input int position, input real limit_ns);
  real deadline;
  deadline = $realtime + limit_ns;
  while (lane_pos[g] < position && $realtime < deadline)
    @(negedge lclk[g]);
  if (lane_pos[g] < position)
    fail($sformatf("lane %0d did not reach word %0d", g, position));
endtask

task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected,
                           input real limit_ns, input string what);
  logic [31:0] data;
  real         deadline;
  deadline = $realtime + limit_ns;
  forever begin
    bus_read(REG_STATUS, data);
    if ((data & mask) == (expected & mask))
      return;
    if ($realtime > deadline) begin
      fail($sformatf("%s: STATUS 0x%08h, 0x%08h expected under 0x%08h", what, data, expected, mask));
      return;
    end
    wait_ns(200.0);
  end
endtask

// The map the current multiframe is following, once one candidate is left
function automatic int sb_choice();
  int which;
  int count;
  which = -1;
  count = 0;
  for (int c = 0; c < 2; c++)
    if (sb_alive[c]) begin
      which = sb_cand[c];
      count = count + 1;
    end
  return (count == 1) ? which : -1;
endfunction

function automatic int log_find(input int mf);
  for (int n = log_count - 1; n >= 0; n--)
    if (log_mf[n] == mf)
      return n;
  return -1;
endfunction

// ----------------------------------------------------------------------------
// 400G workload
// ----------------------------------------------------------------------------

task automatic run_workload();
  int  first;
  int  second;
  real cycles;
  int  latency;
  watchdog_ns = 40000.0;
  bring_up(MAP_FULL80);
  start_traffic(80, PATTERN_REGULAR, 0.0);
  wait_output_mf(FIRST_MF, 2.0 * frame_ns(80) + 2000.0, "workload");
  wait_output_mf(FIRST_MF + 1, 2.0 * frame_ns(80) + 2000.0, "workload");
  wait_core(200);
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS at 400G");
  check_counters(counters_zero(), "counters at 400G");

  first  = log_find(FIRST_MF);
  second = log_find(FIRST_MF + 1);
  if (first < 0 || second < 0 || !log_complete[first]) begin
    fail("no whole multiframe to measure");
    return;
  end
  cycles = (log_start_ns[second] - log_start_ns[first]) / core_period_ns;
  latency = -1;
  for (int n = 0; n < log_count; n++)
    if (log_latency[n] > latency)
      latency = log_latency[n];
  note($sformatf("multiframe %0d: %0d words a slice in %0.1f cycles, latency %0d then %0d cycles",
                 FIRST_MF, log_words0[first], cycles, log_latency[first], log_latency[second]));
  $display("FIGURE slice_words_per_1000 %0d", int'($floor(1000.0 * log_words0[first] / cycles)));
  $display("FIGURE pin_to_slice_cycles %0d", latency);
endtask

// ----------------------------------------------------------------------------
// Sub-rates with bursts and skew
// ----------------------------------------------------------------------------

task automatic run_rate(input int rate, input int m);
  watchdog_ns = 3.0 * 2.0 * frame_ns(rate) + 10000.0;
  bring_up(m);
  start_traffic(rate, PATTERN_IRREGULAR, 100.0);
  wait_output_mf(FIRST_MF, 2.0 * frame_ns(rate) + 2000.0, "sub-rate");
  wait_output_mf(FIRST_MF + 1, 2.0 * frame_ns(rate) + 2000.0, "sub-rate");
  wait_core(200);
  note($sformatf("burst peaks %0.2f %0.2f %0.2f %0.2f words over the share, limit 24",
                 burst_peak[0] / 80.0, burst_peak[1] / 80.0, burst_peak[2] / 80.0, burst_peak[3] / 80.0));
  for (int g = 0; g < 4; g++)
    if (burst_peak[g] < CREDIT_CAP - CREDIT_UNIT)
      fail($sformatf("lane %0d never sent a burst near the limit", g));
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS at a sub-rate");
  check_counters(counters_zero(), "counters at a sub-rate");
endtask

// ----------------------------------------------------------------------------
// Map changes: refused maps, writes while pending, a slice that drops out
// ----------------------------------------------------------------------------

task automatic run_mapchange();
  logic [31:0] data;
  int          index;
  watchdog_ns = 60000.0;
  bring_up(MAP_LOW15);
  start_traffic(60, PATTERN_REGULAR, 40.0);
  wait_output_mf(FIRST_MF, 2.0 * frame_ns(60) + 2000.0, "mapchange");
  wait_ns(1500.0);

  // Refused maps leave the old one
  for (int r = 0; r < 2; r++) begin
    index = (r == 0) ? MAP_REFUSED50 : MAP_REFUSED79;
    commit_map(index);
    bus_expect(REG_COMMIT, 32'h0000_7F07, {17'd0, 7'(map_count(index)), 8'h02},
               $sformatf("refused map of %0d slots", map_count(index)));
    bus_expect(REG_STATUS, 32'h1 << STATUS_COMMIT_WAIT, 32'h0, "refused map");
    expect_active(MAP_LOW15, "after a refused map");
    bus_write(REG_COMMIT, 32'h2);
    bus_expect(REG_COMMIT, 32'h7, 32'h0, "REFUSED cleared");
  end

  // Accepted map pending, with writes answered ERROR
  commit_map(MAP_PAIR01);
  sb_map_next = MAP_PAIR01;
  set_rate(40);
  bus_expect(REG_COMMIT, 32'h7, 32'h1, "commit pending");
  wait_status(32'h1 << STATUS_COMMIT_WAIT, 32'h1 << STATUS_COMMIT_WAIT, 500.0, "commit held by the core");
  bus_write(REG_MAP, 32'h0_0001, RESP_ERROR);
  bus_write(REG_MAP + 12'h00C, 32'hF_FFFF, RESP_ERROR);
  bus_write(REG_COMMIT, 32'h1, RESP_ERROR);
  bus_expect(REG_MAP, 32'hF_FFFF, {12'd0, map_slice(MAP_PAIR01, 0)}, "shadow map while pending");
  bus_expect(REG_MAP + 12'h00C, 32'hF_FFFF, {12'd0, map_slice(MAP_PAIR01, 3)}, "shadow map while pending");
  bus_expect(REG_COMMIT, 32'h7, 32'h1, "commit still pending");
  expect_active(MAP_LOW15, "active map while pending");

  wait_output_mf(FIRST_MF + 1, frame_ns(40) * 2.0 + 4000.0, "map change");
  wait_core(40);
  if (sb_choice() != MAP_PAIR01)
    fail($sformatf("multiframe %0d follows map %0d, the committed map %0d expected", sb_mf, sb_choice(), MAP_PAIR01));
  wait_commit_done("map change", 2000);
  expect_active(MAP_PAIR01, "after the map change");
  bus_expect(REG_STATUS, 32'h1 << STATUS_COMMIT_WAIT, 32'h0, "after the map change");

  // Slices 2 and 3 carry only fill
  wait_ns(3000.0);
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the map change");
  check_counters(counters_zero(), "counters after the map change");
endtask

// ----------------------------------------------------------------------------
// Commit swept across the multiframe boundary, one position a multiframe
// ----------------------------------------------------------------------------

task automatic run_mapsweep();
  int    steps;
  int    step_ps;
  int    first_offset_ps;
  int    mf;
  int    active;
  int    next_map;
  real   boundary_ns;
  real   lead_ns;
  real   commit_ns;
  real   arrival_ns [32];
  int    taken [32];
  logic [31:0] data;
  int    resp;

  if (!$value$plusargs("steps=%d", steps))
    steps = 8;
  if (!$value$plusargs("step_ps=%d", step_ps))
    step_ps = 1400;
  if (!$value$plusargs("first_ps=%d", first_offset_ps))
    first_offset_ps = -31000;
  if (steps > 32)
    steps = 32;
  watchdog_ns = 12000.0 + (2 * steps + 3) * 2.0 * frame_ns(76);

  bring_up(MAP_SWEEP_A);

  // One lane frequency for all four, so the lane that paces the output does
  // not drift against lane 3, from which the commit time is taken
  for (int g = 0; g < 4; g++)
    set_lane_ppm(g, -30);
  start_traffic(76, PATTERN_REGULAR, 0.0);
  wait_output_mf(FIRST_MF, 2.0 * frame_ns(76) + 2000.0, "sweep");

  // Delay from lane 3's word 4 before the multiframe end to the output start
  wait_lane_pos(3, am_position(2 * (FIRST_MF + 1)) - 4, 2.0 * frame_ns(76));
  boundary_ns = $realtime;
  wait_output_mf(FIRST_MF + 1, 4000.0, "sweep");
  lead_ns = log_start_ns[log_count - 1] - boundary_ns;
  note($sformatf("output start %0.1f ns after lane 3 is 4 words before the multiframe end", lead_ns));

  for (int step = 0; step < steps; step++) begin
    wait_commit_done("sweep", 2.0 * frame_ns(76));
    wait_core(40);
    active   = sb_choice();
    next_map = (active == MAP_SWEEP_A) ? MAP_SWEEP_B : MAP_SWEEP_A;
    write_shadow(next_map);

    // Next boundary that lane 3 has not reached yet
    mf = lane_pos[3] / (2 * FRAME_WORDS) + 1;
    if (lane_pos[3] > am_position(2 * mf) - 240)
      mf = mf + 1;
    wait_lane_pos(3, am_position(2 * mf) - 4, 2.0 * frame_ns(76));
    boundary_ns = $realtime;
    commit_ns   = boundary_ns + lead_ns + (first_offset_ps + step * step_ps) / 1000.0;
    if (commit_ns > $realtime)
      #(commit_ns - $realtime);
    @(negedge hclk);
    arrival_ns[step] = $realtime;
    sb_map_next = next_map;
    bus_transfer(1'b1, REG_COMMIT, 32'h1, 3'd2, data, resp, 1'b1);
    check_resp("swept COMMIT", resp, RESP_OKAY);
    wait_output_mf(mf, 4000.0, "sweep");
    if (trace_status)
      note($sformatf("lane reference %0.1f, target %0.1f, address phase %0.1f, start %0.1f ns",
                     boundary_ns, commit_ns, arrival_ns[step], log_start_ns[log_count - 1]));
    arrival_ns[step] = log_start_ns[log_count - 1] - arrival_ns[step];
    wait_core(40);
    taken[step] = 1;
    if (sb_choice() != next_map) begin
      taken[step] = 2;
      wait_output_mf(mf + 1, 2.0 * frame_ns(76) + 2000.0, "sweep");
      wait_core(40);
      if (sb_choice() != next_map)
        fail($sformatf("sweep step %0d: map %0d not active two multiframes after its commit", step, next_map));
    end
    note($sformatf("sweep step %0d: COMMIT address phase %0.1f ns before the output start of multiframe %0d, active from multiframe %0d",
                   step, arrival_ns[step], mf, mf + taken[step] - 1));
  end
  wait_commit_done("sweep", 2.0 * frame_ns(76));
  wait_core(40);
  expect_active(sb_choice(), "after the sweep");
  check_counters(counters_zero(), "counters after the sweep");
endtask

// ----------------------------------------------------------------------------
// Lock: single bit AM errors, three bad AMs, a lane without valid
// ----------------------------------------------------------------------------

task automatic run_lock();
  counters_t expected;
  int        restart_mf;
  watchdog_ns = 70000.0;
  bring_up(MAP_FULL80);

  // Parity and instance bit errors in the odd AM of the first multiframe
  lane_add_fault(0, 2 * FIRST_MF + 1, 43'h1 << 42);
  lane_add_fault(3, 2 * FIRST_MF + 1, 43'h1 << 40);
  // Three bad signatures in a row on lane 2
  for (int f = 0; f < 3; f++)
    lane_add_fault(2, 2 * FIRST_MF + 2 + f, 43'h1 << (5 + 11 * f));
  start_traffic(80, PATTERN_REGULAR, 0.0);

  wait_output_mf(FIRST_MF, 2.0 * frame_ns(80) + 2000.0, "lock");
  wait_output_mf(FIRST_MF + 1, 2.0 * frame_ns(80) + 2000.0, "single bit AM errors");
  wait_ns(1000.0);
  expected = counters_zero();
  expected.am_error[0] = 1;
  expected.am_error[2] = 1;
  expected.am_error[3] = 1;
  check_counters(expected, "single bit AM errors");
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after single bit AM errors");

  // Lanes 0 and 1 drop their words for longer than 8,192 core cycles
  wait_lane_pos(1, am_position(2 * FIRST_MF + 2) + 500, frame_ns(80));
  lane_drop(4'b0011);

  // Lane 2 loses lock at its third bad AM, then both relock
  wait_lane_pos(2, am_position(2 * FIRST_MF + 4) + 100, frame_ns(80));
  wait_ns(200.0);
  bus_expect(REG_STATUS, 32'h1 << 6, 32'h0, "lane 2 lost after three bad AMs");
  restart_mf = FIRST_MF + 3;
  wait_output_mf(restart_mf, 5.0 * frame_ns(80), "relock", 1);
  wait_ns(1000.0);
  expected = counters_zero();
  expected.lock_lost[0] = 1;
  expected.lock_lost[1] = 1;
  expected.lock_lost[2] = 1;
  expected.am_error[2]  = 2;
  expected.align_err    = -1;
  expected.skew_ovf     = -1;
  check_counters(expected, "after the relock");
  expect_skew_overflow("after lanes 0 and 1 time out");
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the relock");

  // Lanes 2 and 3 time out as well
  lane_drop(4'b1100);
  expected = counters_zero();
  expected.lock_lost[2] = 1;
  expected.lock_lost[3] = 1;
  expected.skew_ovf     = -1;
  check_counters(expected, "after lanes 2 and 3 time out");
  expect_skew_overflow("after lanes 2 and 3 time out");
endtask

// While silent lanes are still locked the output is running, so the buffers
// of the others fill and overflow at least once. A second overflow follows
// in Sync if their next even frame start comes before the timeout.
task automatic expect_skew_overflow(input string what);
  logic [31:0] data;
  bus_read(REG_SKEW_OVF, data);
  note($sformatf("%s: SKEW_OVF %0d", what, data));
  if (data < 1 || data > 2)
    fail($sformatf("%s: SKEW_OVF = %0d, 1 or 2 expected", what, data));
endtask

// Chosen lanes send no valid word for 600 ns more than the timeout, and their
// streams move on meanwhile. The other lanes fill their deskew buffers in the
// meantime, so skew overflows are counted too.
task automatic lane_drop(input logic [3:0] lanes);
  logic [31:0] lock_bits;
  lock_bits = {24'd0, lanes, 4'd0};
  for (int g = 0; g < 4; g++)
    if (lanes[g])
      lane_mode[g] = SEND_DROP;
  sb_restart_ok = 1'b1;
  wait_ns(8192.0 * core_period_ns - 200.0);
  bus_expect(REG_STATUS, lock_bits, lock_bits, "still locked before the timeout");
  sb_expect_stop(800);
  wait_ns(800.0);
  for (int g = 0; g < 4; g++)
    if (lanes[g])
      lane_mode[g] = SEND_ON;
  bus_expect(REG_STATUS, lock_bits | (32'h1 << STATUS_RUNNING), 32'h0, "lock lost after the timeout");
endtask

// ----------------------------------------------------------------------------
// Each lane reset alone, a stopped lane clock, a lane with the wrong instance
// ----------------------------------------------------------------------------

task automatic run_lane_reset();
  counters_t   expected;
  logic [31:0] data;
  logic [3:0]  locked;
  real         stopped_ns;
  int          missed;
  int          resp;
  watchdog_ns = 50000.0;
  bring_up(MAP_FULL80);
  start_traffic(80, PATTERN_REGULAR, 0.0);
  wait_output_mf(FIRST_MF, 2.0 * frame_ns(80) + 2000.0, "lane reset");
  wait_ns(1000.0);

  locked = 4'hF;
  for (int g = 0; g < 4; g++) begin
    if (g == 0)
      sb_expect_stop(64);
    @(negedge lclk[g]);
    if (g == 2) begin
      // The lane clock stops for 150 ns inside the reset. The source skips the
      // words it would have sent, so the lane comes back without skew
      lrst_n[g] = 1'b0;
      repeat (8) @(posedge lclk[g]);
      @(negedge lclk[g]);
      lane_run[g] = 1'b0;
      stopped_ns  = $realtime;
      wait_ns(150.0);
      lane_run[g] = 1'b1;
      missed = int'(($realtime - stopped_ns) / 1.506);
      lane_seek(g, lane_pos[g] + missed);
      fork
        repeat (8) @(posedge lclk[g]);
        repeat (16) @(posedge core_clk);
      join
      @(negedge lclk[g]);
      lrst_n[g] = 1'b1;
    end else begin
      if (g == 3)
        lane_instance[3] = 1;
      lane_reset_pulse(g);
    end
    locked[g] = 1'b0;

    // Access in the first bus cycle after the release
    @(negedge hclk);
    bus_transfer(1'b0, REG_STATUS, '0, 3'd2, data, resp, 1'b1);
    check_resp($sformatf("STATUS right after lane %0d reset", g), resp, RESP_OKAY);
    if (data[7:4] !== locked || data[STATUS_RUNNING] !== 1'b0)
      fail($sformatf("STATUS 0x%08h right after lane %0d reset, LOCK %b and not RUNNING expected", data, g, locked));
    wait_ns(500.0);
  end

  // Lane 3 locks to instance 1 and stays out of service
  wait_lane_pos(0, am_position(2 * FIRST_MF + 2) + 300, 2.0 * frame_ns(80));
  wait_status(32'h0007_FFFF, 32'h0002_64F7, 2000.0, "lane 3 on instance 1");
  expected = counters_zero();
  for (int g = 0; g < 4; g++)
    expected.lock_lost[g] = 1;
  expected.mismatch[3] = 1;
  check_counters(expected, "after the lane resets");

  // Lane 3 reset again carrying its own instance
  lane_instance[3] = 3;
  lane_reset_pulse(3);
  wait_output_mf(FIRST_MF + 2, 3.0 * frame_ns(80), "after the lane resets", 1);
  wait_ns(1500.0);
  expected = counters_zero();
  expected.lock_lost[3] = 1;
  check_counters(expected, "after lane 3 returns");
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the lane resets");

  am_error_resets();
  scan_mode_resets();
endtask

// Every lane gets a bad AM, and its reset is timed so that the core sees it
// from the cycle in which that AM is checked or up to two cycles earlier.
// The lane is no longer locked then, so no AM error may be counted. The
// three placements rotate over the lanes, one trial for each.
localparam int AM_RESET_CYCLES = 2;

task automatic am_error_resets();
  counters_t expected;
  int        frame;
  int        latest;
  int        cycles;
  if (!$value$plusargs("am_reset_cycles=%d", cycles))
    cycles = AM_RESET_CYCLES;
  watchdog_ns = watchdog_ns + 3.0 * 3.0 * frame_ns(80) + 10000.0;
  check_counters(counters_zero(), "before the resets against a bad AM");

  for (int trial = 0; trial < 3; trial++) begin
    latest = 0;
    for (int g = 0; g < 4; g++)
      if (lane_pos[g] > latest)
        latest = lane_pos[g];
    frame = latest / FRAME_WORDS + 1;
    if (am_position(frame) - latest < 100)
      frame = frame + 1;
    for (int g = 0; g < 4; g++)
      lane_add_fault(g, frame, 43'h1 << 17);
    fork
      am_reset_lane(0, frame, cycles - (trial + 0) % 3);
      am_reset_lane(1, frame, cycles - (trial + 1) % 3);
      am_reset_lane(2, frame, cycles - (trial + 2) % 3);
      am_reset_lane(3, frame, cycles - (trial + 3) % 3);
    join
    wait_status(32'h0000_00F0, 32'h0000_00F0, 3.0 * frame_ns(80), "relock after a reset against a bad AM");
  end

  wait_output_mf(sb_mf + 1, 3.0 * frame_ns(80), "after the resets against a bad AM", 1);
  wait_ns(1000.0);
  expected = counters_zero();
  for (int g = 0; g < 4; g++)
    expected.lock_lost[g] = 3;
  expected.skew_ovf  = -1;
  expected.align_err = -1;
  check_counters(expected, "after the resets against a bad AM");
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the resets against a bad AM");
endtask

// Counted from the first core edge after the lclk edge that writes the word
// following the AM, because that word completes the aligned AM. The check
// comes five core cycles after that edge and the reset's core view three
// cycles after the edge that samples it, so 2 lands on the check itself.
task automatic am_reset_lane(input int g, input int frame, input int cycles);
  while (lane_pos[g] <= am_position(frame) + 1)
    @(posedge lclk[g]);
  @(posedge lclk[g]);
  @(posedge core_clk);
  repeat (cycles) @(posedge core_clk);
  #0.1;
  sb_expect_stop(64);
  lane_reset_pulse(g);
endtask

// ----------------------------------------------------------------------------
// Lane 0 reset in scan mode, with an AM just after the release
// ----------------------------------------------------------------------------

// In scan mode the lane reset reaches the flops directly. After a release
// just after a core edge, the clear handshake (an lclk edge for the
// acknowledge, then two synchronizer stages and a flop in each clock) keeps
// every word captured before the fourth lclk edge out of the FIFO, and must
// let in the word of the sixth. An AM in the third word is therefore lost,
// and one in the sixth is found.
localparam int SCAN_LOST_WORD = 3;
localparam int SCAN_KEPT_WORD = 6;

task automatic scan_mode_resets();
  counters_t expected;
  watchdog_ns = watchdog_ns + 7.0 * frame_ns(80) + 10000.0;
  scan_mode = 1'b1;
  wait_ns(100.0);
  scan_reset_trial(SCAN_LOST_WORD);
  scan_reset_trial(SCAN_KEPT_WORD);
  scan_mode = 1'b0;

  // Lane 0 is locked, so the output restarts at this multiframe or the next
  wait_output_mf(lane_pos[0] / (2 * FRAME_WORDS), 3.0 * frame_ns(80), "after the scan-mode resets", 1);
  wait_ns(1000.0);
  expected = counters_zero();
  expected.lock_lost[0] = 2;
  expected.skew_ovf     = -1;
  expected.align_err    = -1;
  check_counters(expected, "after the scan-mode resets");
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the scan-mode resets");
endtask

task automatic scan_reset_trial(input int word);
  string what;
  int    frame;
  int    lock_frame;
  real   period_ns;
  real   core_edge_ns;
  real   lane_edge_ns;
  what      = $sformatf("scan-mode reset, AM in word %0d after the release", word);
  period_ns = real'(lane_period_fs[0]) / 1.0e6;
  frame     = lane_pos[0] / FRAME_WORDS + 1;
  if (am_position(frame) - lane_pos[0] < 200)
    frame = frame + 1;

  // Asserted about 18 words ahead of the AM's place, clear of both clocks
  wait_lane_pos(0, am_position(frame) - word - 18, frame_ns(80));
  quiet_time(0);
  sb_expect_stop(64);
  lrst_n[0] = 1'b0;
  fork
    repeat (16) @(posedge lclk[0]);
    repeat (16) @(posedge core_clk);
  join

  // A core edge less than 0.3 ns after or 0.35 ns before an lclk edge; the
  // release follows 0.55 ns after the core edge, so the next core edge comes
  // ahead of the next lclk edge
  forever begin
    @(posedge core_clk);
    core_edge_ns = $realtime;
    lane_edge_ns = lane_rise_ns[0];
    if (core_edge_ns - lane_edge_ns < 0.3)
      break;
    lane_edge_ns = lane_edge_ns + period_ns;
    if (lane_edge_ns - core_edge_ns < 0.35)
      break;
  end

  // The source moves by a few words, so that the AM is captured at the
  // chosen lclk edge after the release, with its signature inside one word
  if (lane_edge_ns > $realtime)
    #(lane_edge_ns + 0.05 - $realtime);
  lane_delay[0] = lane_delay[0] % 121;
  lane_seek(0, am_position(frame) - word + 1);
  #(core_edge_ns + 0.55 - $realtime);
  lrst_n[0] = 1'b1;

  lock_frame = (word == SCAN_LOST_WORD) ? frame + 2 : frame + 1;
  for (int f = frame + 1; f <= lock_frame; f++) begin
    wait_lane_pos(0, am_position(f) - 100, 2.0 * frame_ns(80));
    bus_expect(REG_STATUS, 32'h1 << 4, 32'h0, $sformatf("%s: LOCK before AM %0d", what, f - frame));
  end
  wait_lane_pos(0, am_position(lock_frame) + 200, frame_ns(80));
  bus_expect(REG_STATUS, 32'h1 << 4, 32'h1 << 4, $sformatf("%s: LOCK after AM %0d", what, lock_frame - frame));
  note($sformatf("%s: released %0.3f ns after an lclk edge, locked on AM %0d after it",
                 what, core_edge_ns + 0.55 - lane_edge_ns, lock_frame - frame));
endtask

// A time at least 0.2 ns from every rising edge of core_clk and lclk<g>,
// for a reset edge that reaches the flops without a synchronizer
task automatic quiet_time(input int g);
  real period_ns;
  period_ns = real'(lane_period_fs[g]) / 1.0e6;
  forever begin
    @(negedge core_clk);
    if ($realtime - lane_rise_ns[g] >= 0.2 && lane_rise_ns[g] + period_ns - $realtime >= 0.2)
      return;
  end
endtask

// ----------------------------------------------------------------------------
// Core reset alone in mid-traffic
// ----------------------------------------------------------------------------

task automatic run_core_reset();
  logic [31:0] data;
  int          resp;
  watchdog_ns = 80000.0;
  bring_up(MAP_FULL80);
  start_traffic(80, PATTERN_REGULAR, 20.0);
  wait_output_mf(FIRST_MF, 2.0 * frame_ns(80) + 2000.0, "core reset");
  wait_ns(500.0);

  // A commit left pending for the next multiframe
  commit_map(MAP_EVEN40);
  wait_status(32'h1 << STATUS_COMMIT_WAIT, 32'h1 << STATUS_COMMIT_WAIT, 500.0, "commit held before the core reset");

  sb_expect_stop(64);
  sb_map_current = -1;
  sb_map_next    = -1;
  @(negedge core_clk);
  core_rst_n = 1'b0;
  wait_ns(60.0);
  bus_expect(REG_COMMIT, 32'h0F, 32'h4, "COMMIT during the core reset");
  bus_write(REG_COMMIT, 32'h1, RESP_ERROR);
  bus_read(REG_STATUS, data, RESP_ERROR);
  bus_write(REG_SNAPSHOT, 32'h1, RESP_ERROR);
  bus_expect(REG_COMMIT, 32'h0F, 32'h4, "COMMIT after writes during the core reset");
  @(negedge core_clk);
  core_rst_n = 1'b1;

  // First bus cycle after the release: the core may still answer ERROR
  @(negedge hclk);
  bus_transfer(1'b0, REG_STATUS, '0, 3'd2, data, resp, 1'b1);
  if (resp == RESP_OKAY && (data[STATUS_MAP_VALID] !== 1'b0 || data[STATUS_RUNNING] !== 1'b0))
    fail($sformatf("STATUS 0x%08h right after the core reset", data));
  wait_core_ready("after the core reset");
  bus_expect(REG_STATUS, (32'h1 << STATUS_MAP_VALID) | (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_COMMIT_WAIT),
             32'h0, "map invalid after the core reset");
  for (int s = 0; s < 4; s++)
    bus_expect(REG_ACTIVE + 12'(4 * s), 32'hF_FFFF, 32'h0, "ACTIVE cleared by the core reset");
  bus_write(REG_COMMIT, 32'h4);
  bus_expect(REG_COMMIT, 32'h0F, 32'h8, "CANCELLED cleared");
  check_counters(counters_zero(), "counters after the core reset");
  stale_word_resets();

  // Lanes relock, but the output waits for a commit
  wait_status(32'h0000_00F0, 32'h0000_00F0, 3.0 * frame_ns(80), "relock after the core reset");
  wait_ns(1000.0);
  bus_expect(REG_STATUS, 32'h0007_FFFF, 32'h0000_E4FF, "stopped without a map");

  commit_now(MAP_FULL80, "after the core reset");
  wait_output_mf(FIRST_MF + 1, 2.0 * frame_ns(80) + 2000.0, "after the core reset", 2);
  wait_ns(1000.0);
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the core reset");
  check_counters(counters_zero(), "counters at the end");
endtask

// Three core resets, each with every lane held two words past an AM, one
// frame apart. The lanes may find that AM only in words sent before the
// reset, so each must stay unlocked until the second AM after it. The FIFO
// position moves by 8 of its 24 pointer steps a frame, so the held words sit
// at three different places in the entries.
task automatic stale_word_resets();
  int frame;
  int ahead;
  ahead = 0;
  for (int g = 0; g < 4; g++)
    if (lane_pos[g] > ahead)
      ahead = lane_pos[g];
  frame = ahead / FRAME_WORDS + 1;
  if (am_position(frame) - ahead < 40)
    frame = frame + 1;

  for (int trial = 0; trial < 4; trial++) begin
    for (int g = 0; g < 4; g++)
      lane_stop_pos[g] = am_position(frame + trial) + 2;
    for (int g = 0; g < 4; g++)
      wait_lane_pos(g, lane_stop_pos[g], frame_ns(80) + 1000.0);
    wait_ns(100.0);
    if (trial > 0)
      bus_expect(REG_STATUS, 32'h0000_00F0, 32'h0,
                 $sformatf("locked on the first AM after core reset %0d, seen only before it", trial));
    if (trial < 3) begin
      core_reset_pulse();
      wait_core_ready("core reset with the lanes held");
    end
    for (int g = 0; g < 4; g++)
      lane_stop_pos[g] = 32'h7FFF_FFFF;
  end
endtask

// ----------------------------------------------------------------------------
// Bus reset across the commit handshake, bus errors, reset while pending
// ----------------------------------------------------------------------------

task automatic run_bus_reset();
  int          previous;
  int          next_map;
  int          found;
  int          outcome [16];
  logic [79:0] value;
  logic [31:0] data;
  int          resp;
  watchdog_ns = 40000.0;
  bring_up(MAP_FULL80);

  // Reset asserted in each cycle after the COMMIT write
  previous = MAP_FULL80;
  for (int cycle = 1; cycle <= 16; cycle++) begin
    next_map = (previous == MAP_EVEN40) ? MAP_ODD40 : MAP_EVEN40;
    write_shadow(next_map);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = REG_COMMIT;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    bus_idle();
    hwdata = 32'h1;
    repeat (cycle - 1) @(negedge hclk);
    bus_reset_pulse(8, 1'b1);
    bus_write_read(REG_MAP + 12'h004, 32'h5_A5A5, "write and read-back after the bus reset");
    bus_expect(REG_MAP, 32'hF_FFFF, 32'h0, "shadow map reset");
    wait_ns(200.0);
    read_active(found, value);
    if (found != previous && found != next_map)
      fail($sformatf("bus reset %0d cycles after COMMIT: active map %020h is neither the old nor the new one",
                     cycle, value));
    bus_expect(REG_COMMIT, 32'h0F, 32'h8, "COMMIT after the bus reset");
    bus_expect(REG_STATUS, 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, "map valid after the bus reset");
    outcome[cycle - 1] = (found == next_map);
    previous = found;
  end
  note($sformatf("bus reset sweep, new map taken (1) per cycle after COMMIT: %p", outcome));

  // Bus errors change nothing
  write_shadow(MAP_SPREAD40);
  bus_read(12'h008, data, RESP_ERROR);
  bus_write(12'h020, 32'h1, RESP_ERROR);
  bus_read(12'h100, data, RESP_ERROR);
  bus_write(12'hFFC, 32'h1, RESP_ERROR);
  bus_transfer(1'b1, REG_MAP, 32'h1, 3'd1, data, resp);
  check_resp("halfword write", resp, RESP_ERROR);
  bus_transfer(1'b1, REG_MAP, 32'h1, 3'd0, data, resp);
  check_resp("byte write", resp, RESP_ERROR);
  bus_transfer(1'b0, REG_STATUS, '0, 3'd1, data, resp);
  check_resp("halfword read", resp, RESP_ERROR);
  bus_write(REG_MAP + 12'h002, 32'h1, RESP_ERROR);
  bus_read(REG_STATUS + 12'h001, data, RESP_ERROR);
  bus_write(REG_COMMIT + 12'h002, 32'h1, RESP_ERROR);
  bus_expect(REG_MAP, 32'hF_FFFF, {12'd0, map_slice(MAP_SPREAD40, 0)}, "shadow map after bus errors");
  bus_expect(REG_COMMIT, 32'h7, 32'h0, "no commit from a bad write");
  bus_write(REG_ID, 32'h0);
  bus_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

  // IDLE and BUSY transfers end OKAY with no wait state
  for (int kind = 0; kind < 2; kind++) begin
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = REG_STATUS;
    htrans = (kind == 0) ? 2'b00 : 2'b01;
    @(negedge hclk);
    bus_idle();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("%s transfer: hreadyout %b hresp %b", kind == 0 ? "IDLE" : "BUSY", hreadyout, hresp));
  end

  // Bus reset while the core holds a commit for the next multiframe
  commit_now(MAP_FULL80, "before traffic");
  start_traffic(80, PATTERN_REGULAR, 20.0);
  wait_output_mf(FIRST_MF, 2.0 * frame_ns(80) + 2000.0, "bus reset");
  wait_ns(500.0);
  commit_map(MAP_SWEEP_A);
  sb_map_next = MAP_SWEEP_A;
  set_rate(76);
  wait_status(32'h1 << STATUS_COMMIT_WAIT, 32'h1 << STATUS_COMMIT_WAIT, 500.0, "commit held before the bus reset");
  wait_ns(1000.0);
  @(negedge hclk);
  bus_reset_pulse(8);
  bus_write_read(REG_MAP + 12'h008, 32'hA_5A5A, "write and read-back after the bus reset in traffic");
  bus_expect(REG_STATUS, (32'h1 << STATUS_COMMIT_WAIT) | 32'hFF, (32'h1 << STATUS_COMMIT_WAIT) | 32'hFF,
             "commit still held after the bus reset");
  wait_output_mf(FIRST_MF + 1, 2.0 * frame_ns(76) + 2000.0, "bus reset");
  wait_core(40);
  if (sb_choice() != MAP_SWEEP_A)
    fail($sformatf("multiframe %0d follows map %0d after a bus reset, %0d expected", sb_mf, sb_choice(), MAP_SWEEP_A));
  wait_ns(500.0);
  expect_active(MAP_SWEEP_A, "after the bus reset in traffic");
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the bus reset in traffic");
  check_counters(counters_zero(), "counters after the bus reset");
endtask

// ----------------------------------------------------------------------------
// Minimum-length resets from a random start, swept across transfers
// ----------------------------------------------------------------------------

task automatic run_min_reset();
  logic [31:0] data;
  logic [31:0] again;
  int          resp;
  watchdog_ns = 50000.0;
  bring_up(MAP_FULL80);
  start_traffic(80, PATTERN_REGULAR, 0.0);
  wait_output_mf(FIRST_MF, 2.0 * frame_ns(80) + 2000.0, "min reset");
  wait_ns(300.0);

  // Lane 1 reset edge swept across a FIFO word transfer in 0.5 ns steps
  sb_expect_stop(64);
  for (int step = 0; step < 12; step++) begin
    @(posedge lclk[1]);
    #(0.5 * step);
    lane_reset_pulse(1);
    wait_ns(60.0);
  end

  // Core reset edge swept across a lane word transfer
  for (int step = 0; step < 4; step++) begin
    @(posedge lclk[0]);
    #(0.25 + 0.5 * step);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ns(80.0);
  end
  sb_map_current = -1;

  // Core reset edge swept across a bus-to-core request
  for (int step = 0; step < 12; step++) begin
    wait_core_ready("core reset sweep");
    fork
      begin
        bus_transfer(1'b0, REG_STATUS, '0, 3'd2, data, resp);
      end
      begin
        @(negedge hclk);
        @(posedge hclk);
        #(1.0 * step);
        core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait_ns(100.0);
  end

  // Bus reset edge swept across a bus-to-core request
  for (int step = 0; step < 8; step++) begin
    wait_core_ready("bus reset sweep");
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = REG_STATUS;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    @(negedge hclk);
    bus_idle();
    repeat (step) @(negedge hclk);
    bus_reset_pulse(8);
    bus_transfer(1'b0, REG_COMMIT, '0, 3'd2, data, resp, 1'b1);
    check_resp("COMMIT read in the first cycle after a bus reset", resp, RESP_OKAY);
    bus_read(REG_STATUS, data);
    bus_read(REG_STATUS, again);
    if (data !== again)
      fail($sformatf("STATUS reads 0x%08h then 0x%08h after a bus reset in a request", data, again));
  end

  // Everything relocks and the output restarts on a new commit
  commit_now(MAP_FULL80, "after the reset sweeps");
  wait_output_mf(FIRST_MF + 1, 3.0 * frame_ns(80) + 2000.0, "after the reset sweeps", 2);
  wait_ns(1000.0);
  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the reset sweeps");
  check_counters(counters_zero(), "counters after the reset sweeps");
endtask

// ----------------------------------------------------------------------------
// Idle: clocks running, no valid data, bus quiet
// ----------------------------------------------------------------------------

task automatic run_idle();
  real idle_start;
  watchdog_ns = 20000.0;
  bring_up(MAP_FULL80);
  wait_ns(200.0);
  idle_start = $realtime;
  $display("FIGURE idle_start_ns %0d", int'(idle_start));
  wait_ns(5000.0);
  $display("FIGURE idle_end_ns %0d", int'($realtime));
  if (sb_output_cycles != 0)
    fail("output cycles without lane data");
  bus_expect(REG_STATUS, 32'h0007_00FF, 32'h1 << STATUS_MAP_VALID, "STATUS when idle");
  check_counters(counters_zero(), "counters when idle");
endtask

// ----------------------------------------------------------------------------
// Dispatch and end
// ----------------------------------------------------------------------------

task automatic run_test();
  case (test_name)
    "workload":    run_workload();
    "rate200":     run_rate(40, MAP_SPREAD40);
    "rate300":     run_rate(60, MAP_SPREAD60);
    "mapchange":   run_mapchange();
    "mapsweep":    run_mapsweep();
    "lock":        run_lock();
    "lane_reset":  run_lane_reset();
    "core_reset":  run_core_reset();
    "bus_reset":   run_bus_reset();
    "min_reset":   run_min_reset();
    "idle":        run_idle();
    default:       fail($sformatf("unknown test %s", test_name));
  endcase
endtask

task automatic finish_test();
  for (int n = 0; n < log_count; n++)
    note($sformatf("multiframe %0d: map %0d, start %0.1f ns, %s, latency %0d",
                   log_mf[n], log_map[n], log_start_ns[n],
                   log_complete[n] ? "whole" : "cut", log_latency[n]));
  note($sformatf("%0d output cycles, %0d words checked, %0d bus transfers (%0d ERROR, %0d waits at most)",
                 sb_output_cycles, sb_words_checked, bus_transfers, bus_errors_seen, bus_max_waits));
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors", errors);
  $finish;
endtask
