# ----------------------------------------------------------------------------
# route_hooks.tcl
# Layout tool commands that the routing stages call
# ----------------------------------------------------------------------------

# The stages in flow/ keep to OpenROAD's commands. What they need beyond
# those is taken from laypnr's own commands and options here.

# Tree builder options: a bound on skew, and trees that do not wait for
# one another to spare hold cells
proc tree_options {skew {apart 0}} {
    set options [list -max_skew $skew]
    if {$apart} { lappend options -no_tree_balance }
    return $options
}

# Routing layers of single nets
proc hold_net_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top $nets
}

# Extraction rules, which the estimates before routing take too
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extraction handed to the timer
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair rounds on the routed layout: repair on extracted wires, place,
# route the touched nets, extract again, undo a round that loses
proc repair_routed {hold_margin bottom top rules} {
    repair_routed_timing \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Count of the router's rule violations on the routed layout
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Instances in the fan-in cone of pins, back to register clock pins
proc fanin_cells {pins} {
    get_fanin -to $pins -flat -only_cells
}
