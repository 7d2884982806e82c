# ----------------------------------------------------------------------------
# clock_report.tcl
# Insertion and skew of each clock
# ----------------------------------------------------------------------------

# Late latency of the rising edge at register and macro clock pins, from the
# clock's source pin. Dividers are left out, since they are no sinks of the
# tree. Hardened blocks' pins are listed on their own, without the block's
# own latency.
proc clock_latencies {name corner {blocks 0}} {
    set clock [get_clocks $name]
    set dividers [expr {[info exists ::divider_cells] ? $::divider_cells : {}}]
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $dividers} continue
        set block [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
        set block [expr {[$block isBlock] && [$block getName] ne $::sram}]
        if {$block != $blocks} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {[regexp "\\($name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { lappend times $late }
    }
    lsort -real $times
}

proc mean_clock_latency {name corner} {
    set times [clock_latencies $name $corner]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc clock_report {title} {
    puts "clock insertion $title (ns): clock corner sinks min mean max spread"
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach {blocks label} {0 sinks 1 blocks} {
                set times [clock_latencies $name $corner $blocks]
                if {![llength $times]} continue
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts [format "clock_latency %-12s %-5s %-6s %5d %7.3f %7.3f %7.3f %7.3f" $name $corner $label \
                    [llength $times] [lindex $times 0] $mean [lindex $times end] \
                    [expr {[lindex $times end] - [lindex $times 0]}]]
            }
        }
    }
}
