# ----------------------------------------------------------------------------
# check_level_lane.tcl
# SRAM column and routing columns of the lane
# ----------------------------------------------------------------------------

# Four SRAMs on the west core edge. In each bank the lower one is mirrored
# (MX) with its pins up, the upper one is R0 with its pins down, and the
# channel between them has the planned height.
lassign $core_area core_lx core_ly core_ux core_uy
if {[llength $macros] != 4} { fail "the lane holds [llength $macros] macros, not 4" }
foreach bank $bank_order {
    set lower [$block findInst $bank\_$bank_lower.u_macro]
    set upper ""
    foreach macro $macros {
        if {[string match $bank\_* [$macro getName]] && $macro ne $lower} { set upper $macro }
    }
    if {$lower eq "NULL" || $upper eq ""} { fail "bank $bank lacks an SRAM"; continue }
    foreach macro [list $lower $upper] orient {MX R0} {
        set name [$macro getName]
        set x [um [lindex [$macro getLocation] 0]]
        puts [format "macro %-24s %-3s at (%.2f, %.2f)" $name [$macro getOrient] $x [um [lindex [$macro getLocation] 1]]]
        if {[$macro getOrient] ne $orient} { fail "$name is [$macro getOrient], not $orient" }
        if {abs($x - $core_lx) > 0.01} { fail "$name is not on the west core edge" }
    }
    set gap [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
    if {abs($gap - $sram_channel) > 0.01} { fail "the pin channel of $bank is $gap um, not $sram_channel" }
}

# ----------------------------------------------------------------------------
# Routing columns
# ----------------------------------------------------------------------------

# No TopMetal1 supply strap in the span that the top keeps for routes over
# the lane
lassign $tm1_gap_span gap_lx gap_ux
set straps_in_gap 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[um [$box xMax]] > $gap_lx && [um [$box xMin]] < $gap_ux} { incr straps_in_gap }
        }
    }
}
puts "TopMetal1 straps between $gap_lx and $gap_ux um: $straps_in_gap"
if {$straps_in_gap} { fail "$straps_in_gap TopMetal1 straps stand in the routing columns" }
