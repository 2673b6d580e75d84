# ============================================================================
# scan.tcl : fxr_lane scan flops, port buffers and capture groups
# ============================================================================

set flow_late_sdc 1
source $env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Scan flops and reset bypass
# ============================================================================

source $env(FLOW_COMMON)/reset_bypass.tcl
source $env(FLOW_COMMON)/scan_swap.tcl

# Clock gates at full strength
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[fxr::is_clock_gate $inst] && ![$inst swapMaster $gate_master]} {
    error "scan: clock gate [$inst getName] keeps [[$inst getMaster] getName]"
  }
}

set ::FXR_MODE func
read_sdc $env(FLOW_SDC)

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches gets a buffer of its own. The scan controls are
# constant under the functional mode's case analysis, which buffer_ports
# leaves out, so they get theirs by name.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ============================================================================
# Capture groups and FIFO entries
# ============================================================================

# The capture flops stand by the lane pins, each with its port buffer and
# delay units, and the FIFO entries beside them; the outline's settings name
# the script that places them for the edge that holds the lane pins.
source [file join $env(FLOW_BLOCK) $capture_placement]

write_db $env(FLOW_OUT)
