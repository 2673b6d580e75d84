# ============================================================================
# view_case.tcl : the view step on the smallest case of the writer's fault
# ============================================================================

# Writes the case's timing view as views.tcl writes a block's, figures
# its arcs with view_figures.tcl, corrects it with view_correct.py, and
# holds the result: the view as written must read its worst setup arc
# below the timer's (the fault is still there to see), and the corrected
# view must read every arc within the tolerance of the timer's.
# VIEW_CASE_LIBS: the kit's views of one corner; VIEW_CASE_DIR: output.
foreach lib $env(VIEW_CASE_LIBS) { read_liberty $lib }
set here [file dirname [file normalize [info script]]]
read_verilog $here/view_case.v
link_design view_case
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
# The carry net's load stands in for the carry chain of a counter
set_load 4 [get_nets con]
set_load 5 [get_ports q]
set_input_delay 100 -clock clk [get_ports {a b ci}]
set_output_delay 100 -clock clk [get_ports q]

set dir $env(VIEW_CASE_DIR)
file mkdir $dir
write_timing_model -library_name view_case $dir/view_case_raw.lib
set scripts [file join [file dirname [file dirname $here]] .. scripts]
exec python3 $scripts/view_correct.py arcs $dir/view_case_raw.lib $dir/view_case.arcs.tsv
source [file join [file dirname $here] .. common view_figures.tcl]
view_figures $dir/view_case.arcs.tsv $dir/view_case.figures.tsv
puts [exec python3 $scripts/view_correct.py correct --figures $dir/view_case.figures.tsv \
  --report $dir/view_case_correction.txt $dir/view_case_raw.lib $dir/view_case.lib]
