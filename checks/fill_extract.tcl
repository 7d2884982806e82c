# ----------------------------------------------------------------------------
# fill_extract.tcl
# Extraction of a routed level without its fill and with its fill grounded
# ----------------------------------------------------------------------------

# The fill shapes of the DEF's FILLS section become metal of the ground net
# for the third extraction, so that their coupling to a wire counts as
# capacitance to ground, which loads the wire more than floating fill.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

set def $::env(DEF)
set out $::env(OUT)
set rules $platform/IHP_rcx_patterns.rules
if {![file exists $def]} {
    error "fill_extract: $def does not exist"
}
file mkdir $out

read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "fill_extract: $def holds [$block getName], not $design"
}

proc extract_to {file} {
    file delete $file
    extract_parasitics -ext_model_file $::rules
    write_spef $file
    if {![file exists $file] || [file size $file] == 0} {
        error "fill_extract: $file was not written"
    }
}

# ----------------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------------

set shapes {}
set counts {}
set dbu [$block getDbUnitsPerMicron]
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [$fill getTechLayer]
    lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set name [$layer getName]
    if {![dict exists $counts $name]} { dict set counts $name {0 0.0} }
    lassign [dict get $counts $name] count area
    dict set counts $name [list [incr count] [expr {$area + [$rect dx] * double([$rect dy]) / $dbu / $dbu}]]
}
if {![llength $shapes]} {
    error "fill_extract: $def has no fill shapes (no FILLS section)"
}

set file [open $out/${design}_shapes.txt w]
puts $file "# Written by checks/fill_extract.tcl: fill shapes of $def"
foreach name [dict keys $counts] {
    lassign [dict get $counts $name] count area
    puts $file [format "%-10s %8d shapes %12.0f um2" $name $count $area]
}
puts $file [format "%-10s %8d shapes" total [llength $shapes]]
close $file
puts "fill shapes: [llength $shapes] on [dict size $counts] layers"

# ----------------------------------------------------------------------------
# Extractions
# ----------------------------------------------------------------------------

# As read, for comparison only: how the extraction treats fill shapes
extract_to $out/${design}_asread.spef

# Without fill
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
if {[llength [$block getFills]]} {
    error "fill_extract: fill shapes are left after removal"
}
extract_to $out/${design}_nofill.spef

# With the fill as shapes of the ground net
set grounds {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND" && [$net isSpecial]} { lappend grounds $net }
}
if {[llength $grounds] != 1} {
    error "fill_extract: $design has [llength $grounds] special ground nets, not one"
}
set ground [lindex $grounds 0]
set before 0
foreach swire [$ground getSWires] { incr before [llength [$swire getWires]] }
set swire [odb::dbSWire_create $ground ROUTED]
foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    odb::dbSBox_create $swire $layer $xl $yl $xh $yh STRIPE
}
set after 0
foreach swire [$ground getSWires] { incr after [llength [$swire getWires]] }
if {$after - $before != [llength $shapes]} {
    error "fill_extract: [$ground getName] gained [expr {$after - $before}] shapes, not [llength $shapes]"
}
puts "fill shapes on [$ground getName]: [llength $shapes]"
extract_to $out/${design}_fill.spef
