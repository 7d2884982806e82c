# ----------------------------------------------------------------------------
# eco1.tcl
# ECO 1 on the routed top: counter gates and spares
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/top.tcl
source flow/top_routing.tcl
source $::env(ECO_HOOKS)

set start_db $::env(START_DB)
set map_file $::env(MAP_FILE)
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom-$route_top -clock $trunk_bottom-$trunk_top
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Start places, to show afterwards that no start cell moved
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Free room
# ----------------------------------------------------------------------------

# New cells take the place of whole runs of fill and decap cells that have
# exactly their width, so that no start cell moves, no filler is added and
# no decap cell ends up beside a logic cell (M1.b). Runs of plain fillers go
# first.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4}
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]

set rows {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
}

# Runs inside a placement blockage or a region stay as they are, since the
# legalizer holds a region's room for its own cells
set closed {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc run_is_closed {lx ly ux uy} {
    foreach box $::closed {
        lassign $box bx by bux buy
        if {$ux > $bx && $lx < $bux && $uy > $by && $ly < $buy} { return 1 }
    }
    return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set runs {}
dict for {y cells} $rows {
    set run {}
    foreach entry [concat [lsort -integer -index 0 $cells] {{-1 0 NULL}}] {
        lassign $entry x width inst
        set free [expr {$inst ne "NULL" && [[$inst getMaster] getName] in $fill_masters}]
        if {$free && ([llength $run] == 0 || $x == [lindex $run end 0] + [lindex $run end 1])} {
            lappend run $entry
            continue
        }
        if {[llength $run] && ![run_is_closed [lindex $run 0 0] $y [expr {[lindex $run end 0] + [lindex $run end 1]}] \
                                   [expr {$y + $row_height}]]} {
            set sites [expr {([lindex $run end 0] + [lindex $run end 1] - [lindex $run 0 0]) / $site_width}]
            set decaps [llength [lsearch -all -index 2 -glob [lmap item $run {
                list [lindex $item 0] [lindex $item 1] [[[lindex $item 2] getMaster] getName]
            }] sg13g2_decap*]]
            dict lappend runs $sites [list [lindex $run 0 0] $y $decaps [lmap item $run { lindex $item 2 }] \
                [expr {[lindex $run end 0] + [lindex $run end 1]}]]
        }
        set run [expr {$free ? [list $entry] : {}}]
    }
}

set removed_fillers {}

# Places a new cell in the nearest run of its width to a point (um). Where
# the band is sparse no run has the cell's width within reach, so the
# nearest longer run gives up its first cells, and fillers take the sites
# left over beside the new cell.
set filler_1 [$db findMaster sg13g2_fill_1]
set filler_2 [$db findMaster sg13g2_fill_2]
set added_fillers 0

proc nearest_run {widths x y {decap_cost 20}} {
    global runs dbu
    set best {}
    set best_cost 0
    foreach sites $widths {
        if {![dict exists $runs $sites]} continue
        set index 0
        foreach run [dict get $runs $sites] {
            lassign $run run_x run_y decaps fillers run_ux
            set near_x [expr {min(max($x, $run_x), $run_ux)}]
            set cost [expr {abs($near_x - $x) + abs($run_y - $y) + $decaps * $decap_cost * $dbu}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $sites $index]
                set best_cost $cost
            }
            incr index
        }
    }
    return $best
}

proc add_filler {master x y orient} {
    global block added_fillers
    set filler [odb::dbInst_create $block $master eco1_filler_$added_fillers]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr added_fillers
}

proc place_in_run {inst x_um y_um {reach_um 0}} {
    global runs site_width removed_fillers dbu block filler_1 filler_2
    set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set reach [expr {$reach_um * $dbu}]

    # A run of exactly the cell's width within reach, else the nearest
    # longer one
    set found [nearest_run [list $sites] $x $y]
    if {$found ne ""} {
        lassign [lindex [dict get $runs [lindex $found 0]] [lindex $found 1]] run_x run_y
        if {$reach > 0 && abs($run_x - $x) + abs($run_y - $y) > $reach} { set found "" }
    }
    if {$found eq ""} {
        set longer [lsort -integer [lmap width [dict keys $runs] { expr {$width >= $sites + 4 ? $width : [continue]} }]]
        set found [nearest_run $longer $x $y 0]
        if {$found eq ""} { error "eco1: no free run for [$inst getName]" }
    }
    lassign $found width index
    lassign [lindex [dict get $runs $width] $index] run_x run_y decaps fillers
    dict set runs $width [lreplace [dict get $runs $width] $index $index]
    set orient [[lindex $fillers 0] getOrient]

    # In a longer run the cell starts at the run's cell nearest the point,
    # with a filler on each side that is not the run's end, so that no decap
    # cell touches it
    set start 0
    if {$width != $sites} {
        set best_distance -1
        set position 0
        foreach filler $fillers {
            set distance [expr {abs([lindex [$filler getLocation] 0] - $x)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set start $position
            }
            incr position
        }
    }
    set cell_x [lindex [[lindex $fillers $start] getLocation] 0]
    if {$reach > 0 && abs($cell_x - $x) + abs($run_y - $y) > $reach} {
        error "eco1: [$inst getName] finds no run within $reach_um um"
    }
    set left_pad [expr {$start > 0 ? 2 : 0}]
    set need [expr {$width == $sites ? $sites : $left_pad + $sites + 1}]
    set taken 0
    foreach filler [lrange $fillers $start end] {
        if {$taken >= $need} break
        incr taken [expr {[[$filler getMaster] getWidth] / $site_width}]
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    if {$taken < $sites + $left_pad} { error "eco1: the run at [$inst getName] is too short" }

    if {$left_pad} { add_filler $filler_2 $cell_x $run_y $orient }
    set place_x [expr {$cell_x + $left_pad * $site_width}]
    $inst setOrient $orient
    $inst setLocation $place_x $run_y
    $inst setPlacementStatus PLACED

    set spare_x [expr {$place_x + $sites * $site_width}]
    for {set left [expr {$taken - $sites - $left_pad}]} {$left > 0} {} {
        set master [expr {$left >= 2 ? $filler_2 : $filler_1}]
        add_filler $master $spare_x $run_y $orient
        set step [expr {[$master getWidth] / $site_width}]
        incr left -$step
        incr spare_x [expr {$step * $site_width}]
    }
}

proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco1: $name could not be made" }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco1: net $name could not be made" }
    return $net
}

# Names from the netlist, whose brackets the database may hold escaped
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco1: net $name not found" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco1: instance $name not found" }
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Every start cell is fixed while the edits are placed and routed, so that
# the session neither moves nor removes one, and is set back afterwards
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}

begin_edits

# ----------------------------------------------------------------------------
# Counter gates
# ----------------------------------------------------------------------------

# Bit 0 of each counter loads clear & event | D_old. With the clear asserted
# the old logic gives 0, so bit 0 loads the event and the other bits load 0.
set change_cells {}
set file [open $map_file]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line counter flop old clear clear_polarity event event_polarity

    set register [find_inst $flop]
    set d_pin [$register findITerm D]
    if {[$d_pin getNet] ne [find_net $old]} { error "eco1: $flop D is not on $old" }
    set d_net [new_net eco1_counter${counter}_d]
    $d_pin disconnect
    $d_pin connect $d_net

    # One AND-OR cell where both terms are there as they are, else an AND
    # of the terms as found (a NOR for inverted ones) and an OR
    set cells {}
    if {$clear_polarity eq "true" && $event_polarity eq "true"} {
        set gate [new_cell sg13g2_a21o_1 eco1_counter${counter}]
        connect $gate A1 [find_net $clear]
        connect $gate A2 [find_net $event]
        connect $gate B1 [find_net $old]
        connect $gate X  $d_net
        lappend cells $gate
    } else {
        set term_net [new_net eco1_counter${counter}_term]
        if {$clear_polarity eq "inverted" && $event_polarity eq "inverted"} {
            set term [new_cell sg13g2_nor2_1 eco1_counter${counter}_keep]
            connect $term A [find_net $clear]
            connect $term B [find_net $event]
        } elseif {$clear_polarity eq "inverted"} {
            set term [new_cell sg13g2_nor2b_1 eco1_counter${counter}_keep]
            connect $term A   [find_net $clear]
            connect $term B_N [find_net $event]
        } else {
            set term [new_cell sg13g2_nor2b_1 eco1_counter${counter}_keep]
            connect $term A   [find_net $event]
            connect $term B_N [find_net $clear]
        }
        connect $term Y $term_net
        set gate [new_cell sg13g2_or2_1 eco1_counter${counter}]
        connect $gate A $term_net
        connect $gate B [find_net $old]
        connect $gate X $d_net
        lappend cells $term $gate
    }
    lappend change_cells {*}$cells

    lassign [$register getLocation] register_x register_y
    foreach cell $cells {
        place_in_run $cell [expr {$register_x / double($dbu)}] [expr {$register_y / double($dbu)}]
    }
}
close $file
puts "counter gates: [llength $change_cells]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups on a grid of eight columns and two rows over the band, each with
# the band's most used kinds and a tie cell for their inputs. Outputs stay
# open.
set spare_kinds {
    sg13g2_a22oi_1 sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_nand2_1 sg13g2_nor2_1
    sg13g2_o21ai_1 sg13g2_inv_2 sg13g2_buf_2
}
set spare_columns 8
set spare_rows    2
lassign $band_area band_lx band_ly band_ux band_uy

# The SRAMs and their blockages take the band's north rows, so the grid
# covers the rows below them, and a spare takes only a run near its point
set open_uy $band_uy
foreach blockage [$block getBlockages] {
    set box_ly [expr {[[$blockage getBBox] yMin] / double($dbu)}]
    if {$box_ly > $band_ly && $box_ly < $open_uy} { set open_uy $box_ly }
}
set spare_reach 100.0

set spare_cells {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set group [expr {$row * $spare_columns + $column}]
        set x [expr {$band_lx + ($column + 0.5) * ($band_ux - $band_lx) / $spare_columns}]
        set y [expr {$band_ly + ($row + 0.5) * ($open_uy - $band_ly) / $spare_rows}]

        set tie_net [new_net spare${group}_low]
        set tie [new_cell sg13g2_tielo spare${group}_tie]
        connect $tie L_LO $tie_net
        place_in_run $tie $x $y $spare_reach
        lappend spare_cells $tie

        set index 0
        foreach kind $spare_kinds {
            set spare [new_cell $kind spare${group}_[string map {sg13g2_ ""} $kind]_$index]
            foreach iterm [$spare getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
            }
            place_in_run $spare $x $y $spare_reach
            lappend spare_cells $spare
            incr index
        }
    }
}
foreach cell [concat $change_cells $spare_cells] {
    $cell setDoNotTouch 1
}
puts "spare cells: [llength $spare_cells] in [expr {$spare_rows * $spare_columns}] groups, rows at\
    [format %.1f [expr {$band_ly + 0.25 * ($open_uy - $band_ly)}]] and [format %.1f [expr {$band_ly + 0.75 * ($open_uy - $band_ly)}]] um"
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Shapes of a net's wires on each metal layer, vias aside
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}

proc overlaps {rect boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {[$rect xMax] > $lx && [$rect xMin] < $ux && [$rect yMax] > $ly && [$rect yMin] < $uy} {
            return 1
        }
    }
    return 0
}

# The router takes fill as an obstruction, and the fill stage covered the
# fillers' Metal1 too, which shuts in the new cells' pins. Fill within 5 um
# of a new cell goes before routing, and its area is filled again below.
set access_margin [expr {round(5.0 * $dbu)}]
set refill_boxes {}
foreach cell [concat $change_cells $spare_cells] {
    set box [$cell getBBox]
    lappend refill_boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
                               [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
}
set fill_removed 0
foreach fill [$block getFills] {
    if {[overlaps [$fill getRect] $refill_boxes]} {
        odb::dbFill_destroy $fill
        incr fill_removed
    }
}
puts "fill removed around the new cells: $fill_removed shapes"

set wires_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set wires_before [$net getName] [wire_shapes $net]
}

puts "edits routed: [route_edits $route_bottom $route_top $rc_rules]"
check_antennas -report_file $build/reports/eco1_antenna.rpt

set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set shapes [wire_shapes $net]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shapes} {
        dict set rerouted $name $shapes
    }
}
puts "nets rerouted: [dict size $rerouted]"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The router keeps only its own spacing to fill. Fill within 0.7 um of a
# rerouted wire (the fill rules keep 0.5 um) goes too, and every area that
# lost fill is filled again with the rules of the top's fill stage, its own
# pass then the platform's.
set clearance [expr {round(0.7 * $dbu)}]
set near {}
dict for {name shapes} $rerouted {
    foreach shape $shapes {
        lassign $shape layer lx ly ux uy
        dict lappend near $layer [list [expr {$lx - $clearance}] [expr {$ly - $clearance}] \
                                       [expr {$ux + $clearance}] [expr {$uy + $clearance}]]
    }
}

# Near boxes are sorted into bins of 20 um, so that each fill shape meets
# only the few boxes around it
set bin [expr {round(20.0 * $dbu)}]
set bins {}
dict for {layer boxes} $near {
    foreach box $boxes {
        lassign $box lx ly ux uy
        for {set bx [expr {$lx / $bin}]} {$bx <= $ux / $bin} {incr bx} {
            for {set by [expr {$ly / $bin}]} {$by <= $uy / $bin} {incr by} {
                dict lappend bins "$layer $bx $by" $box
            }
        }
    }
}

set refill_margin [expr {round(2.0 * $dbu)}]
set fill_removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set key "$layer [expr {[$rect xMin] / $bin}] [expr {[$rect yMin] / $bin}]"
    set boxes {}
    foreach bx [list [expr {[$rect xMin] / $bin}] [expr {[$rect xMax] / $bin}]] {
        foreach by [list [expr {[$rect yMin] / $bin}] [expr {[$rect yMax] / $bin}]] {
            if {[dict exists $bins "$layer $bx $by"]} { lappend boxes {*}[dict get $bins "$layer $bx $by"] }
        }
    }
    if {[llength $boxes] && [overlaps $rect $boxes]} {
        lappend refill_boxes [list [expr {[$rect xMin] - $refill_margin}] [expr {[$rect yMin] - $refill_margin}] \
                                   [expr {[$rect xMax] + $refill_margin}] [expr {[$rect yMax] + $refill_margin}]]
        odb::dbFill_destroy $fill
        incr fill_removed
    }
}
puts "fill removed near rerouted wires: $fill_removed shapes"

set rules_dense $::env(FILL_RULES)
foreach box $refill_boxes {
    set area [lmap value $box { expr {$value / double($dbu)} }]
    density_fill -rules $rules_dense -area $area
    density_fill -rules $platform/fill.json -area $area
}

# The top's keep-outs, as in its fill stage
set keep_out [lmap box $fill_keep_out { lmap value $box { ord::microns_to_dbu $value } }]
set layer_keep_out {}
foreach {layer boxes} $fill_layer_keep_out {
    dict set layer_keep_out $layer [lmap box $boxes { lmap value $box { ord::microns_to_dbu $value } }]
}
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_blocks} {
        set box [$inst getBBox]
        lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fill_dropped 0
set fill_added 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    if {![overlaps $rect $refill_boxes]} continue
    if {$layer ni $fill_layers || [overlaps $rect $keep_out]
        || ([dict exists $layer_keep_out $layer] && [overlaps $rect [dict get $layer_keep_out $layer]])
        || ($layer ni $fill_over_blocks && [overlaps $rect $block_boxes])} {
        odb::dbFill_destroy $fill
        incr fill_dropped
    }
}
puts "refill in [llength $refill_boxes] boxes, dropped by keep-outs: $fill_dropped"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}

set moved 0
set removed 0
foreach name [dict keys $start_places] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $removed_fillers} { puts "eco1: start cell $name removed"; incr removed }
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
        puts "eco1: start cell $name moved"
        incr moved
    }
}
puts "start cells moved: $moved, removed other than fillers: $removed, fillers removed: [llength $removed_fillers],\
    fillers added: $added_fillers"
if {$moved || $removed} { error "eco1: start cells moved or removed" }

set file [open $build/removed_fillers.txt w]
puts $file [join [lsort $removed_fillers] \n]
close $file

check_placement -verbose
check_routes $build/reports/eco1_drc.rpt

extract_for_timing $rc_rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db      $build/10_eco.odb
write_verilog $build/final.v
write_def     $build/final.def
