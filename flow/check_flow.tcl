# ----------------------------------------------------------------------------
# check_flow.tcl
# Constraint, macro and supply checks of a placed level
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/5_detail_place.odb"}]
read_db $placed

set block    [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# Every warning while reading names an object that matches nothing or a
# command that does nothing, so each one fails the check.
set sdc [set sdc_$::env(MODE)]
with_output_to_variable sdc_messages { read_sdc $sdc }
foreach line [split $sdc_messages \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
        puts "FAIL  $sdc: $line"
        incr failures
    }
}

# Ports that carry a clock, as the forwarded clock does, are no data
# endpoints and are left out
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set open {}
foreach line [split $setup_messages \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_sources} { lappend open $name }
    if {[string match *loop* $line] || [string match *generated* $line]} { lappend open $line }
}
if {[llength $open]} {
    puts "FAIL  $::env(MODE) mode, check_setup:"
    puts $setup_messages
    incr failures
} else {
    puts "$::env(MODE) mode: every endpoint constrained, every register clocked"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Inside the core, on the manufacturing grid, fixed and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL  macro $name leaves the core"
        incr failures
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        puts "FAIL  macro $name at ($x, $y) is off the manufacturing grid"
        incr failures
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL  macro $name is [$macro getPlacementStatus], not fixed"
        incr failures
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "FAIL  macros $name and [$other getName] overlap"
            incr failures
        }
    }
}
puts "macros checked: [llength $macros]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            if {$open_supply < 10} { puts "FAIL  supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected" }
            incr open_supply
        }
    }
}
puts "unconnected supply pins: $open_supply"
incr failures $open_supply

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  $net grid: $message"
        incr failures
    }
}

if {$failures} {
    puts "check_flow: $failures failures"
    exit 1
}
puts "check_flow: clean"
