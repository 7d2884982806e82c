# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the extracted routed layout
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/$::env(LEVEL).tcl
source flow/$::env(LEVEL)_routing.tcl
source flow/clock_report.tcl

read_db $build/9_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom-$route_top -clock $trunk_bottom-$trunk_top

extract_for_timing $rc_rules
clock_report "routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round repairs on extracted wires, places the new cells among the
# fillers, routes the touched nets and extracts again. A round that loses
# is undone.
repair_routed $hold_margin $route_bottom $route_top $rc_rules

check_placement -verbose
global_connect
check_routes $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antenna.rpt

extract_for_timing $rc_rules
clock_report "after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db      $build/10_eco.odb
write_verilog $build/final.v
