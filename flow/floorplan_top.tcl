# ----------------------------------------------------------------------------
# floorplan_top.tcl
# Top L outline, lanes, band SRAMs and pins
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/top.tcl

read_verilog $build/synth/synth.v
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/tracks.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The same abstract four times, unturned
foreach {name place} $lane_places {
    place_macro -macro_name $name -location $place -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Band SRAMs
# ----------------------------------------------------------------------------

lassign $band_area band_lx band_ly band_ux band_uy
set sram_master [[$block findInst [lindex $sram_west 0]] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_y      [expr {$band_uy - $sram_height}]

# West pair from the west edge, east pair from the east edge, a halo apart
set x $band_lx
foreach name $sram_west {
    place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
    set x [expr {$x + $sram_width + 2 * $sram_halo}]
}
set x [expr {$band_ux - $sram_width}]
foreach name [lreverse $sram_east] {
    place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
    set x [expr {$x - $sram_width - 2 * $sram_halo}]
}

# Halos keep cells off the SRAMs
foreach name [concat $sram_west $sram_east] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($band_lx, [ord::dbu_to_microns [$box xMin]] - $sram_halo)}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $sram_halo}] \
        [expr {min($band_ux, [ord::dbu_to_microns [$box xMax]] + $sram_halo)}] \
        [expr {min($band_uy, [ord::dbu_to_microns [$box yMax]] + $sram_halo)}]]
}

# Rows stay a small halo off every macro, so that the channels between the
# lanes keep rows for buffers
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# The channel between u_lane2 and u_lane0 keeps no rows. It carries the
# wires between the inner corner and the band, and cells in it had taken
# the tracks that those wires need.
set channel [list [ord::microns_to_dbu $column_ux] [ord::microns_to_dbu $row_y] \
                  [ord::microns_to_dbu [lindex [dict get $lane_places u_lane0] 0]] \
                  [ord::microns_to_dbu [expr {$row_y + $lane_height}]]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 2] &&
        [$box yMin] >= [lindex $channel 1] && [$box yMax] <= [lindex $channel 3]} {
        odb::dbRow_destroy $row
    }
}

# The clock root's site stays free until the trees
create_blockage -region $root_site

# Row pieces inside the halos of an SRAM pair go too, since no cell may
# stand there and no strap would reach their rails
foreach pair [list $sram_west $sram_east] {
    set first [[$block findInst [lindex $pair 0]] getBBox]
    set second [[$block findInst [lindex $pair 1]] getBBox]
    set halo [ord::microns_to_dbu $sram_halo]
    set lx [expr {min([$first xMin], [$second xMin]) - $halo}]
    set ux [expr {max([$first xMax], [$second xMax]) + $halo}]
    set ly [expr {[$first yMin] - $halo}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly} {
            odb::dbRow_destroy $row
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Places a pin with its shape inside the die. side is the direction from the
# edge into the die. The router counts the notch as an obstruction, so a pin
# on a notch edge (north or west) stands one gap inside it. Touching the
# notch, every such pin was a short.
proc place_edge_pin {port x y side} {
    set length $::pin_length
    set inset [expr {$::pin_notch_gap + $length / 2}]
    switch $side {
        north { place_pin -pin_name $port -layer $::pin_layer_v -location [list $x [expr {$y + $inset}]] -pin_size [list 0.42 $length] }
        south { place_pin -pin_name $port -layer $::pin_layer_v -location [list $x [expr {$y - $length / 2}]] -pin_size [list 0.42 $length] }
        west  { place_pin -pin_name $port -layer $::pin_layer_h -location [list [expr {$x - $inset}] $y] -pin_size [list $length 0.42] }
    }
}

# Pin position of a lane's port, from its abstract
proc lane_pin_center {lane port} {
    set pin [[[ord::get_db_block] findInst $lane] findITerm $port]
    set bbox [$pin getBBox]
    list [ord::dbu_to_microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

set sample_ports {}
foreach bus {sample_a sample_b} {
    for {set bit 0} {$bit < 10} {incr bit} { lappend sample_ports "${bus}\[$bit\]" }
}
lappend sample_ports block_start

# Lanes 0 and 1: each top pin right below its lane pin, across the channel
foreach lane {0 1} {
    foreach port $sample_ports {
        lassign [lane_pin_center u_lane$lane rx_$port] x y
        place_edge_pin rx${lane}_$port [expr {round($x / 0.48) * 0.48}] $notch_y north
    }
}

# Lanes 2 and 3: on the west edge of the notch. The lane pin farthest from
# that edge gets the top pin nearest its lane, which keeps every pin within
# 100 um of its own.
set y_step 2.94
foreach {lane start direction} [list 3 [expr {$margin_y + 4.2}] 1 2 [expr {$notch_y - 4.2}] -1] {
    set ranked [lsort -real -index 1 [lmap port $sample_ports {
        list $port [expr {$notch_x - [lindex [lane_pin_center u_lane$lane rx_$port] 0]}]
    }]]
    set y $start
    foreach entry [lreverse $ranked] {
        place_edge_pin rx${lane}_[lindex $entry 0] $notch_x [expr {round($y / 0.42) * 0.42}] west
        set y [expr {$y + $direction * $y_step}]
    }
}

# Clock, resets and test controls below the lane 2 samples at the inner corner
set y $pins_corner_top
foreach port $pins_corner {
    place_edge_pin $port $notch_x [expr {round($y / 0.42) * 0.42}] west
    set y [expr {$y - 4 * $y_step}]
}

# Scan chain ends along the notch from the inner corner, two tracks apart
# so that their port buffers spread along the margin rows
set x $pins_scan_west
foreach port [get_ports {scan_in* scan_out*}] {
    place_edge_pin [get_name $port] [expr {round($x / 0.48) * 0.48}] $notch_y north
    set x [expr {$x + $scan_pin_step}]
}

# Packet bus in the middle of the north edge, in the gap between the SRAMs
set packet_ports [get_ports $pins_packet]
set x [expr {$pins_packet_mid - [llength $packet_ports] * $pin_step / 2}]
foreach port $packet_ports {
    place_edge_pin [get_name $port] [expr {round($x / 0.48) * 0.48}] $die_uy south
    set x [expr {$x + $pin_step}]
}

write_db $build/1_floorplan.odb
