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
# Root in the u_lane0/u_lane1 channel
# ----------------------------------------------------------------------------

# The scan muxes, the divider and the buffers of the divided clocks stand
# together in the root site, row by row above three rows left for the branch
# and delay buffers. Each divider register stands beside its clock buffer and
# mux, since 64 to 72 um of wire on a divider output cost up to 0.36 ns. The
# counter's gates, the divider's reset gate and the registers' tie cells
# come along, so that the counter's nets stay inside the site. The control
# registers stay where placement put them, on a leaf of the balanced clk_sym
# tree among the top's other clk_sym registers: in the site they formed a
# leaf of their own that arrived 0.15 ns after the rest.
lassign $root_site site_lx site_ly site_ux site_uy
set root_x [expr {($site_lx + $site_ux) / 2}]
set root_y [expr {($site_ly + $site_uy) / 2}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[ord::dbu_to_microns [$box xMin]] == $site_lx && [ord::dbu_to_microns [$box yMin]] == $site_ly} {
        odb::dbBlockage_destroy $blockage
    }
}

set root_names [root_registers]

set divider_inputs [lmap name $divider_cells { get_full_name [get_pins $name/D] }]
set root_logic {}
foreach cell [fanin_cells [get_pins $divider_inputs]] {
    set name [get_full_name $cell]
    if {$name in $root_names || [[[$block findInst $name] getMaster] isSequential]} continue
    lappend root_logic $name
}
foreach name $root_names {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/RESET_B]] \
        -filter "direction == output"]]
    if {[llength $driver] && [get_full_name $driver] ni $root_logic} { lappend root_logic [get_full_name $driver] }
}

set site_rows [list \
    {u_clocks.u_pkt_out_buf.u_cell} \
    {u_clocks.u_pkt_buf.u_cell u_clocks.u_pkt_mux.u_cell} \
    {u_clocks.pkt_level$_DFFE_PP0P_} \
    {u_clocks.u_sym_mux.u_cell} \
    {u_clocks.dec_level$_DFFE_PP0P_} \
    {u_clocks.u_dec_buf.u_cell u_clocks.u_dec_mux.u_cell}]
foreach name $root_names {
    if {$name ni $divider_cells} { lappend site_rows [list $name] }
}
lappend site_rows $root_logic

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_row 3
foreach row $site_rows {
    set x $site_lx
    foreach name $row {
        set inst [$block findInst $name]
        if {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] > $site_ux} {
            set x $site_lx
            incr site_row
        }
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$site_ly + $site_row * $row_height}]]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    }
    incr site_row
}
detailed_placement
foreach name [concat $root_cells $root_names $root_logic] {
    [$block findInst $name] setPlacementStatus LOCKED
}
estimate_parasitics -placement

# The divider registers' outputs are clocks. Their other loads, the counter
# and the next register of the scan chain, take a buffer of their own beside
# the register, so that hold repair can pad those paths, and the clock nets
# stay light.
foreach name $divider_cells {
    set net [get_nets -of_objects [get_pins $name/Q]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $root_cells} { lappend loads $pin }
    }
    lassign [[$block findInst $name] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -buffer_name divider_data -net_name divider_data \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Shared trunk
# ----------------------------------------------------------------------------

# clk_sym and scan_clk run side by side from their pins to the root, each
# through a buffer beside its pin and a repeater at each trunk point. Port
# buffering passed over both, since one is a clock and func holds the other
# by case analysis. The repeaters are kept from repair, and the nets between
# them take the trunk rule with the trees' upper levels.
set trunk_loads {
    clk_sym  {u_clocks.u_sym_mux.u_cell/A0}
    scan_clk {u_clocks.u_sym_mux.u_cell/A1 u_clocks.u_dec_mux.u_cell/A1 u_clocks.u_pkt_mux.u_cell/A1}
}
set trunk_nets {}
dict for {port loads} $trunk_loads {
    set pin [[$block findBTerm $port] getBBox]
    set points [concat [list [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]] \
        $trunk_points]
    foreach point $points {
        set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $loads] \
            -buffer_name ${port}_trunk -net_name ${port}_trunk -location $point]
        set_dont_touch $buffer
        set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
        $net setSigType CLOCK
        lappend trunk_nets [$net getName]
    }
}
set_dont_touch [get_nets $trunk_nets]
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

# The scan chains' lockup latches stand where the chains pass from one
# domain to the next, far from the root. They are taken off their clock
# while the trees are built, since on a branch net they would load it with
# their wire, and are hung on the nearest leaf of their tree after.
set lockups {}
dict for {clock mux} {clk_sym u_clocks.u_sym_mux.u_cell clk_dec u_clocks.u_dec_mux.u_cell clk_pkt u_clocks.u_pkt_mux.u_cell} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $mux/X]] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $lockup_cell} { lappend lockups [get_full_name $cell] $clock }
    }
}
foreach {name clock} $lockups {
    [[$block findInst $name] findITerm GATE_N] disconnect
}

set sym_tree [split_branch u_clocks.u_sym_mux.u_cell/X clk_sym $root_names]
set dec_tree [split_branch u_clocks.u_dec_mux.u_cell/X clk_dec {}]
set pkt_tree [split_branch u_clocks.u_pkt_mux.u_cell/X clk_pkt {u_clocks.u_pkt_out_buf.u_cell}]

# The reset synchronizer of clk_pkt and its retiming register stand at the
# inner corner beside the reset pins, 1.2 mm south of the band. On the band's
# tree they pulled every band register to 14 or 15 levels, since the builder
# balanced the band against the long way to them. They hang on a buffer of
# their own at the root, which is off its branch while the trees are built.
set corner_sinks {}
foreach pin [get_pins -of_objects [get_nets $pkt_tree] -filter "direction == input"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[ord::dbu_to_microns [lindex [$inst getLocation] 1]] < $band_reach_y} { lappend corner_sinks $pin }
}
set corner_head ""
if {[llength $corner_sinks]} {
    set corner_head [get_full_name [insert_buffer -buffer_cell $match_cell -load_pins $corner_sinks \
        -buffer_name clk_pkt_corner -net_name clk_pkt_corner -location [list $root_x $root_y]]]
    set_dont_touch [get_cells $corner_head]
    set corner_tree [get_full_name [get_nets -of_objects [get_pins $corner_head/X]]]
    set inst [$block findInst $corner_head]
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    $inst setDoNotTouch 1
    puts "clk_pkt corner: [llength $corner_sinks] sinks on their own buffer"
}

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
# Lane trunks
# ----------------------------------------------------------------------------

# The lane clock pins are reached by chains of trunk buffers along the
# channels (lane_trunk_points), each behind a buffer of its clock at the
# root, and not by the tree builder, which balanced them against the top's
# registers through up to 20 levels. The lanes' buffer at the root is taken
# off its branch while the trees are built and hung on it again after, so
# that the builder sees the top's registers alone.
proc lane_trunk {tree clock} {
    set block [ord::get_db_block]
    set pins [lmap lane [dict keys $::lane_trunk_points] { string cat $lane/$clock }]
    set head [insert_buffer -buffer_cell $::branch_cell -load_pins [get_pins $pins] \
        -buffer_name ${clock}_lanes -net_name ${clock}_lanes -location [list $::root_x $::root_y]]
    set_dont_touch $head
    set head [get_full_name $head]
    set nets [list [get_full_name [get_nets -of_objects [get_pins $head/X]]]]
    dict for {lane points} $::lane_trunk_points {
        foreach point $points {
            set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $lane/$clock] \
                -buffer_name ${clock}_[string map {u_ {}} $lane]_trunk \
                -net_name ${clock}_[string map {u_ {}} $lane]_trunk -location $point]
            set_dont_touch $buffer
            lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
        }
    }
    foreach net $nets { [$block findNet $net] setSigType CLOCK }
    return $head
}

# The lanes of one clock are matched to their latest pin at the slow corner,
# a buffer at a time in front of each early pin
proc match_lanes {clock} {
    set arrivals {}
    foreach lane [dict keys $::lane_trunk_points] {
        dict set arrivals $lane [late_arrival $lane/$clock $clock slow]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {lane arrival} $arrivals {
        set count 0
        while {$latest - [late_arrival $lane/$clock $clock slow] > $::match_step / 2} {
            set pin [$::block findInst $lane]
            lassign [[$pin findITerm $clock] getAvgXY] found x y
            set buffer [insert_buffer -buffer_cell $::match_cell -load_pins [get_pins $lane/$clock] \
                -buffer_name ${clock}_[string map {u_ {}} $lane]_match -net_name ${clock}_[string map {u_ {}} $lane]_match \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
            set_dont_touch $buffer
            [$::block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]] setSigType CLOCK
            detailed_placement
            estimate_parasitics -placement
            incr count
        }
        puts "lane trunk $lane/$clock: [format %.3f [late_arrival $lane/$clock $clock slow]] ns at the pin after $count match buffers"
    }
}

set lane_heads [dict create clk_sym [lane_trunk $sym_tree clk_sym] clk_dec [lane_trunk $dec_tree clk_dec]]
detailed_placement
estimate_parasitics -placement
foreach clock {clk_sym clk_dec} { match_lanes $clock }
dict for {clock head} $lane_heads {
    set inst [$block findInst $head]
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The trees start at the three branches. The lanes' clock pins count with
# the latency of the lane's own tree, so the band's registers are balanced
# to the lanes' registers. The nets behind the clock gates are listed too,
# since a net that the list leaves out gets no tree at all.
set tree_nets [list $sym_tree $dec_tree $pkt_tree]
if {$corner_head ne ""} { lappend tree_nets $corner_tree }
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
# Forwarded clock
# ----------------------------------------------------------------------------

# clk_pkt_out is taken from the leaf net of the band's tree nearest its pin,
# so that the forwarded edge follows the band's registers at both corners.
# Taken at the root, 1.44 mm from the pin, it left about 2 ns before the
# registers were clocked. The inverter pairs that shift hold at the port then
# needed made it later than the bus data in func, whose hold failed by
# 0.29 ns. A leaf net is rising at its registers, so its polarity is right,
# and one with room under the fanout limit of 8 is taken. The buffer stands
# at the root while the trees are built, so that the clk_pkt branch is not
# timed with the wire to the pin.
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
            set leaves [lsort -unique [concat $leaves [list $net]]]
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet]]
                }
            }
        }
    }
    return $leaves
}

proc nearest_leaf {tree x y} {
    set leaf ""
    set nearest 1e12
    foreach net [tree_leaves [[ord::get_db_block] findNet $tree]] {
        if {[llength [$net getITerms]] > 8} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set leaf $net
        }
    }
    return $leaf
}

set forwarded [$block findInst u_clocks.u_pkt_out_buf.u_cell]
set port_box [[$block findBTerm clk_pkt_out] getBBox]
set leaf [nearest_leaf $pkt_tree [$port_box xCenter] [$port_box yCenter]]
set input [$forwarded findITerm A]
$input disconnect
$input connect $leaf
$forwarded setLocation {*}[[[$leaf getFirstOutput] getInst] getLocation]
detailed_placement
estimate_parasitics -placement
puts "forwarded clock: from [$leaf getName]"

# Lockup latches onto their trees
set tree_roots [dict create clk_sym $sym_tree clk_dec $dec_tree clk_pkt $pkt_tree]
foreach {name clock} $lockups {
    set latch [$block findInst $name]
    set leaf [nearest_leaf [dict get $tree_roots $clock] {*}[$latch getLocation]]
    [$latch findITerm GATE_N] connect $leaf
    puts "lockup latch $name: on [$leaf getName]"
}
estimate_parasitics -placement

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

# The lanes' and the corner's buffers go back onto their branches. Each
# clock then has two groups of sinks, its lanes' registers (the mean arrival
# at the lane pins plus the lanes' own latency) and the top's registers, and
# clk_pkt has the band and the corner. The earlier groups get buffers at
# their roots until each mean arrival at the slow corner is within half a
# buffer of the latest. Each group counts with what routing added to it in
# a run with the lane trunks: 0.14 to 0.18 ns on the trunks and 0.26 to
# 0.27 ns on the builder's trees.
dict for {clock head} $lane_heads {
    set inst [$block findInst $head]
    $inst setDoNotTouch 0
    [$inst findITerm A] connect [$block findNet [dict get [dict create clk_sym $sym_tree clk_dec $dec_tree] $clock]]
    $inst setDoNotTouch 1
}
if {$corner_head ne ""} {
    set inst [$block findInst $corner_head]
    $inst setDoNotTouch 0
    [$inst findITerm A] connect [$block findNet $pkt_tree]
    $inst setDoNotTouch 1
}
estimate_parasitics -placement

set lane_latency {}
foreach view [split $::env(BLOCK_VIEWS)] {
    if {![string match *_latency_slow.txt $view]} continue
    set file [open $view]
    foreach line [split [read $file] \n] {
        if {[regexp {^(clk_\w+)\s+([0-9.]+)} $line -> clock latency]} { dict set lane_latency $clock $latency }
    }
    close $file
}
foreach clock {clk_sym clk_dec} {
    if {![dict exists $lane_latency $clock]} { error "cts_top: the lane's $clock latency was not found" }
}

set routed_offset [dict create clk_sym:lanes 0.18 clk_dec:lanes 0.14 clk_sym:top 0.26 clk_dec:top 0.26 \
    clk_pkt:band 0.27 clk_pkt:corner 0.26]
proc group_latency {group} {
    lassign [split $group :] clock part
    if {$part eq "corner"} {
        return [expr {[mean_late_arrival [gated_clock_pins $::corner_head/X] clk_pkt slow] \
            + [dict get $::routed_offset $group]}]
    }
    if {$part eq "lanes"} {
        set total 0.0
        foreach lane [dict keys $::lane_trunk_points] {
            set total [expr {$total + [late_arrival $lane/$clock $clock slow]}]
        }
        return [expr {$total / [dict size $::lane_trunk_points] + [dict get $::lane_latency $clock] \
            + [dict get $::routed_offset $group]}]
    }
    expr {[mean_clock_latency $clock slow] + [dict get $::routed_offset $group]}
}

# A buffer ahead of a group: the lanes' buffer output, or the loads of the
# branch net other than the lanes' buffer
proc delay_group {group} {
    lassign [split $group :] clock part
    set tree [dict get $::trees $clock]
    set head [expr {[dict exists $::lane_heads $clock] ? [dict get $::lane_heads $clock] : ""}]
    if {$part eq "corner"} {
        set net [get_nets -of_objects [get_pins $::corner_head/X]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
    } elseif {$part eq "lanes"} {
        set net [get_nets -of_objects [get_pins $head/X]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
    } else {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $tree] -filter "direction == input"] {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {$name ne $head && $name ne $::corner_head} { lappend loads $pin }
        }
    }
    set insts [lmap pin $loads { $::block findInst [get_full_name [get_cells -of_objects $pin]] }]
    set held [lmap inst $insts { $inst isDoNotTouch }]
    foreach inst $insts { $inst setDoNotTouch 0 }
    set buffer [insert_buffer -buffer_cell $::match_cell -load_pins $loads \
        -buffer_name ${clock}_${part}_delay -net_name ${clock}_${part}_delay -location [list $::root_x $::root_y]]
    foreach inst $insts state $held { $inst setDoNotTouch $state }
    set_dont_touch $buffer
    [$::block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]] setSigType CLOCK
    detailed_placement
    estimate_parasitics -placement
}

set trees [dict create clk_sym $sym_tree clk_dec $dec_tree clk_pkt $pkt_tree]
set groups {clk_sym:lanes clk_sym:top clk_dec:lanes clk_dec:top clk_pkt:band}
if {$corner_head ne ""} { lappend groups clk_pkt:corner }
set latest 0.0
foreach group $groups { set latest [expr {max($latest, [group_latency $group])}] }
foreach group $groups {
    set count 0
    while {$latest - [group_latency $group] > $match_step / 2} {
        delay_group $group
        incr count
    }
    puts "family match: $group [format %.3f [group_latency $group]] ns after $count buffers"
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
