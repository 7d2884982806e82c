# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of a routed level, one corner
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/$::env(LEVEL)_routing.tcl

set views $build/views
file mkdir $views
read_db $build/10_eco.odb

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------

# The timing view must not count the driving cell of the level's constraints
# into its arcs, since the level above drives each pin with its own cells,
# and that cell would be the slow library's at every corner.
set file [open $sdc_func]
set lines [split [read $file] \n]
close $file
set file [open $build/views_$corner.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} { puts $file $line }
}
close $file

set ::clock_tree_built 1
read_sdc $build/views_$corner.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One rules file serves all corners. Its capacitance is scaled by 1.12 at
# the slow and 0.88 at the fast corner, as the sign-off extraction does, by
# the unit in the SPEF's header.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/extracted_$corner.spef

set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set file [open $build/extracted_$corner.spef]
set text [read $file]
close $file
regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
set file [open $views/${design}_$corner.spef w]
puts -nonewline $file $text
close $file
file delete $build/extracted_$corner.spef

read_spef $views/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# Mean late latency from each clock pin to the level's registers and SRAMs,
# which the level above balances its own registers against
source flow/clock_report.tcl
set scene [[lindex [sta::scenes] 0] name]
set file [open $views/${design}_latency_$corner.txt w]
puts $file "# Written by flow/views.tcl: mean late clock latency (ns) at the $corner corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [clock_latencies $name $scene]]} {
        puts $file [format "%-12s %.4f" $name [mean_clock_latency $name $scene]]
    }
}
close $file
if {$corner ne "slow"} { exit }

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

write_verilog $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Layers that the level keeps free for the level above, such as TopMetal2
# over the lane, are taken out of the closed layers. A layer that the level
# above may use in part, such as TopMetal1 in the lane's column, is closed
# by the level's own box instead.
source flow/abstract_layers.tcl
edit_abstract $views/$design.lef $design $abstract_open_layers $abstract_layer_boxes
