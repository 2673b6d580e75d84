// ============================================================================
// fxr_tb_bus.svh : AHB-Lite master and register helpers
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------

localparam logic [11:0] REG_ID        = 12'h000;
localparam logic [11:0] REG_COMMIT    = 12'h004;
localparam logic [11:0] REG_MAP       = 12'h010;
localparam logic [11:0] REG_STATUS    = 12'h040;
localparam logic [11:0] REG_ACTIVE    = 12'h050;
localparam logic [11:0] REG_SNAPSHOT  = 12'h080;
localparam logic [11:0] REG_LOCK_LOST = 12'h0C0;
localparam logic [11:0] REG_AM_ERROR  = 12'h0D0;
localparam logic [11:0] REG_MISMATCH  = 12'h0E0;
localparam logic [11:0] REG_SKEW_OVF  = 12'h0F0;
localparam logic [11:0] REG_REASM_OVF = 12'h0F4;
localparam logic [11:0] REG_ALIGN_ERR = 12'h0F8;

localparam logic [31:0] ID_VALUE = 32'h4658_5201;

localparam int COMMIT_PENDING    = 0;
localparam int COMMIT_REFUSED    = 1;
localparam int COMMIT_CANCELLED  = 2;
localparam int COMMIT_CORE_READY = 3;

localparam int STATUS_RUNNING     = 16;
localparam int STATUS_MAP_VALID   = 17;
localparam int STATUS_COMMIT_WAIT = 18;

localparam int RESP_OKAY  = 0;
localparam int RESP_ERROR = 1;
localparam int RESP_ANY   = 2;

// Longest wait a transfer may take: 64 cycles for the core, then the error
localparam int BUS_WAIT_LIMIT = 80;

// ----------------------------------------------------------------------------
// Master
// ----------------------------------------------------------------------------

logic        hsel;
logic [11:0] haddr;
logic [1:0]  htrans;
logic        hwrite;
logic [2:0]  hsize;
logic [31:0] hwdata;
wire         hreadyout;
wire  [31:0] hrdata;
wire         hresp;
wire         hready = hreadyout;

int bus_transfers;
int bus_errors_seen;
int bus_max_waits;

task automatic bus_idle();
  hsel   = 1'b0;
  haddr  = '0;
  htrans = 2'b00;
  hwrite = 1'b0;
  hsize  = 3'd2;
  hwdata = '0;
endtask

// Data phase of a transfer whose address phase was sampled at the last edge.
// The master samples the slave half a cycle before the closing edge.
task automatic bus_data_phase(input string what, output logic [31:0] rdata, output int resp);
  int  waits;
  bit  first_error;
  waits       = 0;
  first_error = 1'b0;
  forever begin
    if (hreadyout === 1'b1) begin
      rdata = hrdata;
      resp  = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
      if (resp == RESP_ERROR && !first_error)
        fail($sformatf("%s: ERROR response without its first cycle", what));
      if (resp == RESP_OKAY && first_error)
        fail($sformatf("%s: ERROR response ended OKAY", what));
      break;
    end
    if (hreadyout !== 1'b0 || hresp === 1'bx) begin
      fail($sformatf("%s: hreadyout or hresp unknown", what));
      rdata = 'x;
      resp  = RESP_ERROR;
      break;
    end
    if (hresp === 1'b1)
      first_error = 1'b1;
    waits = waits + 1;
    if (waits > BUS_WAIT_LIMIT) begin
      fail($sformatf("%s: no answer after %0d hclk cycles", what, waits));
      rdata = 'x;
      resp  = RESP_ERROR;
      break;
    end
    @(negedge hclk);
  end
  if (waits > bus_max_waits)
    bus_max_waits = waits;
  bus_transfers = bus_transfers + 1;
  if (resp == RESP_ERROR)
    bus_errors_seen = bus_errors_seen + 1;
endtask

// With at_once the address phase starts in the current cycle
task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp,
                            input bit at_once = 1'b0);
  string what;
  if (write)
    what = $sformatf("write 0x%03h", addr);
  else
    what = $sformatf("read 0x%03h", addr);
  if (!at_once)
    @(negedge hclk);
  hsel   = 1'b1;
  haddr  = addr;
  htrans = 2'b10;
  hwrite = write;
  hsize  = size;
  @(negedge hclk);
  bus_idle();
  if (write)
    hwdata = wdata;
  bus_data_phase(what, rdata, resp);
endtask

task automatic check_resp(input string what, input int resp, input int expected);
  if (expected != RESP_ANY && resp != expected)
    fail($sformatf("%s: %s response, %s expected", what,
                   resp == RESP_ERROR ? "ERROR" : "OKAY",
                   expected == RESP_ERROR ? "ERROR" : "OKAY"));
endtask

task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, input int expected = RESP_OKAY);
  logic [31:0] unused;
  int          resp;
  bus_transfer(1'b1, addr, data, 3'd2, unused, resp);
  check_resp($sformatf("write 0x%03h", addr), resp, expected);
endtask

task automatic bus_read(input logic [11:0] addr, output logic [31:0] data, input int expected = RESP_OKAY);
  int resp;
  bus_transfer(1'b0, addr, '0, 3'd2, data, resp);
  check_resp($sformatf("read 0x%03h", addr), resp, expected);
endtask

task automatic bus_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
  logic [31:0] data;
  bus_read(addr, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("%s: read 0x%03h = 0x%08h, 0x%08h expected under mask 0x%08h",
                   what, addr, data, expected, mask));
endtask

// Write then read in the next cycle, with the read's address phase in the
// write's data phase
task automatic bus_write_read(input logic [11:0] addr, input logic [31:0] data, input string what);
  logic [31:0] rdata;
  int          resp;
  hsel   = 1'b1;
  haddr  = addr;
  htrans = 2'b10;
  hwrite = 1'b1;
  hsize  = 3'd2;
  @(negedge hclk);
  hwdata = data;
  hwrite = 1'b0;
  while (hreadyout !== 1'b1) begin
    if (hresp === 1'b1)
      fail($sformatf("%s: write answered ERROR", what));
    @(negedge hclk);
  end
  if (hresp === 1'b1)
    fail($sformatf("%s: write answered ERROR", what));
  @(negedge hclk);
  bus_idle();
  bus_data_phase(what, rdata, resp);
  check_resp(what, resp, RESP_OKAY);
  if (rdata !== data)
    fail($sformatf("%s: read back 0x%08h after writing 0x%08h", what, rdata, data));
endtask

// ----------------------------------------------------------------------------
// Slot maps
// ----------------------------------------------------------------------------

localparam int MAP_FULL80    = 0;
localparam int MAP_SPREAD40  = 1;
localparam int MAP_SPREAD60  = 2;
localparam int MAP_LOW15     = 3;
localparam int MAP_PAIR01    = 4;
localparam int MAP_SWEEP_A   = 5;
localparam int MAP_SWEEP_B   = 6;
localparam int MAP_EVEN40    = 7;
localparam int MAP_ODD40     = 8;
localparam int MAP_REFUSED50 = 9;
localparam int MAP_REFUSED79 = 10;
localparam int MAPS          = 11;
localparam int ACCEPTED_MAPS = 9;

logic [79:0] map_table [MAPS];

function automatic logic [19:0] map_slice(input int m, input int s);
  return map_table[m][20*s +: 20];
endfunction

function automatic int map_count(input int m);
  int count;
  count = 0;
  for (int b = 0; b < 80; b++)
    count = count + int'(map_table[m][b]);
  return count;
endfunction

task automatic write_shadow(input int m);
  for (int s = 0; s < 4; s++)
    bus_write(REG_MAP + 12'(4 * s), {12'd0, map_slice(m, s)});
endtask

task automatic commit_map(input int m, input int expected = RESP_OKAY);
  write_shadow(m);
  bus_write(REG_COMMIT, 32'h1, expected);
endtask

task automatic expect_active(input int m, input string what);
  for (int s = 0; s < 4; s++)
    bus_expect(REG_ACTIVE + 12'(4 * s), 32'hF_FFFF, {12'd0, map_slice(m, s)}, what);
endtask

// Active map as a table index, or -1
task automatic read_active(output int m, output logic [79:0] value);
  logic [31:0] data;
  for (int s = 0; s < 4; s++) begin
    bus_read(REG_ACTIVE + 12'(4 * s), data);
    value[20*s +: 20] = data[19:0];
  end
  m = -1;
  for (int i = 0; i < MAPS; i++)
    if (map_table[i] == value)
      m = i;
endtask

task automatic wait_commit_done(input string what, input int limit_ns = 40000);
  logic [31:0] data;
  real         deadline;
  deadline = $realtime + limit_ns;
  forever begin
    bus_read(REG_COMMIT, data);
    if (!data[COMMIT_PENDING])
      break;
    if ($realtime > deadline) begin
      fail($sformatf("%s: COMMIT.PENDING still set after %0d ns", what, limit_ns));
      break;
    end
    repeat (40) @(negedge hclk);
  end
endtask

// ----------------------------------------------------------------------------
// Counters
// ----------------------------------------------------------------------------

typedef struct {
  int lock_lost [4];
  int am_error  [4];
  int mismatch  [4];
  int skew_ovf;
  int reasm_ovf;
  int align_err;
} counters_t;

function automatic counters_t counters_zero();
  counters_t c;
  for (int i = 0; i < 4; i++) begin
    c.lock_lost[i] = 0;
    c.am_error[i]  = 0;
    c.mismatch[i]  = 0;
  end
  c.skew_ovf  = 0;
  c.reasm_ovf = 0;
  c.align_err = 0;
  return c;
endfunction

// Snapshot and compare, skipping counters expected as -1
task automatic check_counters(input counters_t expected, input string what);
  logic [31:0] data;
  bus_write(REG_SNAPSHOT, 32'h1);
  for (int i = 0; i < 4; i++) begin
    bus_read(REG_LOCK_LOST + 12'(4 * i), data);
    if (expected.lock_lost[i] >= 0 && data !== 32'(expected.lock_lost[i]))
      fail($sformatf("%s: LOCK_LOST%0d = %0d, %0d expected", what, i, data, expected.lock_lost[i]));
    bus_read(REG_AM_ERROR + 12'(4 * i), data);
    if (expected.am_error[i] >= 0 && data !== 32'(expected.am_error[i]))
      fail($sformatf("%s: AM_ERROR%0d = %0d, %0d expected", what, i, data, expected.am_error[i]));
    bus_read(REG_MISMATCH + 12'(4 * i), data);
    if (expected.mismatch[i] >= 0 && data !== 32'(expected.mismatch[i]))
      fail($sformatf("%s: MISMATCH%0d = %0d, %0d expected", what, i, data, expected.mismatch[i]));
  end
  bus_read(REG_SKEW_OVF, data);
  if (expected.skew_ovf >= 0 && data !== 32'(expected.skew_ovf))
    fail($sformatf("%s: SKEW_OVF = %0d, %0d expected", what, data, expected.skew_ovf));
  bus_read(REG_REASM_OVF, data);
  if (expected.reasm_ovf >= 0 && data !== 32'(expected.reasm_ovf))
    fail($sformatf("%s: REASM_OVF = %0d, %0d expected", what, data, expected.reasm_ovf));
  bus_read(REG_ALIGN_ERR, data);
  if (expected.align_err >= 0 && data !== 32'(expected.align_err))
    fail($sformatf("%s: ALIGN_ERR = %0d, %0d expected", what, data, expected.align_err));
endtask

// STATUS with every lane in service and the output running
function automatic logic [31:0] status_running();
  return 32'h0003_E4FF;
endfunction
