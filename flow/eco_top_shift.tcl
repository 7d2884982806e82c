# ----------------------------------------------------------------------------
# eco_top_shift.tcl
# Shift-mode hold repair on the routed top
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/top.tcl
source flow/top_routing.tcl
source $::env(ECO_HOOKS)
source flow/clock_edits.tcl

read_db $build/10_eco_func.odb
set root_names [root_registers]
set ::clock_tree_built 1
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom-$route_top -clock $trunk_bottom-$trunk_top

extract_for_timing $rc_rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan clock roots
# ----------------------------------------------------------------------------

# In shift, scan_clk reaches the clk_sym tree through its mux and the
# branch's delay, which stands in for the divider, but it reaches the clk_dec
# and clk_pkt muxes straight from the port. Their registers would then clock
# about 0.9 ns before the clk_sym registers, and every sample input into the
# lanes would need that much hold delay, which func setup cannot spare. The
# scan inputs of the clk_dec and clk_pkt muxes take buffer chains until the
# three trees arrive together in shift, as they do in func.
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin] }
    if {![regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "eco_top_shift: no scan_clk arrival at $pin"
    }
    return $late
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

# Register, SRAM and lane clock pins behind a pin, through buffers,
# inverters and clock gates; dividers aside
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clock_sinks [$output getNet]]
                }
            }
        } elseif {[$inst getName] ni $::root_names} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Mean late latency of the registers behind a mux, a lane pin counting with
# the lane's own latency
proc root_latency {mux} {
    set net [[[$::block findInst $mux] findITerm X] getNet]
    set total 0.0
    set count 0
    foreach pin [clock_sinks $net] {
        set latency [late_arrival $pin]
        lassign [split $pin /] inst term
        if {[string match u_lane* $inst]} {
            set latency [expr {$latency + [dict get $::lane_latency $term]}]
        }
        set total [expr {$total + $latency}]
        incr count
    }
    expr {$total / $count}
}

set scan_roots {
    clk_sym u_clocks.u_sym_mux.u_cell
    clk_dec u_clocks.u_dec_mux.u_cell
    clk_pkt u_clocks.u_pkt_mux.u_cell
}
set chain_step 0.12

for {set round 1} {$round <= 3} {incr round} {
    set means {}
    dict for {name mux} $scan_roots {
        dict set means $name [root_latency $mux]
        puts [format "scan clock root %-8s %7.3f ns" $name [dict get $means $name]]
    }
    set target [dict get $means clk_sym]
    set edits 0
    foreach name {clk_dec clk_pkt} {
        set count [expr {int(round(($target - [dict get $means $name]) / $chain_step))}]
        if {$count < 1} continue
        if {!$edits} { begin_edits }

        # The scan_clk trunk is held from repair, and is freed for the chain alone
        set trunk [[[$block findInst [dict get $scan_roots $name]] findITerm A1] getNet]
        $trunk setDoNotTouch 0
        delay_pins [list [dict get $scan_roots $name]/A1] $count ${name}_scan
        $trunk setDoNotTouch 1
        puts "scan clock root $name, round $round: $count buffers"
        incr edits
    }
    if {!$edits} break
    puts "edits routed: [route_edits $route_bottom $route_top $rc_rules]"
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# In shift, clk_pkt_out carries scan_clk as data, and its budget counts from
# the mean arrival of scan_clk at the registers. The forwarded clock leaves a
# leaf of the band's tree, about when the band's registers are clocked, and
# takes inverter pairs behind its buffer until that hold check is met at
# both corners. Each pair takes as much from the packet bus's hold in func,
# whose data leaves the band's registers at about the same time and keeps
# its margin through the delay gates of func hold repair.
proc forwarded_hold {corner} {
    set path [find_timing_paths -to [get_ports clk_pkt_out] -path_delay min -group_path_count 1 -scene $corner]
    if {![llength $path]} { error "eco_top_shift: no hold path to clk_pkt_out at the $corner corner" }
    get_property [lindex $path 0] slack
}

# A pair of the chain takes about 0.15 ns at the slow corner and 0.06 ns at
# the fast one. The chain grows until both corners are met, measured on its
# routed wires each time. Flat, the lanes' registers join the mean and move
# it 0.11 ns later at the fast corner than this session sees it, so the
# chain aims that much above the hold margin.
set pair_cell   sg13g2_inv_1
set chain_steps {slow 0.15 fast 0.06}
set forwarded_driver u_clocks.u_pkt_out_buf.u_cell
set forwarded_margin [expr {$hold_margin + 0.11}]

for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach corner {slow fast} {
        set slack [forwarded_hold $corner]
        puts "forwarded clock hold in shift, $corner: [format %.3f $slack] ns"
        set need [expr {int(ceil(($forwarded_margin - $slack) / [dict get $chain_steps $corner]))}]
        set count [expr {max($count, $need)}]
    }
    if {$count <= 0} break
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $forwarded_driver/X]] -filter "direction == input"]
    begin_edits
    delay_pins_inverted [lmap pin $loads { get_full_name $pin }] $count clk_pkt_out
    puts "forwarded clock, round $round: $count inverter pairs"
    puts "edits routed: [route_edits $route_bottom $route_top $rc_rules]"
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The sample inputs into the lanes meet registers that take scan_clk behind
# the clk_sym branch's delay, while most registers take it earlier, so
# their hold misses in shift alone.
repair_routed_hold $hold_margin $route_bottom $route_top $rc_rules

# Cells that the edits and repairs placed took fillers' room and left
# single empty sites, whose gaps break the kit's N-well and p+ implant
# spacing (NW.b, pSD.b). Fillers close them again.
filler_placement $filler_cells
check_placement -verbose
global_connect
check_routes $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antenna.rpt

extract_for_timing $rc_rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db      $build/10_eco.odb
write_verilog $build/final.v
