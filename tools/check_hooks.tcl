# ----------------------------------------------------------------------------
# check_hooks.tcl
# Layout tool commands that the project's checks call
# ----------------------------------------------------------------------------

# The checks in checks/ keep to OpenROAD's commands. The netlist cones that
# they need are taken from laypnr's own commands here.

# Register clock pins and ports that reach the given pins
proc cone_startpoints {pins} {
    get_fanin -to $pins -startpoints_only -flat
}

# Pins with a timing check, register clock pins and ports that the given
# pins reach
proc cone_endpoints {pins} {
    get_fanout -from $pins -endpoints_only -flat
}
