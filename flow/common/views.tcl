# ============================================================================
# views.tcl : abstract and timing view of one mode and corner
# ============================================================================

# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output. The constraints leave out the input
# driver, which would count into every arc (FXR_VIEW).
set ::FXR_VIEW 1
set flow_late_sdc 1
source $env(FLOW_COMMON)/setup.tcl

# Constraints of the mode
# Both levels' constraints take the mode from either variable, each
# preferring another one, so both are set.
set mode func
if {[info exists env(FLOW_MODE)]} {
  set mode $env(FLOW_MODE)
}
set ::FXR_MODE $mode
set ::env(FXR_MODE) $mode
read_sdc $env(FLOW_SDC)

read_spef $env(FLOW_SPEF)

# Functional views keep the plain name that the top and sign-off read
set design $env(FLOW_DESIGN)
set corner $env(FLOW_CORNER)
set view ${design}_$corner
if {$mode ne "func"} {
  set view ${design}_${mode}_$corner
}
set raw $env(FLOW_VIEWS)/view_work/$view
file mkdir [file dirname $raw]
write_timing_model -library_name $view $raw.lib

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(FLOW_VIEWS)/$design.lef
}

# The writer leaves out arcs from one output of a cell to another (a full
# adder's carry to its sum): each arc of the view is figured by the timer
# with and without them and moved by the difference (view_figures.tcl).
# This comes last, as it changes the session's constraints.
set scripts [file join [file dirname [file dirname [file normalize $env(FLOW_COMMON)]]] scripts]
exec python3 $scripts/view_correct.py arcs $raw.lib $raw.arcs.tsv
source [file join $env(FLOW_COMMON) view_figures.tcl]
view_figures $raw.arcs.tsv $raw.figures.tsv
puts [exec python3 $scripts/view_correct.py correct --figures $raw.figures.tsv \
  --report $env(FLOW_VIEWS)/${view}_correction.txt $raw.lib $env(FLOW_VIEWS)/$view.lib]
