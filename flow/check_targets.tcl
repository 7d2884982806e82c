# ----------------------------------------------------------------------------
# check_targets.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/5_detail_place.odb"}]
read_db $placed

set block    [ord::get_db_block]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# ----------------------------------------------------------------------------
# Utilization by region
# ----------------------------------------------------------------------------

# Cell and macro area inside each region over the region's area. A region
# is a list of boxes, so that the L of the top is one region.
puts [format "%-14s %12s %12s %8s" region area_um2 used_um2 percent]
foreach {name boxes} $regions {
    set area 0.0
    set used 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            set ox [expr {min($ux, [um [$bbox xMax]]) - max($lx, [um [$bbox xMin]])}]
            set oy [expr {min($uy, [um [$bbox yMax]]) - max($ly, [um [$bbox yMin]])}]
            if {$ox > 0 && $oy > 0} { set used [expr {$used + $ox * $oy}] }
        }
    }
    set percent [expr {100.0 * $used / $area}]
    puts [format "%-14s %12.0f %12.0f %8.1f" $name $area $used $percent]
    dict set utilization $name $percent
}
if {[dict get $utilization $utilization_region] > $utilization_placed_max} {
    fail "utilization of $utilization_region is [format %.1f [dict get $utilization $utilization_region]]%, above $utilization_placed_max%"
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
source flow/check_level_$::env(LEVEL).tcl

# No cell may stand in a macro's halo
set cells_in_halo 0
foreach macro $macros {
    set macro_halo 0.0
    foreach {pattern halo} $macro_halos {
        if {[string match $pattern [$macro getName]]} { set macro_halo $halo; break }
    }
    set bbox [$macro getBBox]
    set lx [expr {[um [$bbox xMin]] - $macro_halo}]
    set ly [expr {[um [$bbox yMin]] - $macro_halo}]
    set ux [expr {[um [$bbox xMax]] + $macro_halo}]
    set uy [expr {[um [$bbox yMax]] + $macro_halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[um [$cell xMax]] > $lx + 0.001 && [um [$cell xMin]] < $ux - 0.001 &&
            [um [$cell yMax]] > $ly + 0.001 && [um [$cell yMin]] < $uy - 0.001} {
            incr cells_in_halo
        }
    }
}
puts "cells inside macro halos: $cells_in_halo"
if {$cells_in_halo} { fail "$cells_in_halo cells stand inside the halo of a macro" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each group of pins lies on its edge, a line x = position or y = position,
# between the two bounds along it
foreach {patterns axis position from to} $pin_sides {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set bbox [$bterm getBBox]
            set x [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2}]
            set y [expr {([um [$bbox yMin]] + [um [$bbox yMax]]) / 2}]
            if {$axis eq "y"} {
                set ok [expr {abs($y - $position) < 2 && $x >= $from && $x <= $to}]
            } else {
                set ok [expr {abs($x - $position) < 2 && $y >= $from && $y <= $to}]
            }
            if {!$ok} { fail "pin [$bterm getName] at ($x, $y) is not on $axis = $position between $from and $to" }
        }
    }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $route_top] getRoutingLevel]
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply} {
                incr supply_pins
                if {[$layer getName] ne $supply_pin_layer} {
                    fail "supply pin [$bterm getName] on [$layer getName], not $supply_pin_layer"
                }
            } else {
                incr signal_pins
                if {[$layer getRoutingLevel] > $top_level} {
                    fail "signal pin [$bterm getName] on [$layer getName], above $route_top"
                }
            }
        }
    }
}
puts "signal pin shapes: $signal_pins, supply pin shapes on $supply_pin_layer: $supply_pins"
if {!$supply_pins} { fail "the level has no supply pins" }

# The layers that the flow gave the router
set bottom [$tech findRoutingLayer [$block getMinRoutingLayer]]
set top    [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set bottom [expr {$bottom eq "NULL" ? "none" : [$bottom getName]}]
set top    [expr {$top eq "NULL" ? "none" : [$top getName]}]
puts "signal routing: $bottom to $top"
if {$bottom ne $route_bottom || $top ne $route_top} {
    fail "signal routing runs from $bottom to $top, not from $route_bottom to $route_top"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every register is a scan register, and each chain runs from its scan input
# to its scan output, passing between clock domains only through a lockup
# latch.
set scan_master sg13g2_sdfrbpq_1
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfr* $master]} { fail "register [$inst getName] is no scan register ($master)" }
    if {[string match sg13g2_sdf* $master]} { dict set registers [$inst getName] 0 }
}

foreach input $chain_inputs output $chain_outputs {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set roots {}
    set root ""
    set last ""
    set lockups 0
    while {1} {
        # The next scan data pin, behind buffers that repair put on the net
        # and behind a lockup latch
        set next ""
        set reached [list $net]
        set through_latch 0
        for {set i 0} {$i < [llength $reached] && $next eq ""} {incr i} {
            foreach pin [[lindex $reached $i] getITerms] {
                set master [[[$pin getInst] getMaster] getName]
                set port [[$pin getMTerm] getName]
                if {$port eq "SCD"} { set next [$pin getInst]; break }
                if {[string match sg13g2_buf_* $master] && $port eq "A"} {
                    lappend reached [[[$pin getInst] findITerm X] getNet]
                }
                if {$master eq "sg13g2_dllrq_1" && $port eq "D"} {
                    lappend reached [[[$pin getInst] findITerm Q] getNet]
                    set through_latch 1
                }
            }
        }
        if {$next eq ""} break

        set name [$next getName]
        if {[dict get $registers $name]} { fail "register $name is on two chains"; break }
        dict set registers $name 1
        set clock [[$next findITerm CLK] getNet]
        set driver [$clock getFirstOutput]
        while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set clock [[[$driver getInst] findITerm CLK] getNet]
            set driver [$clock getFirstOutput]
        }
        set next_root [expr {$driver eq "NULL" ? [$clock getName] : [[$driver getInst] getName]}]
        if {$root ne "" && $next_root ne $root} {
            if {$through_latch} {
                incr lockups
            } else {
                fail "chain $input passes from $root to $next_root at $name without a lockup latch"
            }
        }
        set root $next_root
        dict set roots $root 1
        set last $name
        set net [[$next findITerm Q] getNet]
        incr length
    }
    set reaches 0
    foreach reached_net $reached {
        foreach bterm [$reached_net getBTerms] {
            if {[$bterm getName] eq $output} { set reaches 1 }
        }
    }
    puts [format "chain %-12s %5d registers, %d lockups, clocks %s, ends on %s" $input $length $lockups [dict keys $roots] $last]
    if {!$length} { fail "chain $input is not stitched" }
    if {$length > $chain_length} { fail "chain $input holds $length registers, more than $chain_length" }
    if {[string match *stage1* $last]} { fail "chain $input ends on the synchronizer stage $last" }
    if {!$reaches} { fail "chain $input does not reach $output" }
}
set unchained [llength [lmap {name seen} $registers { if {$seen} continue; set name }]]
puts "registers on no chain: $unchained"
if {$unchained} { fail "$unchained scan registers are on no chain" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_targets: [llength $failures] failures"
    exit 1
}
puts "check_targets: all targets met"
