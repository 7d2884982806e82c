# ----------------------------------------------------------------------------
# clock_edits.tcl
# Buffer chains in front of clock sinks
# ----------------------------------------------------------------------------

# A chain of count buffers between the pins and their net, at the first
# pin. Each new buffer is kept from later repair.
proc delay_pins {pins count name} {
    set pin [lindex $pins 0]
    set inst [$::block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set term [$inst findITerm [lindex [split $pin /] end]]
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $::match_cell -load_pins $pins \
            -buffer_name ${name}_balance -net_name ${name}_balance -location $location]
        set_dont_touch $buffer
    }
}
