# ----------------------------------------------------------------------------
# flat_timing.tcl
# Slack across the hierarchy for one mode and corner
# ----------------------------------------------------------------------------

source checks/flat_load.tcl

# ----------------------------------------------------------------------------
# Worst and total slack
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $figure]} {
        error "flat_timing: no slack was found ($figure)"
    }
}

set verdict [expr {$setup_wns < 0.0 || $hold_wns < 0.0 ? "FAIL" : "pass"}]
set line [format "%-6s %-5s %-11s %9.3f %10.3f %9.3f %10.3f  %s" $mode $corner $clocks \
    $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
set summary [open $::env(SUMMARY) a]
puts $summary $line
close $summary
puts $line

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set paths $::env(PATHS)
report_checks -path_delay max -group_path_count 3 -format end -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $paths
report_checks -path_delay max -format full_clock_expanded -digits 3 >> $paths
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $paths

if {$verdict ne "pass"} {
    exit 1
}
