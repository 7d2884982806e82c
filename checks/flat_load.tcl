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
# Constraints and parasitics
# ----------------------------------------------------------------------------

read_sdc constraints/fdec_$mode.sdc

read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}
report_parasitic_annotation

# The specification's 5% OCV, also in the SDC, is set again here so that the
# figures do not rest on the SDC alone
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Ideal clocks time a placed netlist, which has no clock tree yet
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
    error "flat_load: CLOCKS is $clocks, not ideal or propagated"
}
