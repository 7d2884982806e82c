# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing and the routed checks
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/$::env(LEVEL).tcl
source flow/$::env(LEVEL)_routing.tcl

read_db $build/8_fill.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_bottom-$route_top -clock $trunk_bottom-$trunk_top
file mkdir $build/reports

detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose
global_connect

write_db $build/9_detail_route.odb
