# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone constraints of a routed level, one mode
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/$::env(LEVEL).tcl

set mode $::env(MODE)
set out  $::env(SDC_OUT)
read_db $build/10_eco.odb

# The constraints are read as for the routed timing reports, so that the
# port delays count from the same reference registers
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]
extract_for_timing $rc_rules

write_sdc -no_timestamp -digits 4 $out.raw

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------

# The writer names the slow library in every driving cell, which a session
# at another corner cannot find. Its own header lines name the libraries of
# this session and are replaced.
set file [open $out.raw]
set lines [split [read -nonewline $file] \n]
close $file
file delete $out.raw

set file [open $out w]
puts $file "# Written by flow/handoff_sdc.tcl from [set sdc_$mode] on the routed $design, mode $mode"
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    regsub { -library \S+} $line {} line
    puts $file $line
}
close $file
