# ----------------------------------------------------------------------------
# eco_hooks.tcl
# Layout tool commands for edits of a routed level
# ----------------------------------------------------------------------------

# The top's ECO stage in flow/ keeps to OpenROAD's commands. Placing and
# routing hand edits on a routed layout is taken from laypnr's follow_edits
# here.

# Opens an incremental session ahead of the edits
proc begin_edits {} {
    follow_edits
}

# Places the new cells, routes the changed nets in detail, extracts again
# and closes the session
proc route_edits {bottom top rules} {
    set result [follow_edits -detailed \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top] \
        -extract_args [list -ext_model_file $rules]]
    global_route -end_incremental
    return $result
}

# Repair rounds on the routed layout in the mode whose constraints are
# loaded, hold and slew only
proc repair_routed_hold {hold_margin bottom top rules} {
    repair_routed_timing \
        -hold_margin $hold_margin \
        -skip_design \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
