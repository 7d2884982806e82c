# ----------------------------------------------------------------------------
# flat_load.tcl
# Top and lane netlists linked flat for timing
# ----------------------------------------------------------------------------

source flow/platform.tcl

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set mode  $::env(MODE)

foreach name {LANE_NETLIST TOP_NETLIST LANE_SPEF TOP_SPEF} {
    if {![file exists $::env($name)]} {
        error "flat_load: $name $::env($name) does not exist"
    }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The lane comes in as its netlist, not as its timing view, so that paths run
# through it
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier fdec

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc read_parasitics {lanes} {
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
}

set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks ni {ideal propagated}} {
    error "flat_load: CLOCKS is $clocks, not ideal or propagated"
}

# The port budgets count from the mean clock arrival at the registers once
# the tree is built, so the parasitics come first. The SDC's loads are timed
# only after the parasitics are read again.
read_parasitics $lanes
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/fdec_$mode.sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
read_parasitics $lanes
report_parasitic_annotation

# The specification's 5% OCV, also in the SDC, is set again here so that the
# figures do not rest on the SDC alone
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
