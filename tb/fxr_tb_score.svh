// ============================================================================
// fxr_tb_score.svh : slice output scoreboard
// ============================================================================

// ----------------------------------------------------------------------------
// Model tables
// ----------------------------------------------------------------------------

localparam int SCHEDULE_CYCLES    = 40;
localparam int DIGEST_MULTIFRAMES = 24;
localparam int LANE_RECORDS       = 5;
localparam int LANE_RECORD_WORDS  = 16;

logic [71:0]  schedule_table [ACCEPTED_MAPS * SCHEDULE_CYCLES];
logic [31:0]  digest_table   [ACCEPTED_MAPS * DIGEST_MULTIFRAMES];
logic [159:0] lane_table     [LANE_RECORDS * (LANE_RECORD_WORDS + 1)];

// ----------------------------------------------------------------------------
// Scoreboard state
// ----------------------------------------------------------------------------

localparam int SB_IDLE = 0;
localparam int SB_RUN  = 1;
localparam int SB_DONE = 2;
localparam int LOG     = 64;

bit  sb_on;
int  sb_state;
int  sb_mf;
bit  sb_mf_known;
int  sb_slot;
int  sb_cycle;
int  sb_map_current;
int  sb_map_next;
int  sb_cand      [2];
bit  sb_alive     [2];
int  sb_k         [2];
bit  sb_restart_ok;
bit  sb_stop_expected;
real sb_stop_deadline;
logic [31:0] sb_digest;
int  sb_slice0_words;
real sb_start_ns;

// One row per multiframe started
int  log_count;
int  log_mf       [LOG];
int  log_map      [LOG];
real log_start_ns [LOG];
bit  log_complete [LOG];
int  log_words0   [LOG];
int  log_latency  [LOG];

int  sb_output_cycles;
int  sb_words_checked;

task automatic sb_reset();
  sb_on            = 1'b0;
  sb_state         = SB_IDLE;
  sb_mf            = 0;
  sb_mf_known      = 1'b0;
  sb_slot          = 0;
  sb_cycle         = 0;
  sb_map_current   = -1;
  sb_map_next      = -1;
  sb_restart_ok    = 1'b0;
  sb_stop_expected = 1'b0;
  sb_stop_deadline = 0.0;
  log_count        = 0;
  sb_output_cycles = 0;
  sb_words_checked = 0;
  for (int c = 0; c < 2; c++) begin
    sb_cand[c]  = -1;
    sb_alive[c] = 1'b0;
    sb_k[c]     = 0;
  end
endtask

// The output is expected to stop within the deadline and may restart later
task automatic sb_expect_stop(input int cycles = 64);
  sb_restart_ok    = 1'b1;
  sb_stop_expected = 1'b1;
  sb_stop_deadline = $realtime + cycles * core_period_ns;
endtask

// Expected in-use bits of slot t: fill bits, and k of each slice
function automatic void expected_slot(input int m, input int t, input int k_first,
                                      output logic [3:0] fill, output int ks [4], output int used);
  used = 0;
  for (int s = 0; s < 4; s++) begin
    if (map_table[m][20*s + t]) begin
      fill[s] = 1'b0;
      ks[s]   = k_first + used;
      used    = used + 1;
    end else begin
      fill[s] = 1'b1;
      ks[s]   = -1;
    end
  end
endfunction

function automatic int digest_index(input int m, input int mf);
  if (m < 0 || m >= ACCEPTED_MAPS || mf < 0 || mf >= DIGEST_MULTIFRAMES)
    return -1;
  return m * DIGEST_MULTIFRAMES + mf;
endfunction

task automatic sb_close(input bit complete);
  int which;
  int index;
  which = -1;
  for (int c = 0; c < 2; c++)
    if (sb_alive[c] && which < 0)
      which = sb_cand[c];
  if (log_count > 0) begin
    log_complete[log_count - 1] = complete;
    log_map[log_count - 1]      = which;
    log_words0[log_count - 1]   = sb_slice0_words;
    log_mf[log_count - 1]       = sb_mf_known ? sb_mf : -1;
  end
  if (!complete)
    return;
  if (which != sb_map_current) begin
    note($sformatf("multiframe %0d uses map %0d", sb_mf, which));
    sb_map_current = which;
    if (which == sb_map_next)
      sb_map_next = -1;
  end
  index = digest_index(which, sb_mf);
  if (index >= 0 && sb_digest !== digest_table[index])
    fail($sformatf("multiframe %0d map %0d: output digest %08h, model %08h",
                   sb_mf, which, sb_digest, digest_table[index]));
endtask

task automatic sb_open(input real now_ns);
  int candidates;
  sb_cand[0]  = sb_map_current;
  sb_cand[1]  = (sb_map_next >= 0 && sb_map_next != sb_map_current) ? sb_map_next : -1;
  candidates  = 0;
  for (int c = 0; c < 2; c++) begin
    sb_alive[c] = sb_cand[c] >= 0 && sb_cand[c] < ACCEPTED_MAPS;
    sb_k[c]     = 0;
    candidates  = candidates + int'(sb_alive[c]);
  end
  if (candidates == 0)
    fail("output started without an accepted map");
  if (sb_state == SB_DONE && !sb_restart_ok) begin
    sb_mf = sb_mf + 1;
  end else begin
    sb_mf_known = 1'b0;
  end
  sb_state         = SB_RUN;
  sb_slot          = 0;
  sb_cycle         = 0;
  sb_digest        = '0;
  sb_slice0_words  = 0;
  sb_start_ns      = now_ns;
  sb_restart_ok    = 1'b0;
  sb_stop_expected = 1'b0;
  if (log_count < LOG) begin
    log_mf[log_count]       = sb_mf_known ? sb_mf : -1;
    log_map[log_count]      = -1;
    log_start_ns[log_count] = now_ns;
    log_complete[log_count] = 1'b0;
    log_latency[log_count]  = -1;
    log_count               = log_count + 1;
  end
endtask

// Finds the multiframe number from the first payload word after a start
task automatic sb_find_mf(input int k, input logic [127:0] data);
  for (int mf = 0; mf < 4096; mf++)
    if (payload_word(mf, k) == data) begin
      sb_mf       = mf;
      sb_mf_known = 1'b1;
      if (log_count > 0)
        log_mf[log_count - 1] = mf;
      return;
    end
  fail($sformatf("first word after a start fits no multiframe (k %0d, data %032h)", k, data));
endtask

// ----------------------------------------------------------------------------
// Sampling, half a core cycle after the edge that drives the outputs
// ----------------------------------------------------------------------------

task automatic sb_sample(input logic [127:0] data [4], input logic [3:0] valid,
                         input logic [3:0] start, input logic [3:0] fill);
  logic [3:0] exp_fill;
  int         ks [4];
  int         used;
  int         chosen;
  int         k;
  real        present_ns;
  bit         agrees [2];

  if ((^{valid, start, fill}) === 1'bx) begin
    fail($sformatf("slice control unknown: valid %b start %b fill %b", valid, start, fill));
    return;
  end

  if (valid != 4'h0 && valid != 4'hF)
    fail($sformatf("slice valid differs across slices: %b", valid));
  if (valid == 4'h0) begin
    if (start != 4'h0 || fill != 4'h0)
      fail($sformatf("start %b or fill %b outside an output cycle", start, fill));
    for (int s = 0; s < 4; s++)
      if (data[s] !== '0)
        fail($sformatf("slice %0d data not zero outside an output cycle", s));
    return;
  end

  sb_output_cycles = sb_output_cycles + 1;
  present_ns = $realtime - core_period_ns / 2.0;
  if (start != 4'h0 && start != 4'hF)
    fail($sformatf("slice start differs across slices: %b", start));

  if (start[0]) begin
    if (sb_state == SB_RUN) begin
      if (!sb_restart_ok)
        fail($sformatf("restart in the middle of multiframe %0d at slot cycle %0d", sb_mf, sb_cycle / SLOTS));
      sb_close(1'b0);
    end
    sb_open(present_ns);
  end else begin
    if (sb_state != SB_RUN) begin
      fail(sb_state == SB_DONE ? "output cycle after a whole multiframe without a start"
                               : "output cycle without a start");
      return;
    end
    if (sb_stop_expected && $realtime > sb_stop_deadline) begin
      fail("output still running after an event that stops it");
      sb_stop_expected = 1'b0;
    end
  end

  // Candidate maps that disagree with the fill pattern drop out
  chosen = -1;
  for (int c = 0; c < 2; c++) begin
    agrees[c] = 1'b0;
    if (!sb_alive[c])
      continue;
    expected_slot(sb_cand[c], sb_slot, sb_k[c], exp_fill, ks, used);
    agrees[c] = exp_fill == fill && sb_k[c] + used <= MULTIFRAME_WORDS;
    if (agrees[c] && chosen < 0)
      chosen = c;
  end
  if (chosen < 0) begin
    for (int c = 0; c < 2; c++)
      if (sb_alive[c] && chosen < 0) begin
        expected_slot(sb_cand[c], sb_slot, sb_k[c], exp_fill, ks, used);
        fail($sformatf("multiframe %0d slot %0d (cycle %0d): fill %b, map %0d expects %b",
                       sb_mf, sb_slot, sb_cycle, fill, sb_cand[c], exp_fill));
        chosen = c;
      end
  end else begin
    for (int c = 0; c < 2; c++)
      sb_alive[c] = sb_alive[c] && agrees[c];
  end

  if (chosen >= 0) begin
    expected_slot(sb_cand[chosen], sb_slot, sb_k[chosen], exp_fill, ks, used);
    for (int s = 0; s < 4; s++) begin
      if (fill[s]) begin
        if (data[s] !== '0)
          fail($sformatf("slice %0d fill slot %0d carries data", s, sb_slot));
        sb_digest = sb_digest + 32'hFFFF_FFFF * 32'(2 * (4 * sb_cycle + s) + 1);
        continue;
      end
      k = ks[s];
      if (!sb_mf_known)
        sb_find_mf(k, data[s]);
      if (data[s] !== payload_word(sb_mf, k))
        fail($sformatf("multiframe %0d slice %0d slot %0d: word k %0d wrong (%032h, %032h expected)",
                       sb_mf, s, sb_slot, k, data[s], payload_word(sb_mf, k)));
      sb_digest        = sb_digest + fold32(data[s]) * 32'(2 * (4 * sb_cycle + s) + 1);
      sb_words_checked = sb_words_checked + 1;
      if (s == 0)
        sb_slice0_words = sb_slice0_words + 1;
    end
    for (int c = 0; c < 2; c++)
      if (sb_alive[c]) begin
        expected_slot(sb_cand[c], sb_slot, sb_k[c], exp_fill, ks, used);
        sb_k[c] = sb_k[c] + used;
      end
  end

  // Latency from the lane 0 capture of this multiframe's first payload word
  if (start[0] && sb_mf_known && log_count > 0 && sof_capture_ns[0][sb_mf % 64] > 0.0)
    log_latency[log_count - 1] = int'($ceil((present_ns - sof_capture_ns[0][sb_mf % 64]) / core_period_ns));

  sb_slot  = sb_slot + 1;
  sb_cycle = sb_cycle + 1;
  if (sb_slot == SLOTS) begin
    sb_slot = 0;
    if (chosen >= 0 && sb_k[chosen] == MULTIFRAME_WORDS) begin
      sb_close(1'b1);
      sb_state = SB_DONE;
    end
  end
endtask

// ----------------------------------------------------------------------------
// Check of the bench against the model's files
// ----------------------------------------------------------------------------

task automatic sb_self_check();
  logic [3:0]  exp_fill;
  int          ks [4];
  int          used;
  int          k;
  logic [71:0] row;
  logic [71:0] mine;
  logic [31:0] digest;
  int          cycle;
  int          mf;
  int          g;
  int          base;
  int          errors_before;

  errors_before = errors;

  // Output schedule of every accepted map
  for (int m = 0; m < ACCEPTED_MAPS; m++) begin
    k = 0;
    for (int c = 0; c < SCHEDULE_CYCLES; c++) begin
      expected_slot(m, c % SLOTS, k, exp_fill, ks, used);
      mine = '0;
      mine[68]    = (c == 0);
      mine[67:64] = exp_fill;
      for (int s = 0; s < 4; s++)
        mine[16*s +: 16] = 16'(ks[s]);
      row = schedule_table[m * SCHEDULE_CYCLES + c];
      if (row !== mine)
        fail($sformatf("bench schedule of map %0d cycle %0d is %018h, model %018h", m, c, mine, row));
      k = k + used;
    end
  end

  // Whole-multiframe digest of a few maps and multiframes
  for (int m = 0; m < ACCEPTED_MAPS; m++) begin
    mf     = 1 + m % 3;
    k      = 0;
    cycle  = 0;
    digest = '0;
    while (k < MULTIFRAME_WORDS || cycle % SLOTS != 0) begin
      expected_slot(m, cycle % SLOTS, k, exp_fill, ks, used);
      for (int s = 0; s < 4; s++)
        digest = digest + (exp_fill[s] ? 32'hFFFF_FFFF : fold32(payload_word(mf, ks[s])))
                          * 32'(2 * (4 * cycle + s) + 1);
      k     = k + used;
      cycle = cycle + 1;
    end
    if (k != MULTIFRAME_WORDS)
      fail($sformatf("bench schedule of map %0d takes %0d words", m, k));
    if (digest !== digest_table[digest_index(m, mf)])
      fail($sformatf("bench digest of map %0d multiframe %0d is %08h, model %08h",
                     m, mf, digest, digest_table[digest_index(m, mf)]));
  end

  // Lane words around frame starts
  for (int r = 0; r < LANE_RECORDS; r++) begin
    base = r * (LANE_RECORD_WORDS + 1);
    g = int'(lane_table[base][49:48]);
    lane_reset_source(g);
    lane_delay[g] = int'(lane_table[base][39:32]);
    lane_seek(g, int'(lane_table[base][31:0]));
    for (int n = 0; n < LANE_RECORD_WORDS; n++) begin
      if (lane_word(g) !== lane_table[base + 1 + n])
        fail($sformatf("bench lane %0d word %0d (delay %0d) is %040h, model %040h",
                       g, lane_pos[g], lane_delay[g], lane_word(g), lane_table[base + 1 + n]));
      lane_previous[g] = lane_current[g];
      lane_pos[g]      = lane_pos[g] + 1;
      lane_current[g]  = aligned_word(g, lane_pos[g]);
    end
    lane_reset_source(g);
  end

  if (errors == errors_before)
    note("bench schedule, digests and lane words agree with the model");
endtask
