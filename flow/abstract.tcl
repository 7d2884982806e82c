# ----------------------------------------------------------------------------
# abstract.tcl
# Early abstract and timing view of the placed lane
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/lane.tcl
source flow/lane_routing.tcl

read_db $build/5_detail_place.odb
read_sdc $sdc_func

# Each corner's view is written in a session of its own, since with several
# corners loaded every view would take the slow corner's clock to output.
# The view must not count the driving cell of the lane's constraints into
# its arcs, since the top drives each pin with its own cells.
set_drive 0 [all_inputs]
estimate_parasitics -placement

# Ideal clocks and placement wires: the top's first floorplan and timing
# start from these, and the views from the routed lane replace them.
write_timing_model -library_name fdec_lane_$corner -cell_name fdec_lane $build/fdec_lane_$corner.lib
if {$corner ne "slow"} { exit }

write_abstract_lef -bloat_occupied_layers $build/fdec_lane.lef

# The lane routes up to Metal5, so those layers are closed over the whole
# lane. TopMetal1 and TopMetal2 are opened or closed in part as in the
# routed lane's abstract.
source flow/abstract_layers.tcl
edit_abstract $build/fdec_lane.lef fdec_lane $abstract_open_layers $abstract_layer_boxes
