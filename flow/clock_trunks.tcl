# ----------------------------------------------------------------------------
# clock_trunks.tcl
# Non-default rule and layers of clock trunks
# ----------------------------------------------------------------------------

# Clock nets that reach no register, latch or macro clock pin are trunks.
# They get double width and spacing, and keep to the trunk layers.
proc rule_clock_trunks {width spacing bottom top} {
    create_ndr -name clock_trunk -width $width -spacing $spacing
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} { set leaf 1; break }
        }
        if {$leaf} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunks [$net getName]
    }
    hold_net_layers [get_nets $trunks] $bottom $top
    puts "trunk nets with the rule: [llength $trunks]"
}
