# ----------------------------------------------------------------------------
# liberty_flat.tcl
# Port slack of the flat top, for its Liberty check
# ----------------------------------------------------------------------------

source checks/flat_load.tcl

set out [open $::env(FLAT) w]
puts $out "# Written by checks/liberty_flat.tcl: flat top, mode $mode, $corner corner (ns)"

# ----------------------------------------------------------------------------
# Clock references
# ----------------------------------------------------------------------------

# The register that each port budget counts from, as the constraints chose
# it here, and the forwarded clock at its port
foreach clock {clk_sym clk_dec clk_pkt} {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $out [format "reference %-12s %10.4f %10.4f %s" $clock \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set port [get_ports clk_pkt_out]
puts $out [format "reference %-12s %10.4f %10.4f %s" clk_pkt_out \
    [get_property $port arrival_min_rise] [get_property $port arrival_max_rise] clk_pkt_out]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Worst setup and hold slack through each data port, with and without the
# credit for clock paths that its two registers share, the clock of the
# register at the port's other end, and that clock's early and late arrival
proc far_end {port direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay max]
    if {![llength $paths]} { return {none 0.0 0.0} }
    set path [lindex $paths 0]
    if {$direction eq "input"} {
        set clock [get_property $path endpoint_clock]
        set pin [get_property $path endpoint_clock_pin]
    } else {
        set clock [get_property $path startpoint_clock]
        set pin [get_property $path startpoint]
    }
    if {$clock eq "" || $pin eq ""} { return {none 0.0 0.0} }
    list [get_name $clock] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

set skip {clk_sym clk_pkt_out scan_clk scan_mode scan_en}
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $skip} { lappend ports $port }
}
set slack {}
foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    foreach port $ports {
        dict lappend slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
    }
}
set ::sta_crpr_enabled 1

foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    lassign [dict get $slack $name] setup hold setup_alone hold_alone
    lassign [far_end $port $direction] clock early late
    puts $out [format "port %-18s %-6s %10.4f %10.4f %10.4f %10.4f %-12s %8.4f %8.4f" $name $direction \
        $setup $hold $setup_alone $hold_alone $clock $early $late]
}
close $out
