# ============================================================================
# handoff_abstract.tcl : port slacks of the hand-off timing view
# ============================================================================

set dir    $env(READBACK_DIR)
set design $env(READBACK_DESIGN)

foreach lib $env(READBACK_LIBS) { read_liberty $lib }
read_liberty $env(READBACK_VIEW)
read_verilog $env(READBACK_WRAPPER)
link_design ${design}_board
read_sdc $env(READBACK_BOUNDARY)

set out [open $env(READBACK_ABSTRACT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $out "$name\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $out
puts "READBACK abstract [file tail $env(READBACK_VIEW)]: [llength [get_ports *]] ports"
