# ----------------------------------------------------------------------------
# cts_lane.tcl
# Lane clock trees, then setup and hold repair
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/$::env(LEVEL).tcl
source flow/$::env(LEVEL)_routing.tcl
source flow/clock_report.tcl
source flow/clock_trunks.tcl

read_db $build/5_detail_place.odb
read_sdc $sdc_func

set_routing_layers -signal $route_bottom-$route_top -clock $trunk_bottom-$trunk_top
set_wire_rc -clock -layer $trunk_bottom

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clusters of 8 keep every tree net within the library's fanout limit. The
# rule goes on the trunks below, so the builder sets none of its own.
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -apply_ndr none \
    {*}[tree_options $tree_skew]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

rule_clock_trunks $trunk_width $trunk_spacing $trunk_bottom $trunk_top

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The budgets count from the mean arrival at the registers, which only the
# built tree gives.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report "after the tree"

# ----------------------------------------------------------------------------
# Matched latency
# ----------------------------------------------------------------------------

# The clocks of a level reach their registers with one latency, since data
# crosses between them inside the level and the level above balances its
# tree to that one figure. Buffers go after the pin of each early clock
# until its mean arrival at the slow corner is within half a buffer of the
# latest.
if {[info exists matched_clocks]} {
    set latest 0.0
    foreach name $matched_clocks {
        dict set means $name [mean_clock_latency $name slow]
        set latest [expr {max($latest, [dict get $means $name])}]
    }
    foreach name $matched_clocks {
        set count 0
        while {$latest - [mean_clock_latency $name slow] > $match_step / 2} {
            set driver [lindex [get_ports $name] 0]
            set buffer [insert_buffer -buffer_cell $match_cell -net [get_nets -of_objects $driver] \
                -buffer_name ${name}_match -net_name ${name}_match]
            set_dont_touch $buffer
            estimate_parasitics -placement
            incr count
        }
        puts "latency match: $name [format %.3f [mean_clock_latency $name slow]] ns after $count buffers"
    }
    clock_report "after matching"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100

# The SRAMs' hold times at the fast corner grow with their input slew, which
# the estimates undercount, so hold is repaired with a margin.
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
clock_report "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build/6_cts.odb
