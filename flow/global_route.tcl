# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing, repair on routed estimates, antennas
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/$::env(LEVEL).tcl
source flow/$::env(LEVEL)_routing.tcl
source flow/clock_report.tcl

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

# Metal2 is held back most, since the cells' pins crowd it and a full Metal2
# slows detailed routing most.
set_routing_layers -signal $route_bottom-$route_top -clock $trunk_bottom-$trunk_top
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
clock_report "on global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
clock_report "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_global_route.odb
