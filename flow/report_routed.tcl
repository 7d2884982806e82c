# ----------------------------------------------------------------------------
# report_routed.tcl
# Routed timing and clocks of one mode
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/$::env(LEVEL).tcl
source flow/$::env(LEVEL)_routing.tcl
source flow/clock_report.tcl

read_db $build/10_eco.odb
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]
extract_for_timing $rc_rules

set report $build/reports/routed_$mode.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Routed timing of $design, mode $mode, extracted wires"
puts $out ""
puts $out [format "%-12s %-6s %10s %10s %10s" clock corner setup_ns tns_ns hold_ns]
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set setup [find_timing_paths -scene $corner -path_group $name -path_delay max -group_path_count 1]
        set hold  [find_timing_paths -scene $corner -path_group $name -path_delay min -group_path_count 1]
        set tns 0.0
        foreach path [find_timing_paths -scene $corner -path_group $name -path_delay max \
                          -group_path_count 100000 -slack_max 0] {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts $out [format "%-12s %-6s %10s %10.3f %10s" $name $corner \
            [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}] $tns \
            [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]]
    }
}
puts $out ""
close $out

with_output_to_variable text { clock_report "routed, mode $mode" }
set out [open $report a]
puts $out $text
close $out

foreach scene [sta::scenes] {
    report_checks -scene [$scene name] -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
    report_checks -scene [$scene name] -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
