// ============================================================================
// fxr_lane_tb.sv : self-checking bench of the lane partition
// ============================================================================

`timescale 1ns/1ps

module fxr_lane_tb;

  // ==========================================================================
  // Frame format and limits
  // ==========================================================================
  localparam integer FRAME_WORDS  = 4112;
  localparam integer HEADER_WORDS = 8;
  localparam integer PACKED_WORDS = 5130;
  localparam [39:0]  SIGNATURE    = 40'h3A_C5F6_2897;
  localparam integer IDLE_LIMIT   = 8192;
  localparam integer RESET_EDGES  = 16;
  localparam integer SYNC_STAGES  = 2;
  localparam integer FRAME_SLOTS  = 256;
  localparam integer BURST_LIMIT  = 24;

  // Checking windows, in core cycles
  localparam integer LOCK_LATENCY   = 64;
  localparam integer LOSS_LATENCY   = 12;
  localparam integer RESET_SETTLE   = 8;
  localparam integer IDLE_SLACK     = 48;
  localparam integer CORE_RESTART   = 300;

  // Fault kinds of an AM
  localparam integer FAULT_NONE      = 0;
  localparam integer FAULT_SIGNATURE = 1;
  localparam integer FAULT_INSTANCE  = 2;
  localparam integer FAULT_PARITY    = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         lclk       = 1'b0;
  logic         lrst_n     = 1'b0;
  logic [159:0] lane_data  = '0;
  logic         lane_valid = 1'b0;
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [3:0]   scan_in    = 4'd0;
  wire  [127:0] pk_data;
  wire          pk_valid;
  wire          pk_sof;
  wire          pk_odd;
  wire          st_lock;
  wire  [1:0]   st_instance;
  wire          st_am_error;
  wire          st_lock_lost;
  wire  [3:0]   scan_out;

  fxr_lane dut (
    .lclk         (lclk),
    .lrst_n       (lrst_n),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pk_data      (pk_data),
    .pk_valid     (pk_valid),
    .pk_sof       (pk_sof),
    .pk_odd       (pk_odd),
    .st_lock      (st_lock),
    .st_instance  (st_instance),
    .st_am_error  (st_am_error),
    .st_lock_lost (st_lock_lost),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Random numbers and failure
  // ==========================================================================
  int unsigned random_state = 32'h1234_5678;
  int unsigned run_seed     = 32'd1;
  string       test_name    = "basic";

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic integer random_below(input integer limit);
    return integer'(next_random() % unsigned'(limit));
  endfunction

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
    $fatal(1, "bench stopped on the first failure");
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_period   = 1.0;
  real lane_period   = 1.506;
  bit  clocks_ready  = 1'b0;
  bit  lane_clock_on = 1'b1;
  real watchdog_ns   = 400000.0;

  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // The lane clock stops low, after finishing its cycle
  initial begin : lane_clock
    wait (clocks_ready);
    #(lane_period * real'(random_below(1000)) / 1000.0);
    forever begin
      wait (lane_clock_on);
      #(lane_period / 2.0) lclk = 1'b1;
      #(lane_period / 2.0) lclk = 1'b0;
    end
  end

  // ==========================================================================
  // Frame content
  // ==========================================================================
  bit [1:0] frame_instance [FRAME_SLOTS];
  bit       frame_parity   [FRAME_SLOTS];
  integer   frame_fault    [FRAME_SLOTS];
  bit       frame_noise    [FRAME_SLOTS];
  bit       frame_decoy    [FRAME_SLOTS];
  integer   frame_stream   [FRAME_SLOTS];
  realtime  frame_am_time  [FRAME_SLOTS];
  realtime  frame_sof_time [FRAME_SLOTS];
  bit       frame_am_seen  [FRAME_SLOTS];

  function automatic logic [127:0] packed_word(input integer frame, input integer index);
    int unsigned base;
    base = mix(run_seed ^ (unsigned'(frame) * 32'h9E37_79B9)) ^ (unsigned'(index) << 2);
    return {mix(base + 3), mix(base + 2), mix(base + 1), mix(base)};
  endfunction

  function automatic logic [159:0] noise_word(input integer frame, input integer word);
    int unsigned base;
    base = mix(run_seed ^ 32'hA5A5_0000 ^ (unsigned'(frame) << 4) ^ unsigned'(word));
    return {mix(base + 4), mix(base + 3), mix(base + 2), mix(base + 1), mix(base)};
  endfunction

  function automatic logic [159:0] payload_slice(input integer frame, input integer word);
    integer       first_bit;
    integer       index;
    logic [255:0] pair;
    first_bit = 160 * (word - HEADER_WORDS);
    index     = first_bit / 128;
    pair      = {packed_word(frame, index + 1), packed_word(frame, index)};
    pair      = pair >> (first_bit % 128);
    return pair[159:0];
  endfunction

  // Aligned word of a frame, with the AM fault of that frame applied
  function automatic logic [159:0] aligned_word(input integer frame, input integer word);
    logic [159:0] value;
    integer       slot;
    integer       flip;
    slot = frame % FRAME_SLOTS;
    if (word >= HEADER_WORDS)
      return payload_slice(frame, word);
    value = frame_noise[slot] ? noise_word(frame, word) : '0;
    if (word == 0 && frame_decoy[slot])
      value[89:50] = SIGNATURE;
    if (word == 0) begin
      value[39:0]  = SIGNATURE;
      value[41:40] = frame_instance[slot];
      value[42]    = frame_parity[slot];
      flip = integer'(mix(run_seed + unsigned'(frame)) % 40);
      case (frame_fault[slot])
        FAULT_SIGNATURE: value[flip]          = ~value[flip];
        FAULT_INSTANCE:  value[40 + flip % 2] = ~value[40 + flip % 2];
        FAULT_PARITY:    value[42]            = ~value[42];
        default:         ;
      endcase
    end
    return value;
  endfunction

  // ==========================================================================
  // Lane stream
  // ==========================================================================
  bit           stream_on        = 1'b0;
  integer       stream_number    = 0;
  integer       stream_offset    = 0;
  integer       forced_offset    = -1;
  integer       forced_tags      = -1;
  bit           tail_mark        = 1'b0;
  bit           head_mark        = 1'b0;
  integer       stream_instance  = 0;
  bit           instance_changes = 1'b0;
  bit           stream_parity    = 1'b0;
  bit           stream_noise     = 1'b0;
  integer       preamble_left    = 0;
  integer       next_frame       = 0;
  integer       current_frame    = -1;
  integer       current_word     = 0;
  logic [159:0] previous_aligned = '0;
  bit           am_in_next_word  = 1'b0;
  integer       am_next_frame    = -1;
  bit           sof_in_next_word = 1'b0;
  integer       fault_plan [$];

  // Valid pattern: a bucket of N/80 words a cycle holding at most the burst limit
  integer       rate_slots       = 80;
  integer       send_percent     = 100;
  integer       bucket           = 0;
  bit           lane_gap         = 1'b0;

  // What the word on the pins carries
  bit           driven_am        = 1'b0;
  integer       driven_am_frame  = -1;
  bit           driven_sof       = 1'b0;

  // Reset release is done by the driver, so the first word follows at once
  bit           lane_release     = 1'b0;
  realtime      lane_release_time = 0.0;

  function automatic void start_stream();
    stream_number    = stream_number + 1;
    stream_on        = 1'b1;
    stream_offset    = forced_offset >= 0 ? forced_offset : random_below(160);
    if (instance_changes)
      stream_instance = random_below(4);
    stream_parity    = next_random() % 2 == 1;
    if (forced_tags >= 0) begin
      stream_instance = forced_tags % 4;
      stream_parity   = forced_tags / 4 == 1;
    end
    preamble_left    = 100 + random_below(60);
    previous_aligned = {next_random(), next_random(), next_random(), next_random(), next_random()};
    current_frame    = -1;
    current_word     = 0;
    am_in_next_word  = 1'b0;
    sof_in_next_word = 1'b0;
  endfunction

  function automatic void begin_frame();
    integer slot;
    current_frame = next_frame;
    next_frame    = next_frame + 1;
    current_word  = 0;
    slot = current_frame % FRAME_SLOTS;
    frame_instance[slot] = stream_instance[1:0];
    frame_parity[slot]   = stream_parity;
    frame_noise[slot]    = stream_noise;
    frame_stream[slot]   = stream_number;
    frame_am_seen[slot]  = 1'b0;
    frame_fault[slot]    = FAULT_NONE;
    if (fault_plan.size() > 0)
      frame_fault[slot] = fault_plan.pop_front();

    // A second signature later in the same lane word must lose to the true
    // one. It is kept out of faulty AMs, where a hunt could confirm on it.
    frame_decoy[slot] = stream_noise && frame_fault[slot] == FAULT_NONE && stream_offset <= 70;
    stream_parity = ~stream_parity;
  endfunction

  function automatic logic [159:0] next_aligned();
    logic [159:0] value;
    if (preamble_left > 0) begin
      preamble_left = preamble_left - 1;
      return {next_random(), next_random(), next_random(), next_random(), next_random()};
    end
    if (current_frame < 0 || current_word == FRAME_WORDS)
      begin_frame();
    value = aligned_word(current_frame, current_word);
    current_word = current_word + 1;
    return value;
  endfunction

  function automatic bit valid_slot();
    bucket = bucket + rate_slots;
    if (bucket > 80 * BURST_LIMIT)
      bucket = 80 * BURST_LIMIT;
    if (bucket < 80 || lane_gap)
      return 1'b0;
    if (random_below(100) >= send_percent)
      return 1'b0;
    bucket = bucket - 80;
    return 1'b1;
  endfunction

  task automatic drive_lane_word();
    logic [159:0] aligned;
    logic [319:0] joined;
    driven_am  = 1'b0;
    driven_sof = 1'b0;
    if (lane_release) begin
      lane_release      = 1'b0;
      lrst_n            = 1'b1;
      lane_release_time = $realtime;
      start_stream();
    end
    if (!lrst_n || !stream_on || !valid_slot()) begin
      lane_valid = !lrst_n ? next_random() % 2 == 1 : 1'b0;
      lane_data  = {next_random(), next_random(), next_random(), next_random(), next_random()};
      return;
    end
    if (am_in_next_word) begin
      am_in_next_word = 1'b0;
      driven_am       = 1'b1;
      driven_am_frame = am_next_frame;
    end
    if (sof_in_next_word) begin
      sof_in_next_word = 1'b0;
      driven_sof       = 1'b1;
    end
    aligned = next_aligned();
    if (preamble_left == 0 && current_word == HEADER_WORDS + 1) begin
      // Bits 0 to 127 of the payload make its first packed word
      if (stream_offset + 128 <= 160)
        driven_sof = 1'b1;
      else
        sof_in_next_word = 1'b1;
    end
    if (preamble_left == 0 && current_word == 1) begin
      // Bits 0 to 42 of the frame decide the AM
      if (stream_offset + 43 <= 160) begin
        driven_am       = 1'b1;
        driven_am_frame = current_frame;
      end else begin
        am_in_next_word = 1'b1;
        am_next_frame   = current_frame;
      end
    end
    joined           = {aligned, previous_aligned};
    lane_data        = joined[160 - stream_offset +: 160];
    if (tail_mark)
      lane_data[159:130] = SIGNATURE[29:0];
    if (head_mark && preamble_left > 0)
      lane_data[9:0] = SIGNATURE[39:30];
    lane_valid       = 1'b1;
    previous_aligned = aligned;
  endtask

  always @(negedge lclk) drive_lane_word();

  // ==========================================================================
  // Expectations
  // ==========================================================================
  // Relock window: the candidate AM is the first captured at or after
  // relock_earliest, and no later than the first captured at or after
  // relock_latest
  realtime relock_earliest = 0.0;
  realtime relock_latest   = 0.0;

  bit      loss_armed      = 1'b0;
  realtime loss_maybe_until = -1.0;
  realtime loss_from       = 0.0;
  realtime loss_until      = 0.0;
  string   loss_reason     = "";
  integer  losses_expected = 0;
  integer  losses_seen     = 0;

  integer  am_errors_armed    = 0;
  realtime am_error_until     = 0.0;
  integer  am_errors_expected = 0;
  integer  am_errors_seen     = 0;
  integer  bad_am_run         = 0;

  integer  last_am_frame   = -1;
  realtime last_word_time  = 0.0;

  task automatic arm_loss(input realtime earliest, input realtime latest, input string reason);
    if (loss_armed)
      fail($sformatf("a second loss armed (%s) while one is pending (%s)", reason, loss_reason));
    loss_armed      = 1'b1;
    loss_from       = earliest;
    loss_until      = latest;
    loss_reason     = reason;
    losses_expected = losses_expected + 1;
  endtask

  // AM bookkeeping on the capture edge
  always @(posedge lclk) begin
    integer slot;
    if (lrst_n && lane_valid)
      last_word_time = $realtime;
    if (lrst_n && lane_valid && driven_sof)
      frame_sof_time[current_frame % FRAME_SLOTS] = $realtime;
    if (lrst_n && lane_valid && driven_am) begin
      slot = driven_am_frame % FRAME_SLOTS;
      frame_am_time[slot] = $realtime;
      frame_am_seen[slot] = 1'b1;
      last_am_frame       = driven_am_frame;
      if (st_lock === 1'b1 && !loss_armed && core_rst_n) begin
        if (frame_fault[slot] != FAULT_NONE) begin
          am_errors_armed    = am_errors_armed + 1;
          am_errors_expected = am_errors_expected + 1;
          am_error_until     = $realtime + LOCK_LATENCY * core_period;
          bad_am_run         = bad_am_run + 1;
          if (bad_am_run == 3) begin
            bad_am_run = 0;
            arm_loss($realtime, $realtime + LOCK_LATENCY * core_period, "three AM errors in a row");
            relock_earliest = $realtime + 0.001;
            relock_latest   = $realtime + 0.001;
          end
        end else begin
          bad_am_run = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================
  // Clock edges seen while each reset is low
  integer  lane_edges_low      = 0;
  integer  core_edges_low      = 0;
  integer  core_edges_in_reset = 0;

  bit      checking         = 1'b0;
  bit      core_in_reset    = 1'b1;
  integer  core_reset_age   = 0;
  bit      lock_at_core_reset = 1'b0;
  bit      lock_at_lane_reset = 1'b0;
  integer  after_release    = 0;
  bit      was_locked       = 1'b0;
  bit      was_am_error     = 1'b0;
  bit      was_lock_lost    = 1'b0;
  bit      locked_before    = 1'b0;
  bit      pulse_due        = 1'b0;
  bit      fall_due         = 1'b0;
  integer  locks_seen       = 0;
  integer  expect_frame     = -1;
  integer  expect_word      = 0;
  integer  words_checked    = 0;
  integer  frames_checked   = 0;
  integer  lock_instance    = 0;
  integer  instance_due     = 0;
  real     latency_worst    = 0.0;

  // Core edge on which a reset port low clears the core flops
  function automatic integer reset_edge();
    return scan_mode ? 1 : SYNC_STAGES + 1;
  endfunction

  task automatic check_lock_rise();
    integer confirm;
    integer candidate;
    integer slot;
    integer earlier;
    confirm = last_am_frame;
    if (confirm < 1)
      fail("lock before two AMs were sent");
    slot      = confirm % FRAME_SLOTS;
    candidate = confirm - 1;
    earlier   = confirm - 2;
    if ($realtime - frame_am_time[slot] > LOCK_LATENCY * core_period)
      fail($sformatf("lock %0.1f ns after the last AM (frame %0d)", $realtime - frame_am_time[slot], confirm));
    if (frame_fault[slot] != FAULT_NONE)
      fail($sformatf("lock on the faulty AM of frame %0d", confirm));
    if (frame_stream[candidate % FRAME_SLOTS] != frame_stream[slot] || !frame_am_seen[candidate % FRAME_SLOTS])
      fail($sformatf("lock at frame %0d without a candidate AM of the same stream", confirm));
    if (frame_fault[candidate % FRAME_SLOTS] != FAULT_NONE)
      fail($sformatf("lock on the faulty candidate AM of frame %0d", candidate));
    if (frame_am_time[candidate % FRAME_SLOTS] < relock_earliest)
      fail($sformatf("candidate AM of frame %0d came before the lane could hunt", candidate));
    if (earlier >= 0 && frame_stream[earlier % FRAME_SLOTS] == frame_stream[slot] && frame_am_seen[earlier % FRAME_SLOTS]
        && frame_am_time[earlier % FRAME_SLOTS] >= relock_latest && frame_fault[earlier % FRAME_SLOTS] == FAULT_NONE)
      fail($sformatf("lock at frame %0d, one frame late: the AM of frame %0d was missed", confirm, earlier));
    if (st_instance !== frame_instance[slot])
      fail($sformatf("st_instance %0d, frame carries %0d", st_instance, frame_instance[slot]));
    lock_instance = frame_instance[slot];
    expect_frame  = confirm;
    expect_word   = 0;
    locks_seen    = locks_seen + 1;
    bad_am_run    = 0;
    $display("[%0.1f ns] lock at frame %0d, offset %0d, instance %0d", $realtime, confirm, stream_offset, lock_instance);
  endtask

  task automatic check_packed_word();
    integer       slot;
    logic [127:0] expected;
    if (expect_frame < 0)
      fail("pk_valid with no frame expected");
    slot     = expect_frame % FRAME_SLOTS;
    expected = packed_word(expect_frame, expect_word);
    if (pk_data !== expected)
      fail($sformatf("frame %0d word %0d: pk_data %h, expected %h", expect_frame, expect_word, pk_data, expected));
    if (pk_sof !== (expect_word == 0))
      fail($sformatf("frame %0d word %0d: pk_sof %b", expect_frame, expect_word, pk_sof));
    if (expect_word == 0 && ($realtime - frame_sof_time[slot]) / core_period > latency_worst)
      latency_worst = ($realtime - frame_sof_time[slot]) / core_period;
    if (pk_odd !== frame_parity[slot])
      fail($sformatf("frame %0d word %0d: pk_odd %b, frame parity %b", expect_frame, expect_word, pk_odd, frame_parity[slot]));
    words_checked = words_checked + 1;
    expect_word   = expect_word + 1;
    if (expect_word == PACKED_WORDS) begin
      frames_checked = frames_checked + 1;
      expect_frame   = expect_frame + 1;
      expect_word    = 0;
      if (frame_stream[expect_frame % FRAME_SLOTS] != frame_stream[slot])
        expect_frame = -1;
    end
  endtask

  task automatic check_outputs();
    // Core reset: all outputs low once the synchronizer has passed it
    if (!core_rst_n) begin
      core_in_reset  = 1'b1;
      core_reset_age = core_reset_age + 1;

      // Both edges of a reset pass two synchronizer stages first, so st_lock
      // clears on the third core edge, or on the first one in scan mode
      if (core_reset_age == 1)
        lock_at_core_reset = was_locked;
      if (checking && !scan_mode && lock_at_core_reset && core_edges_in_reset <= SYNC_STAGES && st_lock !== 1'b1)
        fail("the core reset acted before its synchronizer");
      if (checking && lock_at_core_reset && core_edges_in_reset >= reset_edge() && st_lock !== 1'b0)
        fail($sformatf("st_lock still high %0d core edges into the core reset", core_edges_in_reset));

      after_release  = 0;
      if (loss_armed)
        losses_expected = losses_expected - 1;
      am_errors_expected = am_errors_expected - am_errors_armed;
      loss_armed      = 1'b0;
      am_errors_armed = 0;
      expect_frame    = -1;
      pulse_due       = 1'b0;
      fall_due        = 1'b0;
      lock_instance   = 0;
      instance_due    = 0;
      if (checking && core_reset_age >= RESET_SETTLE
          && (pk_valid !== 1'b0 || st_lock !== 1'b0 || st_am_error !== 1'b0 || st_lock_lost !== 1'b0))
        fail("outputs not low while the core is in reset");
      locked_before = 1'b0;
      was_locked    = 1'b0;
      was_am_error  = 1'b0;
      was_lock_lost = 1'b0;
      return;
    end
    core_reset_age = 0;
    if (core_in_reset) begin
      after_release = after_release + 1;
      if (after_release >= RESET_SETTLE)
        core_in_reset = 1'b0;
    end
    if (!checking)
      return;

    // Known values
    if ($isunknown({pk_valid, st_lock, st_am_error, st_lock_lost}))
      fail("X or Z on a control output");
    if (st_lock && $isunknown(st_instance))
      fail("X or Z on st_instance while locked");
    if (pk_valid && $isunknown({pk_sof, pk_odd, pk_data}))
      fail("X or Z on a packed word");

    if (!lrst_n && !scan_mode && lock_at_lane_reset && core_edges_low <= SYNC_STAGES && st_lock !== 1'b1)
      fail("the lane reset reached the core before its synchronizer");
    if (!lrst_n && lock_at_lane_reset && core_edges_low >= reset_edge() && st_lock !== 1'b0)
      fail($sformatf("st_lock still high %0d core edges into the lane reset", core_edges_low));

    // Pulses
    if (st_am_error && was_am_error)
      fail("st_am_error high for two cycles");
    if (st_lock_lost && was_lock_lost)
      fail("st_lock_lost high for two cycles");
    if (pk_valid && !st_lock)
      fail("pk_valid without st_lock");

    // Lock and loss, the pulse within a cycle of the fall
    if (st_lock && !was_locked)
      check_lock_rise();
    if (pulse_due && !st_lock_lost)
      fail("st_lock fell without st_lock_lost");
    if (fall_due && st_lock)
      fail("st_lock_lost while st_lock stays high");
    pulse_due = 1'b0;
    fall_due  = 1'b0;
    if (was_locked && !st_lock) begin
      expect_frame = -1;
      if (!st_lock_lost && !was_lock_lost)
        pulse_due = 1'b1;
    end
    if (st_lock_lost) begin
      if (st_lock)
        fall_due = 1'b1;
      else if (!was_locked && !locked_before)
        fail("st_lock_lost while not locked");
      if (!loss_armed && $realtime <= loss_maybe_until) begin
        loss_armed      = 1'b1;
        loss_from       = 0.0;
        loss_reason     = "lane reset while locking";
        losses_expected = losses_expected + 1;
      end
      if (!loss_armed)
        fail("unexpected loss of lock");
      if ($realtime < loss_from)
        fail($sformatf("loss of lock too early (%s)", loss_reason));
      loss_armed  = 1'b0;
      losses_seen = losses_seen + 1;
      $display("[%0.1f ns] lock lost: %s", $realtime, loss_reason);
    end
    if (loss_armed && $realtime > loss_until)
      fail($sformatf("lock not lost in time (%s)", loss_reason));

    // AM errors
    if (st_am_error) begin
      if (am_errors_armed == 0)
        fail("unexpected st_am_error");
      am_errors_armed = am_errors_armed - 1;
      am_errors_seen  = am_errors_seen + 1;
    end
    if (am_errors_armed > 0 && $realtime > am_error_until)
      fail("AM error not reported in time");

    // Status and data. Unlocked, st_instance holds the last locked instance,
    // and may take the next one up to two cycles ahead of st_lock.
    if (st_lock && st_instance !== lock_instance[1:0])
      fail($sformatf("st_instance changed to %0d while locked", st_instance));
    if (!st_lock && !core_in_reset && st_instance !== lock_instance[1:0]) begin
      instance_due = instance_due + 1;
      if (instance_due > 2)
        fail($sformatf("st_instance %0d while unlocked, the last lock had %0d", st_instance, lock_instance));
    end else begin
      instance_due = 0;
    end
    if (pk_valid)
      check_packed_word();

    locked_before = was_locked;
    was_locked    = st_lock;
    was_am_error  = st_am_error;
    was_lock_lost = st_lock_lost;
  endtask

  always @(negedge core_clk) check_outputs();

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  always @(posedge lclk) begin
    if (!lrst_n)
      lane_edges_low = lane_edges_low + 1;
  end

  always @(posedge core_clk) begin
    if (!lrst_n)
      core_edges_low = core_edges_low + 1;
    core_edges_in_reset = core_rst_n ? 0 : core_edges_in_reset + 1;
  end

  // Lane reset for the minimum count of running edges of both clocks
  task automatic lane_reset(input integer stop_after, input real stop_ns);
    lock_at_lane_reset = st_lock === 1'b1 && core_rst_n;
    if (lock_at_lane_reset)
      arm_loss($realtime, $realtime + LOSS_LATENCY * core_period, "lane reset");
    else
      loss_maybe_until = $realtime + LOSS_LATENCY * core_period;
    lrst_n         = 1'b0;
    stream_on      = 1'b0;
    fault_plan.delete();
    lane_edges_low = 0;
    core_edges_low = 0;
    if (stop_after >= 0) begin
      wait (lane_edges_low >= stop_after);
      lane_clock_on = 1'b0;
      #(stop_ns);
      if (st_lock !== 1'b0 || pk_valid !== 1'b0)
        fail("locked or reading while the lane clock is stopped in reset");
      lane_clock_on = 1'b1;
    end
    wait (lane_edges_low >= RESET_EDGES && core_edges_low >= RESET_EDGES);
    lane_release = 1'b1;
    wait (lrst_n);
    relock_earliest = lane_release_time;
    relock_latest   = lane_release_time;
  endtask

  task automatic core_reset(input integer cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * real'(random_below(1000)) / 1000.0);
    core_rst_n      = 1'b1;
    relock_earliest = $realtime;
    relock_latest   = $realtime + CORE_RESTART * core_period;
  endtask

  // Both resets from power-up at their minimum, released apart
  task automatic power_up();
    lrst_n     = 1'b0;
    core_rst_n = 1'b0;
    lane_edges_low = 0;
    core_edges_low = 0;
    fork
      begin
        repeat (RESET_EDGES) @(posedge core_clk);
        #(core_period * real'(random_below(1000)) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        wait (lane_edges_low >= RESET_EDGES && core_edges_low >= RESET_EDGES);
        lane_release = 1'b1;
        wait (lrst_n);
      end
    join
    checking        = 1'b1;
    relock_earliest = $realtime;
    relock_latest   = $realtime;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  function automatic real frame_ns();
    return real'(FRAME_WORDS) * lane_period * 80.0 / real'(rate_slots) * 100.0 / real'(send_percent);
  endfunction

  task automatic wait_lock();
    realtime limit;
    limit = $realtime + 5.0 * frame_ns() + 2000.0;
    while (!(st_lock === 1'b1 && was_locked)) begin
      @(negedge core_clk);
      if ($realtime > limit)
        fail("no lock within five frames");
    end
  endtask

  task automatic wait_words(input integer count);
    integer  target;
    realtime limit;
    target = words_checked + count;
    limit  = $realtime + real'(count) * 2.0 * frame_ns() / real'(PACKED_WORDS) + 2000.0;
    while (words_checked < target) begin
      @(negedge core_clk);
      if ($realtime > limit)
        fail($sformatf("only %0d of %0d packed words arrived", count - (target - words_checked), count));
    end
  endtask

  task automatic wait_frame_start();
    integer  frame;
    realtime limit;
    frame = next_frame;
    limit = $realtime + 2.0 * frame_ns() + 1000.0;
    while (next_frame == frame) begin
      @(negedge lclk);
      if ($realtime > limit)
        fail("the lane sends no frame");
    end
  endtask

  task automatic wait_loss();
    realtime limit;
    limit = $realtime + 2.0 * frame_ns() + 1000.0;
    while (losses_seen < losses_expected || st_lock !== 1'b0) begin
      @(negedge core_clk);
      if ($realtime > limit)
        fail("lock not lost");
    end
  endtask

  task automatic settle(input integer cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic expect_counts();
    if (loss_armed)
      fail($sformatf("loss of lock still expected (%s)", loss_reason));
    if (am_errors_armed != 0)
      fail("AM errors still expected");
    if (losses_seen != losses_expected)
      fail($sformatf("%0d losses of lock, expected %0d", losses_seen, losses_expected));
    if (am_errors_seen != am_errors_expected)
      fail($sformatf("%0d AM errors, expected %0d", am_errors_seen, am_errors_expected));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_basic();
    power_up();
    wait_lock();
    wait_words(2 * PACKED_WORDS + 100);
  endtask

  // 300G-like then 200G-like valid patterns, each across a frame boundary
  task automatic test_rates();
    rate_slots   = 60;
    send_percent = 85;
    stream_noise = 1'b1;
    power_up();
    wait_lock();
    wait_words(PACKED_WORDS + 700);
    rate_slots = 40;
    lane_reset(-1, 0.0);
    wait_lock();
    wait_words(PACKED_WORDS + 700);
    send_percent = 100;
    wait_words(1000);
  endtask

  // Single faults of each kind, two in a row, then three in a row
  task automatic test_am_errors();
    stream_noise = 1'b1;
    power_up();
    wait_lock();
    wait_words(200);
    fault_plan = '{FAULT_INSTANCE, FAULT_NONE, FAULT_PARITY, FAULT_SIGNATURE, FAULT_NONE,
                   FAULT_PARITY, FAULT_INSTANCE, FAULT_SIGNATURE};
    while (fault_plan.size() > 0)
      wait_frame_start();
    wait_loss();
    wait_lock();
    wait_words(PACKED_WORDS + 100);
    if (am_errors_seen != 6 || losses_seen != 1)
      fail($sformatf("%0d AM errors and %0d losses, expected 6 and 1", am_errors_seen, losses_seen));
  endtask

  // A gap just under the idle limit keeps lock, one over it loses lock
  task automatic test_idle_loss();
    realtime stop_time;
    power_up();
    wait_lock();
    wait_words(1500);
    lane_gap = 1'b1;
    settle(IDLE_LIMIT - 300);
    lane_gap = 1'b0;
    wait_words(1500);
    if (losses_seen != 0)
      fail("lock lost in a gap under the idle limit");
    lane_gap = 1'b1;
    @(negedge lclk);
    @(negedge lclk);
    stop_time = last_word_time;
    arm_loss(stop_time + IDLE_LIMIT * core_period,
             stop_time + (IDLE_LIMIT + IDLE_SLACK) * core_period, "idle lane");
    settle(IDLE_LIMIT + 2 * IDLE_SLACK);
    relock_earliest = $realtime;
    relock_latest   = $realtime;
    lane_gap = 1'b0;
    wait_lock();
    wait_words(1000);
  endtask

  // A random point of the stream, locked or still hunting
  task automatic random_point();
    if (random_below(3) == 0) begin
      #(real'(random_below(integer'(2.0 * frame_ns()))));
    end else begin
      wait_lock();
      wait_words(100 + random_below(4000));
    end
    #(core_period * real'(random_below(1000)) / 1000.0);
  endtask

  // Lane resets at the minimum length
  task automatic test_lane_reset();
    instance_changes = 1'b1;
    power_up();
    wait_lock();
    repeat (6) begin
      random_point();
      lane_reset(-1, 0.0);
    end
    wait_lock();
    wait_words(PACKED_WORDS + 50);
  endtask

  task automatic test_core_reset();
    power_up();
    wait_lock();
    repeat (4) begin
      random_point();
      core_reset(RESET_EDGES);
    end
    wait_lock();
    wait_words(PACKED_WORDS + 50);
  endtask

  // Faulty candidate or confirmation AMs, and frames at the edges of a word
  task automatic test_hunt();
    integer offsets [6] = '{0, 159, 117, 118, 120, 121};
    integer faults  [6] = '{FAULT_NONE, FAULT_PARITY, FAULT_INSTANCE, FAULT_SIGNATURE, FAULT_PARITY, FAULT_SIGNATURE};
    instance_changes = 1'b1;
    stream_noise     = 1'b1;
    forced_offset    = offsets[0];
    power_up();
    wait_lock();
    for (integer index = 1; index < 6; index = index + 1) begin
      wait_words(100 + random_below(2000));
      forced_offset = offsets[index];
      lane_reset(-1, 0.0);
      if (index < 4)
        fault_plan = '{FAULT_NONE, faults[index]};
      else
        fault_plan = '{faults[index]};
      wait_lock();
    end
    wait_words(500);

    // Every word before a lane reset ends with the head of a signature and
    // the first words after it start with the tail, so a hunt that joins
    // a word from before the reset to one after it finds a false marker
    forced_offset = 0;
    lane_reset(-1, 0.0);
    tail_mark = 1'b1;
    repeat (300) @(negedge lclk);
    forced_offset = 40 + random_below(80);
    head_mark     = 1'b1;
    lane_reset(-1, 0.0);
    tail_mark     = 1'b0;
    wait_lock();
    head_mark     = 1'b0;
    wait_words(PACKED_WORDS + 50);
  endtask

  // The lane clock stops in the reset, after some edges or before any
  task automatic test_clock_stop();
    power_up();
    wait_lock();
    wait_words(500 + random_below(2000));
    lane_reset(3, 2000.0);
    wait_lock();
    wait_words(300 + random_below(2000));
    lane_reset(0, 5000.0);
    wait_lock();
    wait_words(PACKED_WORDS + 50);
  endtask

  // Locks at every even or every odd offset, in steps across the hunt's
  // groups and the shifter, each checked for a short run of words. Each
  // offset is locked with instance 3 and a candidate of odd parity, so a
  // tag bit that the hunt loses at one offset fails there. One more lock
  // in each group of 16 offsets, with instance 0 and even parity, fails on
  // a tag bit that a group holds high.
  task automatic test_offsets(input integer first);
    stream_noise     = 1'b1;
    forced_offset    = first;
    forced_tags      = 7;
    watchdog_ns      = 1700000.0;
    power_up();
    wait_lock();
    for (integer step = 1; step < 90; step = step + 1) begin
      wait_words(20 + random_below(100));
      if (step < 80) begin
        forced_offset = (forced_offset + 82) % 160;
      end else begin
        forced_offset = 16 * (step - 80) + first + 2 * random_below(8);
        forced_tags   = 0;
      end
      #(core_period * real'(random_below(1000)) / 1000.0);
      lane_reset(-1, 0.0);
      wait_lock();
    end
    wait_words(300);
  endtask

  // Each reset alone and both together, at their minimum, at random points
  task automatic test_random_start();
    instance_changes = 1'b1;
    power_up();
    wait_lock();
    wait_words(100 + random_below(2000));
    lane_reset(-1, 0.0);
    wait_lock();
    wait_words(100 + random_below(2000));
    core_reset(RESET_EDGES);
    wait_lock();
    wait_words(100 + random_below(2000));
    fork
      core_reset(RESET_EDGES);
      begin
        #(core_period * real'(random_below(8000)) / 1000.0);
        lane_reset(-1, 0.0);
      end
    join
    relock_earliest = lane_release_time > relock_earliest ? lane_release_time : relock_earliest;
    relock_latest   = relock_earliest + CORE_RESTART * core_period;
    wait_lock();
    wait_words(100 + random_below(2000));

    // Scan capture mode, where the reset ports reach the flops directly
    scan_mode = 1'b1;
    core_reset(RESET_EDGES);
    wait_lock();
    wait_words(100 + random_below(2000));
    lane_reset(-1, 0.0);
    wait_lock();
    wait_words(PACKED_WORDS + 50);
  endtask

  task automatic lane_burst(input real period, input integer cycles);
    real normal;
    normal      = lane_period;
    lane_period = period;
    repeat (cycles) @(negedge lclk);
    lane_period = normal;
  endtask

  // Lane clock periods across the FIFO, changed while locked
  task automatic test_ratio();
    real periods [8] = '{1.506, 1.505, 1.507, 1.5, 2.0, 3.0, 1.733, 4.567};
    power_up();
    wait_lock();
    foreach (periods[index]) begin
      lane_period = periods[index];
      wait_words(900 + random_below(400));
    end
    lane_period = 1.506;

    // Short stretches of a lane clock faster than the core build a backlog
    // of five or more words in the FIFO, so the read limiter must space the
    // reads for the gearbox. They stay short enough to keep the FIFO from
    // filling, where words would be dropped.
    repeat (6) begin
      wait_words(200 + random_below(400));
      lane_burst(0.9 + real'(random_below(80)) / 1000.0, 16);
    end
    wait_words(300);

    rate_slots   = 60;
    send_percent = 90;
    wait_words(1000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : watchdog
    wait (clocks_ready);
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail("watchdog: the run did not end");
  end

  initial begin : run
    int unsigned seed_value;
    real         period_value;
    if ($value$plusargs("seed=%d", seed_value))
      run_seed = seed_value;
    if ($value$plusargs("period_ns=%f", period_value))
      core_period = period_value;
    void'($value$plusargs("test=%s", test_name));
    random_state    = mix(run_seed) | 32'd1;
    stream_instance = random_below(4);
    clocks_ready    = 1'b1;
    $display("[0 ns] test %s, seed %0d, core %0.3f ns, lane %0.3f ns", test_name, run_seed, core_period, lane_period);

    case (test_name)
      "basic":        test_basic();
      "rates":        test_rates();
      "am_errors":    test_am_errors();
      "hunt":         test_hunt();
      "idle_loss":    test_idle_loss();
      "lane_reset":   test_lane_reset();
      "core_reset":   test_core_reset();
      "clock_stop":   test_clock_stop();
      "random_start": test_random_start();
      "offsets_even": test_offsets(0);
      "offsets_odd":  test_offsets(1);
      "ratio":        test_ratio();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    settle(LOCK_LATENCY);
    expect_counts();
    if (locks_seen == 0 || words_checked == 0)
      fail("nothing was checked");
    $display("[%0.1f ns] %0d locks, %0d losses, %0d AM errors, %0d packed words, %0d whole frames",
             $realtime, locks_seen, losses_seen, am_errors_seen, words_checked, frames_checked);
    $display("FIGURE lane_to_pk_cycles %0d", $rtoi(latency_worst + 0.999));
    $display("BENCH PASS");
    $finish;
  end

endmodule
