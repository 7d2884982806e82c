# ----------------------------------------------------------------------------
# clock_edits.tcl
# Buffer chains in front of clock sinks
# ----------------------------------------------------------------------------

# A chain of count buffers between the pins and their net, at the first
# pin. Each new buffer is kept from later repair.
proc delay_pins {pins count name {cell ""}} {
    if {$cell eq ""} { set cell $::match_cell }
    set pin [lindex $pins 0]
    set inst [$::block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set term [$inst findITerm [lindex [split $pin /] end]]
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
            -buffer_name ${name}_balance -net_name ${name}_balance -location $location]
        set_dont_touch $buffer
    }
}

# A chain of count inverter pairs between the pins and their net, at the
# first pin. Pairs keep the clock's high and low phases even, where a long
# chain of buffers would stretch one of them: 19 buffers cut clk_pkt_out's
# high phase by 0.63 ns at the slow corner.
proc delay_pins_inverted {pins count name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::pair_cell]
    set loads {}
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        lappend loads [$inst findITerm [lindex [split $pin /] end]]
    }
    set net [[lindex $loads 0] getNet]
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} { lassign [[[lindex $loads 0] getInst] getLocation] x y }
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::pair_count]
        set first  [odb::dbInst_create $block $master ${name}_pair${number}_a]
        set second [odb::dbInst_create $block $master ${name}_pair${number}_b]
        set middle [odb::dbNet_create $block ${name}_pair${number}_mid]
        set output [odb::dbNet_create $block ${name}_pair${number}_out]
        [$first findITerm A] connect $net
        [$first findITerm Y] connect $middle
        [$second findITerm A] connect $middle
        [$second findITerm Y] connect $output
        foreach load $loads {
            set held [[$load getInst] isDoNotTouch]
            [$load getInst] setDoNotTouch 0
            $load disconnect
            $load connect $output
            [$load getInst] setDoNotTouch $held
        }
        foreach inst [list $first $second] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set_dont_touch [get_cells [$inst getName]]
        }
        set net $output
    }
}
set pair_count 0
