// ============================================================================
// fxr_tb_stream.svh : frame format, payload content and lane sources
// ============================================================================

// ----------------------------------------------------------------------------
// Frame constants
// ----------------------------------------------------------------------------

localparam int FRAME_WORDS      = 4112;
localparam int HEADER_WORDS     = 8;
localparam int PACKED_WORDS     = 5130;
localparam int MULTIFRAME_WORDS = 41040;
localparam int SLOTS            = 20;
localparam int CREDIT_UNIT      = 80;
localparam int CREDIT_CAP       = 24 * 80;
localparam logic [39:0] SIGNATURE = 40'h3A_C5F6_2897;

localparam int SEND_OFF  = 0;
localparam int SEND_ON   = 1;
localparam int SEND_DROP = 2;

localparam int PATTERN_REGULAR   = 0;
localparam int PATTERN_IRREGULAR = 1;

// ----------------------------------------------------------------------------
// Payload content
// ----------------------------------------------------------------------------

function automatic logic [31:0] mix32(input logic [31:0] value);
  logic [31:0] v;
  v = value;
  v = v ^ (v >> 16);
  v = v * 32'h7FEB_352D;
  v = v ^ (v >> 15);
  v = v * 32'h846C_A68B;
  v = v ^ (v >> 16);
  return v;
endfunction

function automatic logic [127:0] payload_word(input int multiframe, input int k);
  logic [31:0]  seed;
  logic [127:0] word;
  seed = 32'(multiframe * MULTIFRAME_WORDS + k);
  for (int part = 0; part < 4; part++)
    word[32*part +: 32] = mix32(seed ^ 32'(part * 32'h9E37_79B9));
  return word;
endfunction

function automatic logic [31:0] fold32(input logic [127:0] word);
  return word[31:0] ^ word[63:32] ^ word[95:64] ^ word[127:96];
endfunction

// ----------------------------------------------------------------------------
// Bench random numbers
// ----------------------------------------------------------------------------

// Own generator, so both simulators draw the same numbers for a seed
function automatic int unsigned xorshift(inout int unsigned state);
  state = state ^ (state << 13);
  state = state ^ (state >> 17);
  state = state ^ (state << 5);
  return state;
endfunction

// ----------------------------------------------------------------------------
// Lane source state
// ----------------------------------------------------------------------------

int           lane_mode     [4];
int           lane_rate     [4];
int           lane_pattern  [4];
int           lane_delay    [4];
int           lane_pos      [4];
int           lane_credit   [4];
bit           lane_holding  [4];
bit           lane_bursting [4];
int           lane_instance [4];
real          lane_start_ns [4];
int unsigned  lane_random   [4];
int           lane_sent     [4];
logic [159:0] lane_current  [4];
logic [159:0] lane_previous [4];
logic [159:0] lane_data     [4];
logic         lane_valid    [4];
int           lane_hold_odds[4];
int           lane_stop_pos [4];

// Burst limit check: excess is 80 x valid words - N x cycles since the rate
// was set, and no window may gain more than 24 x 80 on its lowest earlier value
longint       burst_excess  [4];
longint       burst_floor   [4];
longint       burst_peak    [4];
int           burst_rate    [4];

// AM faults: XOR masks on the AM of chosen frames
localparam int FAULTS = 8;
int           fault_frame [4][FAULTS];
logic [42:0]  fault_mask  [4][FAULTS];

// Capture time of the lane word that completes packed word 0 of an even frame
real          sof_capture_ns [4][64];

function automatic logic [159:0] aligned_word(input int g, input int position);
  int frame;
  int word;
  int payload;
  int first;
  int multiframe;
  int base;
  logic [255:0] pair;
  logic [159:0] am;
  frame = position / FRAME_WORDS;
  word  = position % FRAME_WORDS;
  if (position < 0)
    return '0;
  if (word == 0) begin
    am = '0;
    am[39:0]  = SIGNATURE;
    am[41:40] = 2'(lane_instance[g]);
    am[42]    = frame[0];
    for (int f = 0; f < FAULTS; f++)
      if (fault_frame[g][f] == frame)
        am[42:0] = am[42:0] ^ fault_mask[g][f];
    return am;
  end
  if (word < HEADER_WORDS)
    return '0;
  payload    = word - HEADER_WORDS;
  first      = (5 * payload) >> 2;
  multiframe = frame >> 1;
  base       = 4 * PACKED_WORDS * frame[0] + g;
  pair[127:0]   = payload_word(multiframe, base + 4 * first);
  pair[255:128] = (first + 1 < PACKED_WORDS) ? payload_word(multiframe, base + 4 * (first + 1)) : '0;
  return 160'(pair >> (32 * (payload & 3)));
endfunction

function automatic logic [159:0] lane_word(input int g);
  logic [319:0] pair;
  pair = {lane_current[g], lane_previous[g]};
  return 160'(pair >> (160 - lane_delay[g]));
endfunction

// Next word to send is at position
task automatic lane_seek(input int g, input int position);
  lane_pos[g]      = position;
  lane_previous[g] = aligned_word(g, position - 1);
  lane_current[g]  = aligned_word(g, position);
endtask

task automatic lane_reset_source(input int g);
  lane_mode[g]      = SEND_OFF;
  lane_rate[g]      = 80;
  lane_pattern[g]   = PATTERN_REGULAR;
  lane_delay[g]     = 0;
  lane_credit[g]    = 0;
  lane_holding[g]   = 1'b0;
  lane_bursting[g]  = 1'b0;
  lane_instance[g]  = g;
  lane_start_ns[g]  = 0.0;
  lane_random[g]    = 32'h1234_5678 + 32'(g) * 32'h0101_0101;
  lane_sent[g]      = 0;
  lane_hold_odds[g] = 400;
  lane_stop_pos[g]  = 32'h7FFF_FFFF;
  lane_data[g]      = '0;
  lane_valid[g]     = 1'b0;
  burst_rate[g]     = 0;
  burst_peak[g]     = 0;
  for (int f = 0; f < FAULTS; f++) begin
    fault_frame[g][f] = -1;
    fault_mask[g][f]  = '0;
  end
  for (int m = 0; m < 64; m++)
    sof_capture_ns[g][m] = -1.0;
  lane_seek(g, 0);
endtask

task automatic lane_add_fault(input int g, input int frame, input logic [42:0] mask);
  for (int f = 0; f < FAULTS; f++)
    if (fault_frame[g][f] < 0) begin
      fault_frame[g][f] = frame;
      fault_mask[g][f]  = mask;
      if (frame * FRAME_WORDS == lane_pos[g])
        lane_current[g] = aligned_word(g, lane_pos[g]);
      return;
    end
  $display("BENCH ERROR too many AM faults on lane %0d", g);
endtask

// ----------------------------------------------------------------------------
// Lane step, one call a lane clock, half a period before the capture edge
// ----------------------------------------------------------------------------

// Credit is kept in 1/80 words. A cap of 24 words keeps any window of W
// cycles within W x N / 80 + 24 valid words, and a hold until the cap is
// reached gives bursts at exactly that limit.
task automatic lane_step(input int g, input real half_period_ns);
  bit send;
  int multiframe;
  int frame;
  int word;
  // A lane held at its stop position sends nothing and keeps its place
  if (lane_mode[g] == SEND_OFF || $realtime < lane_start_ns[g] || lane_pos[g] >= lane_stop_pos[g]) begin
    lane_valid[g] = 1'b0;
    lane_data[g]  = '0;
    burst_rate[g] = 0;
    return;
  end

  lane_credit[g] = lane_credit[g] + lane_rate[g];
  if (lane_credit[g] > CREDIT_CAP)
    lane_credit[g] = CREDIT_CAP;

  send = 1'b0;
  if (lane_pattern[g] == PATTERN_IRREGULAR) begin
    if (lane_holding[g]) begin
      if (lane_credit[g] >= CREDIT_CAP) begin
        lane_holding[g]  = 1'b0;
        lane_bursting[g] = 1'b1;
      end
    end else if (!lane_bursting[g] && (xorshift(lane_random[g]) % lane_hold_odds[g]) == 0) begin
      lane_holding[g] = 1'b1;
    end
    if (!lane_holding[g] && lane_credit[g] >= CREDIT_UNIT) begin
      send = lane_bursting[g] || (xorshift(lane_random[g]) % 8) != 0;
    end
    if (lane_credit[g] < 2 * CREDIT_UNIT)
      lane_bursting[g] = 1'b0;
  end else begin
    send = lane_credit[g] >= CREDIT_UNIT;
  end

  if (burst_rate[g] != lane_rate[g]) begin
    burst_rate[g]   = lane_rate[g];
    burst_excess[g] = 0;
    burst_floor[g]  = 0;
  end
  burst_excess[g] = burst_excess[g] + (send ? CREDIT_UNIT : 0) - lane_rate[g];
  if (burst_excess[g] - burst_floor[g] > burst_peak[g])
    burst_peak[g] = burst_excess[g] - burst_floor[g];
  if (burst_excess[g] - burst_floor[g] > CREDIT_CAP)
    fail($sformatf("lane %0d source breaks the burst limit", g));
  if (burst_excess[g] < burst_floor[g])
    burst_floor[g] = burst_excess[g];

  if (!send) begin
    lane_valid[g] = 1'b0;
    lane_data[g]  = '0;
    return;
  end

  lane_credit[g] = lane_credit[g] - CREDIT_UNIT;
  if (lane_mode[g] == SEND_ON) begin
    lane_data[g]  = lane_word(g);
    lane_valid[g] = 1'b1;
    lane_sent[g]  = lane_sent[g] + 1;
    frame = lane_pos[g] / FRAME_WORDS;
    word  = lane_pos[g] % FRAME_WORDS;
    multiframe = frame >> 1;
    if (!frame[0] && word == HEADER_WORDS + (127 + lane_delay[g]) / 160)
      sof_capture_ns[g][multiframe % 64] = $realtime + half_period_ns;
  end else begin
    lane_valid[g] = 1'b0;
    lane_data[g]  = '0;
  end
  lane_previous[g] = lane_current[g];
  lane_pos[g]      = lane_pos[g] + 1;
  lane_current[g]  = aligned_word(g, lane_pos[g]);
endtask
