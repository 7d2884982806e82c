# ----------------------------------------------------------------------------
# eco_top.tcl
# Clock balance and timing repair on the routed top
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/top.tcl
source flow/top_routing.tcl
source flow/clock_report.tcl
source $::env(ECO_HOOKS)
source flow/clock_edits.tcl

read_db $build/9_detail_route.odb
set root_names [root_registers]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom-$route_top -clock $trunk_bottom-$trunk_top

extract_for_timing $rc_rules
clock_report "routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Latency of each group of sinks
# ----------------------------------------------------------------------------

proc late_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "eco_top: no $clock arrival at $pin"
    }
    return $late
}

proc mean_late_arrival {pins clock} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [late_arrival $pin $clock]}] }
    expr {$total / [llength $pins]}
}

# The lanes' own latency, written with their timing views
set lane_latency {}
foreach view [split $::env(BLOCK_VIEWS)] {
    if {![string match *_slow.lib $view]} continue
    set file [open [regsub {_slow\.lib$} $view {_latency_slow.txt}]]
    foreach line [split [read $file] \n] {
        if {[regexp {^(clk_\w+)\s+([0-9.]+)} $line -> clock latency]} { dict set lane_latency $clock $latency }
    }
    close $file
}
foreach clock {clk_sym clk_dec} {
    if {![dict exists $lane_latency $clock]} { error "eco_top: the lane's $clock latency was not found" }
}

# Register clock pins of one clock in the top itself, dividers aside
proc top_sinks {clock} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $::root_names} continue
        if {[[[$::block findInst [get_full_name $cell]] getMaster] isBlock] &&
            [get_property $cell ref_name] ne $::sram} continue
        lappend found [get_full_name $pin]
    }
    return $found
}

# Groups that can be delayed: each lane clock pin, and the top's own clk_sym
# and clk_dec registers. Each has its pins and its mean late latency at the
# registers behind them.
proc sink_groups {} {
    set groups {}
    foreach lane $::lanes {
        foreach clock {clk_sym clk_dec} {
            set pin $lane/$clock
            dict set groups $pin [list $clock [list $pin] \
                [expr {[late_arrival $pin $clock] + [dict get $::lane_latency $clock]}]]
        }
    }
    foreach clock {clk_sym clk_dec} {
        set pins [top_sinks $clock]
        dict set groups top_$clock [list $clock $pins [mean_late_arrival $pins $clock]]
    }
    return $groups
}

proc report_groups {title reference groups} {
    puts "clock balance $title: reference [format %.3f $reference] ns,\
        clk_pkt registers at [format %.3f [mean_clock_latency clk_pkt slow]] ns"
    dict for {name group} $groups {
        lassign $group clock pins latency
        puts [format "clock_group %-16s %-8s %5d %7.3f %+7.3f" $name $clock [llength $pins] $latency \
            [expr {$latency - $reference}]]
    }
}

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# The tree builder balanced the band's clk_pkt registers against the lanes'
# pins plus their own latency on estimated wires, and routed wires move
# them apart again. Every group is matched to the latest of them, the band
# included. An early group gets a chain of buffers in front of its pins, one
# for each 0.14 ns that it lies early, which is what one buffer of the chain
# took in front of a lane clock pin on routed wires (0.135 to 0.145 ns). An
# early band gets its chain in front of the clk_pkt branch, off the forwarded
# clock's path.
set lanes      {u_lane0 u_lane1 u_lane2 u_lane3}
set chain_step 0.14

set band [mean_clock_latency clk_pkt slow]
set groups [sink_groups]
set reference $band
dict for {name group} $groups { set reference [expr {max($reference, [lindex $group 2])}] }
report_groups "routed" $reference $groups

set pkt_branch {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clocks.u_pkt_mux.u_cell/X]] -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $root_cells} { lappend pkt_branch [get_full_name $pin] }
}
dict set groups clk_pkt_branch [list clk_pkt $pkt_branch $band]

set chains {}
dict for {name group} $groups {
    lassign $group clock pins latency
    set count [expr {int(round(($reference - $latency) / $chain_step))}]
    if {$count >= 1} { dict set chains $name [list $pins $count] }
}
if {[dict size $chains]} {
    begin_edits
    dict for {name chain} $chains {
        lassign $chain pins count
        set by_net {}
        foreach pin $pins {
            dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        }
        dict for {net loads} $by_net {
            set insts [lmap pin $loads { $block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]] }]
            set held [lmap inst $insts { $inst isDoNotTouch }]
            foreach inst $insts { $inst setDoNotTouch 0 }
            delay_pins $loads $count [string map {/ _ . _} $name]
            foreach inst $insts state $held { $inst setDoNotTouch $state }
        }
        puts "clock balance: $name takes $count buffers on [dict size $by_net] nets"
    }
    puts "edits routed: [route_edits $route_bottom $route_top $rc_rules]"
}

set reference [mean_clock_latency clk_pkt slow]
report_groups "after the chains" $reference [sink_groups]

# A second round evens out the top's own leaves. Each leaf net whose
# registers lie more than 0.08 ns before the band's mean takes one small
# buffer. The early leaves were the five registers behind the control
# registers' clock gate, 0.12 ns ahead of the band, which set the clk_pkt
# skew across the regions.
set fine_cell sg13g2_buf_1
set leaves {}
foreach clock {clk_sym clk_dec clk_pkt} {
    foreach pin [top_sinks $clock] {
        dict lappend leaves [list [get_full_name [get_nets -of_objects [get_pins $pin]]] $clock] $pin
    }
}
set early {}
dict for {leaf loads} $leaves {
    set mean [mean_late_arrival $loads [lindex $leaf 1]]
    if {$reference - $mean > 0.08} { dict set early [lindex $leaf 0] [list $loads $mean] }
}
if {[dict size $early]} {
    begin_edits
    dict for {net leaf} $early {
        lassign $leaf loads mean
        delay_pins $loads 1 band_leaf_fine $fine_cell
        puts "clock balance, fine: leaf $net with [llength $loads] sinks at [format %.3f $mean] ns takes one buffer"
    }
    puts "edits routed: [route_edits $route_bottom $route_top $rc_rules]"
}

set reference [mean_clock_latency clk_pkt slow]
report_groups "after the fine round" $reference [sink_groups]
clock_report "after the chains"

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The forwarded clock takes its inverter pairs for shift after this repair,
# at about 0.06 ns each at the fast corner, and each takes as much from the
# packet bus's hold in func. Five pairs made it miss by 0.05 ns, so the bus
# is repaired against 0.25 ns of hold uncertainty on the forwarded clock,
# 0.2 ns above the constraints'.
set_clock_uncertainty -hold 0.25 [get_clocks clk_pkt_out]
repair_routed $hold_margin $route_bottom $route_top $rc_rules

extract_for_timing $rc_rules
clock_report "after the repair"
report_groups "after the repair" [mean_clock_latency clk_pkt slow] [sink_groups]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build/10_eco_func.odb
