# ----------------------------------------------------------------------------
# cts_top.tcl
# Top clock root, trees and repair
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/top.tcl
source flow/top_routing.tcl
source flow/clock_report.tcl
source flow/clock_trunks.tcl

read_db $build/5_detail_place.odb
read_sdc $sdc_func
estimate_parasitics -placement

set_routing_layers -signal $route_bottom-$route_top -clock $trunk_bottom-$trunk_top
set_wire_rc -clock -layer $trunk_bottom
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Root at the inner corner
# ----------------------------------------------------------------------------

# The scan muxes, the divider registers and the buffers of the divided
# clocks stand together in the notch margin beside the clk_sym pin, just
# south of the inner corner. Placement had put the divided clocks' buffers
# beneath the band, 1.2 mm from their registers, and the divided clocks left
# the root up to 1.2 ns later than with all of them at the corner. In the
# channel crossing itself the root's cells spread along the rows and took
# the tracks that the lane 2 samples need to enter their channel.
set root_x [expr {$column_ux + $notch_rows_x / 2}]
set root_y $pins_corner_top
foreach name $root_cells {
    set inst [$block findInst $name]
    $inst setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach name $root_cells {
    [$block findInst $name] setPlacementStatus LOCKED
}
estimate_parasitics -placement

# The divider registers' outputs are clocks. Their other loads, the counter
# and the next register of the scan chain, take a buffer of their own, so
# that hold repair can pad those paths, and the clock nets stay light.
foreach name $divider_cells {
    set net [get_nets -of_objects [get_pins $name/Q]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $root_cells} { lappend loads $pin }
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -buffer_name divider_data -net_name divider_data
}

# Port buffering passed over scan_clk, which func holds by case analysis.
# It takes a buffer beside its pin ahead of the scan clock muxes.
set scan_clk_net [get_nets -of_objects [get_ports scan_clk]]
set scan_clk_pin [[$block findBTerm scan_clk] getBBox]
insert_buffer -buffer_cell sg13g2_buf_4 -net $scan_clk_net -buffer_name scan_clk_port -net_name scan_clk_port \
    -location [list [ord::dbu_to_microns [$scan_clk_pin xCenter]] [ord::dbu_to_microns [$scan_clk_pin yCenter]]]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branches of the root
# ----------------------------------------------------------------------------

# Each clock's tree starts at a buffer of its own. The dividers stay on the
# clk_sym mux, and the forwarded clock's buffer on the clk_pkt mux, ahead of
# the band's tree.
proc split_branch {mux_pin name keep} {
    set net [get_nets -of_objects [get_pins $mux_pin]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $keep} { lappend loads $pin }
    }
    set buffer [insert_buffer -buffer_cell $::branch_cell -load_pins $loads \
        -buffer_name ${name}_branch -net_name ${name}_tree -location [list $::root_x $::root_y]]
    set_dont_touch $buffer
    return [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
}

set sym_tree [split_branch u_clocks.u_sym_mux.u_cell/X clk_sym $divider_cells]
set dec_tree [split_branch u_clocks.u_dec_mux.u_cell/X clk_dec {}]
set pkt_tree [split_branch u_clocks.u_pkt_mux.u_cell/X clk_pkt {u_clocks.u_pkt_out_buf.u_cell}]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk_sym delay
# ----------------------------------------------------------------------------

# The divided clocks leave the root one register, one buffer and one mux
# later than clk_sym. The clk_sym branch gets buffers ahead of its tree until
# it leaves within half a buffer of clk_dec at the slow corner.
proc late_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late
    return $late
}

set_propagated_clock [all_clocks]

proc tree_driver {net} {
    get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
}

# A buffer ahead of all loads of a tree's root net; returns the new root net
proc delay_tree {net} {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell $::match_cell -load_pins $loads \
        -buffer_name [regsub {_tree.*} $net {}]_delay -net_name [regsub {_tree.*} $net {}]_tree \
        -location [list $::root_x $::root_y]]
    set_dont_touch $buffer
    detailed_placement
    estimate_parasitics -placement
    get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
}

set target [late_arrival [tree_driver $dec_tree]/X clk_dec slow]
set count 0
while {$target - [late_arrival [tree_driver $sym_tree]/X clk_sym slow] > $match_step / 2} {
    set sym_tree [delay_tree $sym_tree]
    incr count
}
puts "clk_sym delay: $count buffers, [late_arrival [tree_driver $sym_tree]/X clk_sym slow] ns against clk_dec at $target ns"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The trees start at the three branches. The lanes' clock pins count with
# the latency of the lane's own tree, so the band's registers are balanced
# to the lanes' registers. The nets behind the clock gates are listed too,
# since a net that the list leaves out gets no tree at all.
set tree_nets [list $sym_tree $dec_tree $pkt_tree]
foreach gate [get_cells -filter "ref_name == $clock_gate_cell" *] {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list $tree_cells \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -apply_ndr none \
    {*}[tree_options $tree_skew 1]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The builder leaves a gated tree unbalanced against the rest: a gate is a
# sink at the leaf level, and its own tree comes on top. Each gate's clock
# pin moves up the tree, one buffer at a time, until its registers arrive
# within half a buffer of the other clk_pkt registers at the slow corner.
# A move passes one buffer or two inverters, so that the edge keeps its
# polarity.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report "after the tree"

proc gated_clock_pins {pin} {
    set found {}
    set net [get_nets -of_objects [get_pins $pin]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend found {*}[gated_clock_pins [get_full_name $cell]/X]
        } elseif {[string match sg13g2_inv_* [get_property $cell ref_name]]} {
            lappend found {*}[gated_clock_pins [get_full_name $cell]/Y]
        } else {
            lappend found [get_full_name $load]
        }
    }
    return $found
}

proc mean_late_arrival {pins clock corner} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [late_arrival $pin $clock $corner]}] }
    expr {$total / [llength $pins]}
}

foreach gate [get_cells -filter "ref_name == $clock_gate_cell" *] {
    set name [get_full_name $gate]
    set pins [gated_clock_pins $name/GCLK]
    set target [mean_clock_latency clk_pkt slow]
    set moves 0
    while {[mean_late_arrival $pins clk_pkt slow] - $target > $match_step / 2} {
        set clock_pin [[ord::get_db_block] findInst $name]
        set clock_pin [$clock_pin findITerm CLK]
        set driver [[[$clock_pin getNet] getFirstOutput] getInst]
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
            if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} break
        } elseif {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set parent [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent
        estimate_parasitics -placement
        incr moves
    }
    puts "clock gate $name: [llength $pins] registers at [format %.3f [mean_late_arrival $pins clk_pkt slow]] ns, moved up $moves buffers"
}

# ----------------------------------------------------------------------------
# One family
# ----------------------------------------------------------------------------

# Each tree is balanced to the lanes' clock pins plus the lanes' own
# latency, but the three trees end apart. The earlier trees get buffers at
# their roots until each mean arrival at the slow corner is within half a
# buffer of the latest.
set trees [dict create clk_sym $sym_tree clk_dec $dec_tree clk_pkt $pkt_tree]
set latest 0.0
dict for {clock net} $trees { set latest [expr {max($latest, [mean_clock_latency $clock slow])}] }
dict for {clock net} $trees {
    set count 0
    while {$latest - [mean_clock_latency $clock slow] > $match_step / 2} {
        dict set trees $clock [delay_tree [dict get $trees $clock]]
        incr count
    }
    puts "family match: $clock [format %.3f [mean_clock_latency $clock slow]] ns after $count buffers"
}

rule_clock_trunks $trunk_width $trunk_spacing $trunk_bottom $trunk_top

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report "after matching"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100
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
