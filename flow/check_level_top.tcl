# ----------------------------------------------------------------------------
# check_level_top.tcl
# Lanes, band SRAMs and sample pins of the top
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Area of the L by the shoelace formula over its corners
set twice 0.0
set corners [llength $die_area]
for {set index 0} {$index < $corners} {incr index 2} {
    lassign [lrange $die_area $index [expr {$index + 1}]] x0 y0
    lassign [lrange [concat $die_area $die_area] [expr {$index + 2}] [expr {$index + 3}]] x1 y1
    set twice [expr {$twice + $x0 * $y1 - $x1 * $y0}]
}
puts [format "outline L area %.3f mm2, bounding box %.2f x %.2f um, notch %.2f x %.2f um" \
    [expr {abs($twice) / 2.0e6}] $die_ux $die_uy [expr {$die_ux - $notch_x}] $notch_y]

# ----------------------------------------------------------------------------
# Lanes and channels
# ----------------------------------------------------------------------------

# Each lane unturned at its place, and no channel between partitions wider
# than 30 um
set channel_max 30.0
foreach {name place} $lane_places {
    set lane [$block findInst $name]
    if {$lane eq "NULL"} { fail "lane $name is missing"; continue }
    lassign [$lane getLocation] x y
    set x [um $x]
    set y [um $y]
    puts [format "macro %-32s %-3s at (%.2f, %.2f)" $name [$lane getOrient] $x $y]
    if {[$lane getOrient] ne "R0"} { fail "$name is [$lane getOrient], not R0" }
    if {abs($x - [lindex $place 0]) > 0.01 || abs($y - [lindex $place 1]) > 0.01} {
        fail "$name is not at its place $place"
    }
}
foreach {west east} {u_lane2 u_lane0 u_lane0 u_lane1} {
    set gap [expr {[um [[[$block findInst $east] getBBox] xMin]] - [um [[[$block findInst $west] getBBox] xMax]]}]
    puts [format "channel %-8s %-8s %6.2f um" $west $east $gap]
    if {$gap > $channel_max} { fail "the channel between $west and $east is $gap um" }
}
set gap [expr {[um [[[$block findInst u_lane2] getBBox] yMin]] - [um [[[$block findInst u_lane3] getBBox] yMax]]}]
puts [format "channel %-8s %-8s %6.2f um" u_lane3 u_lane2 $gap]
if {$gap > $channel_max} { fail "the channel between u_lane3 and u_lane2 is $gap um" }
set gap [expr {[lindex $band_area 1] - [um [[[$block findInst u_lane0] getBBox] yMax]]}]
puts [format "channel %-8s %-8s %6.2f um" lanes band $gap]
if {$gap > $channel_max} { fail "the channel between the lanes and the band is $gap um" }

# ----------------------------------------------------------------------------
# Band SRAMs
# ----------------------------------------------------------------------------

# R0, so their pins face south, with their north edges on the band's
lassign $band_area band_lx band_ly band_ux band_uy
foreach name [concat $sram_west $sram_east] {
    set sram_inst [$block findInst $name]
    if {$sram_inst eq "NULL"} { fail "SRAM $name is missing"; continue }
    set box [$sram_inst getBBox]
    puts [format "macro %-32s %-3s at (%.2f, %.2f)" $name [$sram_inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    if {[$sram_inst getOrient] ne "R0"} { fail "$name is [$sram_inst getOrient], not R0" }
    if {abs([um [$box yMax]] - $band_uy) > 0.01} { fail "$name is not on the north edge" }
}

# ----------------------------------------------------------------------------
# Sample pins
# ----------------------------------------------------------------------------

# Each top sample pin within 100 um of its lane's pin
set reach_max 100.0
set reach_worst 0.0
foreach lane {0 1 2 3} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match rx${lane}_* $name]} continue
        set port [string map [list rx${lane}_ rx_] $name]
        set box [[[$block findInst u_lane$lane] findITerm $port] getBBox]
        set pin [$bterm getBBox]
        set dx [expr {([um [$box xMin]] + [um [$box xMax]] - [um [$pin xMin]] - [um [$pin xMax]]) / 2}]
        set dy [expr {([um [$box yMin]] + [um [$box yMax]] - [um [$pin yMin]] - [um [$pin yMax]]) / 2}]
        set reach [expr {hypot($dx, $dy)}]
        set reach_worst [expr {max($reach_worst, $reach)}]
        if {$reach > $reach_max} { fail "pin $name is [format %.1f $reach] um from its lane pin" }
    }
}
puts [format "sample pins: farthest %.1f um from their lane pins" $reach_worst]
