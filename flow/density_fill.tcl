# ----------------------------------------------------------------------------
# density_fill.tcl
# Decap cells and metal fill for the kit's density rules
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/$::env(LEVEL)_routing.tcl

read_db $build/10_eco.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------------

# Cells and fillers fill the rows and hold 31% Activ, below the kit's global
# minimum of 35%, and their poly leaves no room for Activ fill. A decap cell
# holds 49%. In each run of plain fillers, decap cells take the middle and
# a filler stays at each end, since decap cells next to logic cells break
# the kit's Metal1 spacing rule M1.b. No signal wire runs on Metal1 there.
set filler_master [[ord::get_db] findMaster sg13g2_fill_2]
set decap_master  [[ord::get_db] findMaster sg13g2_decap_4]
set filler_width  [$filler_master getWidth]

set rows {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $filler_master} {
        lassign [$inst getLocation] x y
        dict lappend rows "$y [$inst getOrient]" [list $x $inst]
    }
}

set decaps 0
dict for {row fillers} $rows {
    lassign $row y orient
    set run {}
    foreach entry [concat [lsort -integer -index 0 $fillers] {{-1 NULL}}] {
        lassign $entry x inst
        if {[llength $run] && $x == [lindex $run end 0] + $filler_width} {
            lappend run $entry
            continue
        }
        for {set index 1} {$index + 2 < [llength $run]} {incr index 2} {
            set decap [odb::dbInst_create $block $decap_master decap_fill_$decaps]
            $decap setOrient $orient
            $decap setLocation [lindex $run $index 0] $y
            $decap setPlacementStatus PLACED
            odb::dbInst_destroy [lindex $run $index 1]
            odb::dbInst_destroy [lindex $run $index+1 1]
            incr decaps
        }
        set run [list $entry]
    }
}
check_placement -verbose
global_connect
puts "decap cells in filler runs: $decaps"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The platform's fill keeps 1 um from wires and takes only 2 by 5 um shapes,
# which left Metal1 to Metal3 below the kit's global density of 35%. These
# three layers are filled first with 5 by 2 and 2 by 2 um shapes, 0.5 um
# from wires (the kit asks for 0.42) and 0.6 um from other fill. The
# platform's fill then takes the other layers and any room left.
#
# The platform's 10 by 5 um shapes, 4.9 um from wires, filled only 30% of
# TopMetal1 between the lane's straps. The kit asks for 3 um from wires and
# from other fill (TM1Fil.b, TM1Fil.c) and allows 10 by 10 um (TM1Fil.a1),
# so TopMetal1 is filled first with those, 3.5 um from wires.

# Rules of the first pass: layer, GDS number, widths and heights, spacing
# to fill and to wires (um)
set dense_fill {
    Metal1      8  {5.0 2.0}   {2.0 2.0}   0.6  0.5
    Metal2     10  {2.0 2.0}   {5.0 2.0}   0.6  0.5
    Metal3     30  {5.0 2.0}   {2.0 2.0}   0.6  0.5
    TopMetal1 126  {10.0 5.0}  {10.0 5.0}  3.0  3.5
}
set entries {}
foreach {layer number widths heights to_fill to_wire} $dense_fill {
    lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
        "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer $number $layer [join $widths ", "] [join $heights ", "] $to_fill $to_wire]
}
set file [open $build/density_fill.json w]
puts $file "{\"layers\": {[join $entries ",\n"]},\n\"outline\": {\"layer\": 39, \"datatype\": 4}}"
close $file

density_fill -rules $build/density_fill.json
density_fill -rules $platform/fill.json

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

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

proc overlaps {rect boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {[$rect xMax] > $lx && [$rect xMin] < $ux && [$rect yMax] > $ly && [$rect yMin] < $uy} {
            return 1
        }
    }
    return 0
}

# Layers that the level leaves unfilled, fill outside the outline or in a
# layer's own keep-out, and fill over a hardened block on the layers that
# the block fills itself
set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    if {$layer ni $fill_layers || [overlaps $rect $keep_out]
        || ([dict exists $layer_keep_out $layer] && [overlaps $rect [dict get $layer_keep_out $layer]])
        || ($layer ni $fill_over_blocks && [overlaps $rect $block_boxes])} {
        odb::dbFill_destroy $fill
        incr removed
    }
}

# ----------------------------------------------------------------------------
# Notch edges
# ----------------------------------------------------------------------------

# The density windows that the notch cuts hold only a strip of the margin
# along its edges, where fill crossing the notch edge was removed whole above.
# The fill of Metal1 to Metal5 in the margins (notch_fill_areas) is redone in
# two passes. Shapes of 2 um go first at the platform's 1.2 um spacing, which
# keeps the open margin well below the kit's maximum window cover of 75%.
# Shapes 1 um wide, the kit's minimum, then take the gaps between wires and
# the narrow margin at the edge, 0.6 um from other fill as in the first pass.
if {[info exists notch_fill_areas]} {
    set notch_layers {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67}
    set notch_boxes [lmap box $notch_fill_areas { lmap value $box { ord::microns_to_dbu $value } }]
    foreach fill [$block getFills] {
        if {[dict exists $notch_layers [[$fill getTechLayer] getName]] && [overlaps [$fill getRect] $notch_boxes]} {
            odb::dbFill_destroy $fill
        }
    }

    # Passes: widths, heights, space to fill and to wires (um)
    set notch_passes {
        {5.0 2.0}     {2.0 2.0}     1.2  0.5
        {5.0 2.0 1.0} {1.0 1.0 1.0} 0.6  0.5
    }
    foreach {widths heights fill_space wire_space} $notch_passes {
        set entries {}
        dict for {layer number} $notch_layers {
            lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
                "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
                $layer $number $layer [join $widths ", "] [join $heights ", "] $fill_space $wire_space]
        }
        set file [open $build/notch_fill.json w]
        puts $file "{\"layers\": {[join $entries ",\n"]},\n\"outline\": {\"layer\": 39, \"datatype\": 4}}"
        close $file
        foreach area $notch_fill_areas {
            density_fill -rules $build/notch_fill.json -area $area
        }
    }

    # The fill tool sees no block pins, so fill near a pin on the notch edge
    # is taken out again.
    set clearance [ord::microns_to_dbu 0.5]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pin_boxes [[$box getTechLayer] getName] [list \
                    [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }
    set pin_removed 0
    foreach fill [$block getFills] {
        set layer [[$fill getTechLayer] getName]
        set rect  [$fill getRect]
        if {[dict exists $notch_layers $layer] && [dict exists $pin_boxes $layer]
            && [overlaps $rect $notch_boxes] && [overlaps $rect [dict get $pin_boxes $layer]]} {
            odb::dbFill_destroy $fill
            incr pin_removed
        }
    }
    puts "notch edge fill removed near pins: $pin_removed"
}

# ----------------------------------------------------------------------------
# Fill between the straps of the level above
# ----------------------------------------------------------------------------

# The straps of the level above repeat in pairs. Each gap between two of
# them, also those that reach past the outline, takes one row of fill
# centred in it.
if {[info exists gap_fill_layer]} {
    set layer  [[ord::get_db_tech] findLayer $gap_fill_layer]
    set half   [ord::microns_to_dbu [expr {$tm2_width / 2}]]
    set pitch  [ord::microns_to_dbu $tm2_pitch]
    set start  [ord::microns_to_dbu $tm2_start]
    set pair   [ord::microns_to_dbu $tm2_pair_step]
    set width  [ord::microns_to_dbu $gap_fill_width]
    set length [ord::microns_to_dbu $gap_fill_length]
    set space  [ord::microns_to_dbu $gap_fill_space]
    set margin [ord::microns_to_dbu $gap_fill_margin]
    set tech   [ord::get_db_tech]
    set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    lassign $die_area die_lx die_ly die_ux die_uy
    set lx [expr {[ord::microns_to_dbu $die_lx] + $margin}]
    set ux [expr {[ord::microns_to_dbu $die_ux] - $margin}]
    set ly [ord::microns_to_dbu $die_ly]
    set uy [ord::microns_to_dbu $die_uy]

    set centres {}
    for {set k -1} {$start + $k * $pitch < $uy + $pitch} {incr k} {
        lappend centres [expr {$start + $k * $pitch}] [expr {$start + $pair + $k * $pitch}]
    }
    set centres [lsort -integer $centres]

    set count 0
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        set gap_ly [expr {$low + $half}]
        set gap_uy [expr {$high - $half}]
        # Centred on the manufacturing grid: the gaps alternate between
        # 11.640 and 11.645 um, and half of the spare 6.045 um is off it.
        set row_ly [expr {$gap_ly + ($gap_uy - $gap_ly - $width) / 2 / $grid * $grid}]
        set row_uy [expr {$row_ly + $width}]
        if {$row_ly < $ly || $row_uy > $uy || $row_ly - $gap_ly < $space} continue
        for {set x $lx} {$x + $width <= $ux} {incr x [expr {$length + $space}]} {
            odb::dbFill_create $block 0 0 $layer $x $row_ly [expr {min($x + $length, $ux)}] $row_uy
            incr count
        }
    }
    puts "fill between the straps on $gap_fill_layer: $count shapes"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts {}
set areas {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    dict incr counts $layer
    if {![dict exists $areas $layer]} { dict set areas $layer 0.0 }
    dict set areas $layer [expr {[dict get $areas $layer] + [$rect dx] * double([$rect dy])}]
}
puts "fill removed: $removed"
set dbu [$block getDbUnitsPerMicron]
foreach layer [dict keys $counts] {
    puts [format "fill %-10s %8d shapes %12.0f um2" $layer [dict get $counts $layer] \
        [expr {[dict get $areas $layer] / $dbu / $dbu}]]
}

write_db  $build/11_density_fill.odb
write_def $build/final.def
