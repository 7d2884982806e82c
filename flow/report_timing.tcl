# ----------------------------------------------------------------------------
# report_timing.tcl
# Placed timing per clock at the slow corner
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

read_db $build/5_detail_place.odb
read_sdc $sdc_func
estimate_parasitics -placement

set report $build/reports/placed_timing.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Placed timing of $design at the slow corner, ideal clocks, wires estimated from placement"
puts $out ""
# The target is a worst slack no lower than 5% of the clock's period
puts $out [format "%-14s %10s %10s %10s %10s" clock period_ns wns_ns tns_ns target_ns]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    set tns 0.0
    foreach path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $out [format "%-14s %10.3f %10s %10.3f %10.3f" $name $period $wns $tns [expr {-0.05 * $period}]]
}
close $out

# Worst paths of each clock, then those between registers alone
foreach clock [all_clocks] {
    report_checks -path_group [get_name $clock] -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
}
foreach clock [all_clocks] {
    report_checks -path_group [get_name $clock] -from [all_registers] -to [all_registers] \
        -group_path_count 3 -format end -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
