# ============================================================================
# fxr_lane.sdc : lane partition constraints, modes func and shift
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty.
# FXR_MODE selects the mode: func (default) or shift.
if {[info exists ::FXR_MODE]} {
  set fxr_mode $::FXR_MODE
} elseif {[info exists ::env(FXR_MODE)]} {
  set fxr_mode $::env(FXR_MODE)
} else {
  set fxr_mode func
}
if {$fxr_mode ni {func shift}} {
  error "fxr_lane.sdc: unknown mode $fxr_mode"
}

# ============================================================================
# Clocks
# ============================================================================

# The speed grade sets the functional core_clk period in ps: 1000 for the
# 1.0 GHz grade (default), 800 for the 1.25 GHz grade. FXR_CORE_PERIOD comes
# from sign-off's mode variables or from the flow's environment, and every
# core budget below follows from it.
if {[info exists ::FXR_CORE_PERIOD]} {
  set func_core_period $::FXR_CORE_PERIOD
} elseif {[info exists ::env(FXR_CORE_PERIOD)]} {
  set func_core_period $::env(FXR_CORE_PERIOD)
} else {
  set func_core_period 1000
}
if {$func_core_period ni {1000 800}} {
  error "fxr_lane.sdc: no speed grade with a core_clk period of $func_core_period ps"
}

if {$fxr_mode eq "func"} {
  set core_period $func_core_period
  set lane_period 1506
} else {
  set core_period 10000
  set lane_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lclk     -period $lane_period [get_ports lclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 45 [get_clocks lclk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk lclk}]

# Clock-path transition limit at every pin of both trees (buffers, gates,
# register and SRAM clock pins), in both modes: the trees are the same, so
# the shift mode keeps the functional value. 65 ps keeps sign-off's 60 ps at
# register clock pins at the typical corner, and stays inside the flops',
# clock gates' and SRAMs' characterized range with the duty cycle that
# 1.0 GHz needs (plan, section 9.1). The duty-cycle bound is 8% of the
# functional core period, which gives 64 ps at 1.25 GHz (plan, section 13).
# The tree stage aims at it.
set clock_slew_limit [expr {min(65, int(0.08 * $func_core_period))}]
set_max_transition -clock_path $clock_slew_limit [get_clocks {core_clk lclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

set scan_ports [get_ports {scan_en scan_mode}]
if {$fxr_mode eq "func"} {
  # Functional mode: scan shift and the reset bypass are off
  set_case_analysis 0 $scan_ports
} else {
  # Shift mode: every flop shifts and the resets bypass their synchronizers
  set_case_analysis 1 $scan_ports
}

# ============================================================================
# Drivers, loads and variation
# ============================================================================

# Timing views for the top are written without the driver, which would
# otherwise count into every arc of the view (FXR_VIEW set).
if {![info exists ::FXR_VIEW]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Lane interface (lclk)
# ============================================================================

# Budgets other than the functional lane window count from the mean
# arrival of their clock at the registers.
source /opt/signoff/sdc.tcl

set lane_inputs [get_ports {lane_data[*] lane_valid}]
set lane_mean   [at_mean_arrival lclk]

if {$fxr_mode eq "func"} {
  # Against lclk at the pin: the top's window of 450 ps either side of the
  # edge, narrowed by 30 ps either side for the top's mismatch
  set_input_delay -clock lclk -max 1086 $lane_inputs
  set_input_delay -clock lclk -min 420  $lane_inputs
} else {
  # Against lclk at the pin as well: the top has no register of its own on
  # lclk<i>, so it counts these inputs from the pin in shift mode too
  set_input_delay -clock lclk -max 3000 $lane_inputs
  set_input_delay -clock lclk -min 0    $lane_inputs
}

# ============================================================================
# Core side (core_clk)
# ============================================================================

# Budgets count from the mean arrival of core_clk at the registers.
set word_outputs   [get_ports {pk_data[*] pk_valid pk_sof pk_odd}]
set status_outputs [get_ports st_*]
set core_outputs   [concat $word_outputs $status_outputs]
set core_mean      [at_mean_arrival core_clk]

if {$fxr_mode eq "func"} {
  # The top's half of the cycle for the packed words: its wire, input
  # buffer, setup and skew (500 ps at 1.0 GHz, 400 ps at 1.25 GHz)
  set_output_delay {*}$core_mean -max [expr {$core_period / 2}] $word_outputs
  # Status outputs pass the top's deskew start logic before a register,
  # about 550 ps of it at 0.8 ns, so the 1.25 GHz grade gives the top 560 ps
  # of the cycle; the 1.0 GHz grade keeps half
  set status_share [expr {$core_period == 800 ? 560 : $core_period / 2}]
  set_output_delay {*}$core_mean -max $status_share $status_outputs
  set_output_delay {*}$core_mean -min 0 $core_outputs
} else {
  set_output_delay {*}$core_mean -max 3000 $core_outputs
  set_output_delay {*}$core_mean -min 0    $core_outputs
}

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 and 1 shift on lclk, chains 2 and 3 on core_clk.
set lane_scan_in   [get_ports {scan_in[0] scan_in[1]}]
set lane_scan_out  [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in   [get_ports {scan_in[2] scan_in[3]}]
set core_scan_out  [get_ports {scan_out[2] scan_out[3]}]

if {$fxr_mode eq "func"} {
  set lane_scan_delay [expr {ceil(0.3 * $lane_period)}]
  set core_scan_delay [expr {ceil(0.3 * $core_period)}]
} else {
  set lane_scan_delay 3000
  set core_scan_delay 3000
}

set_input_delay  {*}$lane_mean -max $lane_scan_delay $lane_scan_in
set_input_delay  {*}$lane_mean -min 0                $lane_scan_in
set_output_delay {*}$lane_mean -max $lane_scan_delay $lane_scan_out
set_output_delay {*}$lane_mean -min 0                $lane_scan_out
set_input_delay  {*}$core_mean -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_mean -min 0                $core_scan_in
set_output_delay {*}$core_mean -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_mean -min 0                $core_scan_out

# ============================================================================
# Resets
# ============================================================================

# Every bound below is one functional core period, the shorter clock, in
# both modes, since it holds the layout and not a mode's timing.
set crossing_bound $func_core_period

# Both resets are asserted and released asynchronously and pass a
# two-stage synchronizer in every domain that they reach (lrst_n in lclk
# and in core_clk, core_rst_n in core_clk).
set reset_ports [get_ports {lrst_n core_rst_n}]
# Asynchronous inputs: the bound keeps both copies of lrst_n within a cycle
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Asynchronous inputs: no hold relation to any clock
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings between lclk and core_clk
# ============================================================================

# The two clocks are asynchronous to each other.
set lane_to_core_from [get_cells {*.wr_gray* *.wr_ack* *.g_entry*.word_q*}]
set lane_to_core_to   [get_cells {*.u_wr_gray_sync.sync_meta* *.u_ack_sync.sync_meta* *.rd_data_q*}]
set core_to_lane_from [get_cells {*.rd_gray_q* *.req_q*}]
set core_to_lane_to   [get_cells {*.u_rd_gray_sync.sync_meta* *.u_req_sync.sync_meta*}]

# Write pointer, acknowledge and FIFO words into the core: the pointer's
# bits reach their synchronizer within one read cycle, and a word settles
# before the pointer that announces it has passed two core_clk stages
set_max_delay $crossing_bound -ignore_clock_latency \
  -from $lane_to_core_from -to $lane_to_core_to
# Read pointer and clear request into the lane clock, bounded alike
set_max_delay $crossing_bound -ignore_clock_latency \
  -from $core_to_lane_from -to $core_to_lane_to

# Asynchronous clocks: a hold check between them has no meaning
set_false_path -hold -from $lane_to_core_from -to $lane_to_core_to
# Asynchronous clocks: a hold check between them has no meaning
set_false_path -hold -from $core_to_lane_from -to $core_to_lane_to
