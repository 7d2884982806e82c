# ----------------------------------------------------------------------------
# fill_timing.tcl
# Worst slack of a routed level on one extraction, one mode and corner
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

set mode   $::env(MODE)
set result $::env(RESULT)
file delete $result
foreach name {DEF SPEF} {
    if {![file exists $::env($name)]} {
        error "fill_timing: $name $::env($name) does not exist"
    }
}

read_def $::env(DEF)
if {[[ord::get_db_block] getName] ne $design} {
    error "fill_timing: $::env(DEF) does not hold $design"
}

# ----------------------------------------------------------------------------
# Parasitics of the corner
# ----------------------------------------------------------------------------

set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set file [open $::env(SPEF)]
set text [read $file]
close $file
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "fill_timing: $::env(SPEF) has no *C_UNIT 1 PF line"
}
set spef [file rootname $result].spef
set file [open $spef w]
puts -nonewline $file $text
close $file
unset text

# The port budgets count from the mean clock arrival at the registers, so
# the parasitics come first, and are read again after the constraints
read_spef $spef
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drivers without parasitics are allowed only on nets with no load, such as
# unused SRAM outputs
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "fill_timing: no annotation count in:\n$text"
}
set loaded {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} {
        error "fill_timing: unannotated driver $name is neither pin nor port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    error "fill_timing: [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
}

# ----------------------------------------------------------------------------
# Worst slack and hold path
# ----------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
foreach figure [list $setup $hold] {
    if {![string is double -strict $figure]} {
        error "fill_timing: no slack was found ($figure)"
    }
}
set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
    error "fill_timing: no hold path was found"
}
set path [lindex $paths 0]
set path_slack [get_property $path slack]
if {abs($path_slack - $hold) > 1e-4} {
    error "fill_timing: worst hold path has slack $path_slack, the worst hold slack is $hold"
}
set clock [get_property $path endpoint_clock]
set hold_clock [expr {[llength $clock] ? [get_name $clock] : "none"}]

set file [open $result.new w]
puts $file "level $design"
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "spef $::env(SPEF)"
puts $file "unannotated_drivers $unannotated"
puts $file [format "setup %.6f" $setup]
puts $file [format "hold %.6f" $hold]
puts $file "hold_endpoint [get_full_name [get_property $path endpoint]]"
puts $file "hold_startpoint [get_full_name [get_property $path startpoint]]"
puts $file "hold_clock $hold_clock"
close $file
file rename -force $result.new $result
puts [format "%s %s %s: setup %.3f hold %.3f" $design $mode $corner $setup $hold]
report_checks -path_delay min -format full_clock_expanded -digits 3
