# ----------------------------------------------------------------------------
# checks_sdf.tcl
# Delays of a netlist as SDF for simulation
# ----------------------------------------------------------------------------

# The top is written flat with its lanes, the lane alone on its own
# constraints
if {$::env(LEVEL) eq "top"} {
    source checks/flat_load.tcl
} else {
    source flow/platform.tcl
    read_verilog $::env(LANE_NETLIST)
    link_design fdec_lane
    read_sdc constraints/fdec_lane_$::env(MODE).sdc
    read_spef $::env(LANE_SPEF)
    set_propagated_clock [all_clocks]
}

# laypnr leaves the arcs that timing does not use at zero, such as those from
# the reset pins, unless they are computed for the file
write_sdf -compute_unused_arcs $::env(SDF)
