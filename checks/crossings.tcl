# ----------------------------------------------------------------------------
# crossings.tcl
# Clock latency by region and skew on every crossing
# ----------------------------------------------------------------------------

source checks/flat_load.tcl
source $::env(CHECK_HOOKS)
set_propagated_clock [all_clocks]

set functional_clocks {clk_sym clk_dec clk_pkt}
set regions           [concat $lanes top root]
set skew_limit        0.6
set insertion_limit   5.1
set failures          {}
set exceptions        {}
set root_seen         {}
set scan_paths        {}

# A register belongs to the root when its clock is tapped from the clk_sym
# scan multiplexer's own output, ahead of the delay that balances the clk_sym
# branch to the divided clocks. The root generates the clocks and is no
# region of the balanced trees, so its latency stays out of the skew of each
# clock, but every path between it and a balanced register is a crossing.
# Only the two divider registers are clocked there.
set root_mux_pin [get_pins u_clocks.u_sym_mux.u_cell/X]
set root_net [get_full_name [get_nets -of_objects $root_mux_pin]]
set root_registers {}
foreach pin [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
        lappend root_registers [get_full_name [get_cells -of_objects $pin]]
    }
}
if {![llength $root_registers]} {
    error "crossings: no register is clocked from $root_net"
}

proc region_of {name clock} {
    if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
        return $lane
    }
    if {[regsub {/[^/]+$} $name {}] in $::root_registers} {
        return root
    }
    return top
}

# True when every root path of a crossing is listed below
proc root_paths_listed {paths} {
    if {![llength $paths]} {
        return 0
    }
    foreach path $paths {
        if {[lindex $path 1] eq ""} {
            return 0
        }
    }
    return 1
}

# Paths between the root and the balanced trees that are safe for a reason
# other than skew: launch pin, capture pin, reason. The divider's enable and
# clear come from its control registers on the balanced clk_sym tree. Those
# paths launch a whole insertion delay after the root's edge and are captured
# at the root's next edge, so the setup check times the skew in full and
# hold gains it. The clocks stop and restart only through them, and the
# divider check simulates that on the routed netlist at both corners.
set root_exceptions {
    {u_clocks.settle_delay\[*\]*} {u_clocks.*_level*/D}
    "divider enable from its control registers on the balanced tree; skew timed in setup, adds to hold"
    {u_clocks.u_run_sync.stage2*} {u_clocks.*_level*/D}
    "divider enable from its control registers on the balanced tree; skew timed in setup, adds to hold"
    {u_clocks.settle_delay\[3\]*} {u_clocks.*_level*/RESET_B}
    "divider clear from its delay line on the balanced tree; skew timed in recovery, adds to removal"
}

# Earliest early and latest late arrival over a set of clock pins
proc widen {range early late} {
    if {$range eq ""} {
        return [list $early $late]
    }
    lassign $range low high
    return [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
}

proc pin_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "crossings: no arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# ----------------------------------------------------------------------------
# Latency at register and SRAM clock pins
# ----------------------------------------------------------------------------

# Early latency is the earliest early arrival and late latency the latest
# late arrival of the rising edge, derates included
set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin {A_CLK B_CLK} {
        lappend sinks [get_pins [get_full_name $macro]/$pin]
    }
}

set latency {}
set memories {}
foreach pin $sinks {
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {$name ni $functional_clocks} continue
        set region [region_of [get_full_name $pin] $name]
        lassign [pin_arrival $pin] early late
        set key [list $name $region]
        if {![dict exists $latency $key]} {
            dict set latency $key [list 0 $early $late]
        }
        lassign [dict get $latency $key] count low high
        dict set latency $key [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
        if {[string match *_CLK [get_name $pin]]} {
            set range [expr {[dict exists $memories $key] ? [dict get $memories $key] : ""}]
            dict set memories $key [widen $range $early $late]
        }
    }
}
if {![dict size $latency]} {
    error "crossings: no register clock pin carries a functional clock"
}

# All clock paths share the clk_sym pin and its scan multiplexer, and their
# late and early arrivals at its output differ only by the derates, which
# pessimism removal credits back
set root [get_pins u_clocks.u_sym_mux.u_cell/X]
set credit [expr {[get_property $root arrival_max_rise] - [get_property $root arrival_min_rise]}]

# ----------------------------------------------------------------------------
# Crossings by their paths
# ----------------------------------------------------------------------------

# Paths between different clocks, and paths of one clock that enter or leave
# a lane. Each is filed by launch clock and region and capture clock and
# region, with its worst setup and hold slack and the latency range of the
# clock pins at its two ends.
set crossings {}
foreach delay {max min} {
    set ends {}
    foreach launch $functional_clocks {
        foreach capture $functional_clocks {
            if {$launch eq $capture} continue
            lappend ends {*}[find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        }
    }
    foreach lane $lanes {
        lappend ends {*}[find_timing_paths -through [get_pins $lane/*] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1]
    }

    # Paths that start or end at the root, unconstrained ones too. A search
    # of the netlist below makes sure that none is missing.
    set root_cells [get_cells $root_registers]
    lappend ends {*}[find_timing_paths -from $root_cells -path_delay $delay -unconstrained \
        -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
    lappend ends {*}[find_timing_paths -to $root_cells -path_delay $delay -unconstrained \
        -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
    foreach end $ends {
        set start_pin [get_property $end startpoint]
        set end_pin   [get_property $end endpoint]
        set launch_clock  [get_property $end startpoint_clock]
        set capture_clock [get_property $end endpoint_clock]
        set capture_pin   [get_property $end endpoint_clock_pin]
        if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} continue

        # A false path has no capture clock: the capture register's own
        # clock pin stands for it
        if {$capture_clock eq ""} {
            foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin]] {
                if {[get_property $pin is_register_clock]} {
                    set capture_pin $pin
                    set capture_clock [lindex [get_property $pin clocks] 0]
                }
            }
        }
        if {$launch_clock eq "" || $capture_clock eq ""} {
            if {[region_of [get_full_name $start_pin] clk_sym] eq "root" ||
                [region_of [get_full_name $end_pin] clk_sym] eq "root"} {
                error "crossings: no clock at the ends of [get_full_name $start_pin] to [get_full_name $end_pin]"
            }
            continue
        }
        set launch  [get_name $launch_clock]
        set capture [get_name $capture_clock]
        if {$launch ni $functional_clocks || $capture ni $functional_clocks} continue
        set from [region_of [get_full_name $start_pin] $launch]
        set to   [region_of [get_full_name $end_pin] $capture]
        if {$launch eq $capture && $from eq $to} continue

        # A scan register's scan data input carries data only in shift, with
        # scan_en high, so a path that ends there is no crossing in func. The
        # timing of shift covers it.
        if {[get_name $end_pin] eq "SCD"} {
            lappend scan_paths "[get_full_name $start_pin] to [get_full_name $end_pin]"
            continue
        }

        set key [list $launch $from $capture $to]
        set slack [get_property $end slack]
        if {![dict exists $crossings $key]} {
            dict set crossings $key [dict create max "" min "" launch "" capture "" paths {}]
        }

        # A root path is an exception only if it is listed
        if {$from eq "root" || $to eq "root"} {
            dict set root_seen [get_full_name [get_cells -of_objects $start_pin]] 1
            dict set root_seen [get_full_name $end_pin] 1
            set reason ""
            foreach {launch_pattern capture_pattern text} $::root_exceptions {
                if {[string match $launch_pattern [get_full_name $start_pin]] &&
                    [string match $capture_pattern [get_full_name $end_pin]]} {
                    set reason $text
                }
            }
            set paths [dict get $crossings $key paths]
            lappend paths [list "[get_full_name $start_pin] to [get_full_name $end_pin]" $reason]
            dict set crossings $key paths $paths
        }
        set worst [dict get $crossings $key $delay]
        if {![string is double -strict $slack]} {
            # An unconstrained path has no slack
        } elseif {$worst eq "" || $slack < $worst} {
            dict set crossings $key $delay $slack
        }

        # A path that starts at a latch has no launching clock pin
        if {[get_property $start_pin is_register_clock]} {
            dict set crossings $key launch [widen [dict get $crossings $key launch] {*}[pin_arrival $start_pin]]
        }
        if {$capture_pin ne ""} {
            dict set crossings $key capture [widen [dict get $crossings $key capture] {*}[pin_arrival $capture_pin]]
        }
    }
}

# Each lane also crosses from clk_sym to clk_dec inside its SRAMs, which
# have no path between their ports. Their write and read clock pins stand
# for the two ends.
foreach lane $lanes {
    set key [list clk_sym $lane clk_dec $lane]
    if {![dict exists $memories [list clk_sym $lane]] || ![dict exists $memories [list clk_dec $lane]]} {
        error "crossings: the SRAMs of $lane have no clk_sym and clk_dec pins"
    }
    if {![dict exists $crossings $key]} {
        dict set crossings $key [dict create max "" min "" launch "" capture "" paths {}]
    }
    dict set crossings $key launch [widen [dict get $crossings $key launch] {*}[dict get $memories [list clk_sym $lane]]]
    dict set crossings $key capture [widen [dict get $crossings $key capture] {*}[dict get $memories [list clk_dec $lane]]]
}

# Every register that drives a root register's data or clear, and every
# register input that a root register drives, must be at the end of a path
# found above, unless both ends are at the root. Scan inputs, and cells
# without a clock such as antenna diodes, are left out.
set root_inputs {}
set root_outputs {}
foreach name $root_registers {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin is_register_clock]} continue
        if {[get_property $pin direction] eq "input"} {
            if {[get_name $pin] in {SCD SCE}} continue
            lappend root_inputs $pin
        } else {
            lappend root_outputs $pin
        }
    }
}
proc clocked_cell {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return 1
        }
    }
    return 0
}
foreach pin [cone_startpoints $root_inputs] {
    if {[get_property $pin is_port] || ![clocked_cell $pin]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $root_registers || [dict exists $root_seen $cell]} continue
    error "crossings: [get_full_name $pin] reaches the root, but no timed path from it was found"
}
foreach pin [cone_endpoints $root_outputs] {
    if {[get_property $pin is_port] || [get_property $pin is_register_clock] || [get_name $pin] eq "SCD"} continue
    if {![clocked_cell $pin]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $root_registers || [dict exists $root_seen [get_full_name $pin]]} continue
    error "crossings: the root reaches [get_full_name $pin], but no timed path to it was found"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $::env(REPORT) w]
puts $out "Corner $corner, mode $mode, propagated clocks, $::env(PARASITICS)"
puts $out [format "Pessimism removal credit on the shared clk_sym root: %.3f ns" $credit]
puts $out ""

puts $out "Latency at register and SRAM clock pins (ns), limit $insertion_limit ns from the clk_sym pin"
puts $out ""
puts $out [format "%-8s %-8s %6s %8s %8s %8s  %s" clock region sinks early late spread result]
foreach clock $functional_clocks {
    foreach region $regions {
        if {![dict exists $latency [list $clock $region]]} continue
        lassign [dict get $latency [list $clock $region]] count early late
        set result [expr {$late > $insertion_limit ? "FAIL" : "pass"}]
        if {$result ne "pass"} { lappend failures "insertion of $clock in $region" }
        puts $out [format "%-8s %-8s %6d %8.3f %8.3f %8.3f  %s" $clock $region $count $early $late \
            [expr {$late - $early}] $result]
    }
}
puts $out ""

# Skew of one clock across all regions
puts $out "Skew of each clock across the lanes and the top, root aside (ns), limit $skew_limit ns"
puts $out ""
puts $out [format "%-8s %8s %8s %8s  %s" clock early late skew result]
foreach clock $functional_clocks {
    set early ""
    set late ""
    dict for {key figures} $latency {
        if {[lindex $key 0] ne $clock || [lindex $key 1] eq "root"} continue
        lassign $figures count low high
        set early [expr {$early eq "" ? $low : min($early, $low)}]
        set late  [expr {$late eq "" ? $high : max($late, $high)}]
    }
    if {$early eq ""} continue
    set skew [expr {$late - $early - $credit}]
    set result [expr {$skew > $skew_limit ? "FAIL" : "pass"}]
    if {$result ne "pass"} { lappend failures "skew of $clock across the regions" }
    puts $out [format "%-8s %8.3f %8.3f %8.3f  %s" $clock $early $late $skew $result]
}
puts $out ""

# Setup skew is the launch's late against the capture's early latency, and
# hold skew the capture's late against the launch's early latency, each over
# the clock pins at the ends of the crossing's paths
puts $out "Crossings (ns), limit $skew_limit ns on setup and hold skew"
puts $out ""
puts $out [format "%-8s %-8s %-8s %-8s %8s %8s %8s %8s %8s %8s %9s %9s  %s" \
    launch from capture to launch_early launch_late capture_early capture_late \
    setup_skew hold_skew setup_slack hold_slack result]
foreach key [lsort [dict keys $crossings]] {
    lassign $key launch from capture to

    # Paths that start at a latch take the whole launch region
    set launch_range [dict get $crossings $key launch]
    if {$launch_range eq ""} {
        if {![dict exists $latency [list $launch $from]]} {
            error "crossings: no clock pins of $launch in $from"
        }
        set launch_range [lrange [dict get $latency [list $launch $from]] 1 2]
    }
    set capture_range [dict get $crossings $key capture]
    if {$capture_range eq ""} {
        error "crossings: no capture clock pin from $launch in $from to $capture in $to"
    }
    lassign $launch_range launch_early launch_late
    lassign $capture_range capture_early capture_late
    set setup_skew [expr {$launch_late - $capture_early - $credit}]
    set hold_skew  [expr {$capture_late - $launch_early - $credit}]
    if {max($setup_skew, $hold_skew) <= $skew_limit} {
        set result pass
    } elseif {($from eq "root" || $to eq "root") && [root_paths_listed [dict get $crossings $key paths]]} {
        set result exception
        foreach path [lsort -unique [dict get $crossings $key paths]] {
            lappend exceptions [list $launch $from $capture $to [expr {max($setup_skew, $hold_skew)}] {*}$path]
        }
    } elseif {max($setup_skew, $hold_skew) > $skew_limit} {
        set result FAIL
        lappend failures "skew from $launch in $from to $capture in $to"
    } else {
        set result pass
    }
    set slacks {}
    foreach delay {max min} {
        set slack [dict get $crossings $key $delay]
        lappend slacks [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
    }
    puts $out [format "%-8s %-8s %-8s %-8s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %9s %9s  %s" \
        $launch $from $capture $to $launch_early $launch_late $capture_early $capture_late \
        $setup_skew $hold_skew {*}$slacks $result]
}
puts $out ""

# The root's registers, and the crossings over the limit that are listed
# exceptions, each with its paths and reason
puts $out "Root registers, clocked from $root_net: [llength $root_registers]"
foreach name [lsort $root_registers] {
    puts $out "  $name"
}
puts $out ""
puts $out "Paths between the root and the balanced trees"
foreach key [lsort [dict keys $crossings]] {
    foreach path [lsort -unique [dict get $crossings $key paths]] {
        lassign $path text reason
        puts $out "  [join $key { }]: $text[expr {$reason eq {} ? {, not listed} : {, listed}}]"
    }
}
puts $out ""
puts $out "Paths to scan data inputs, held off by scan_en in func and not crossings"
foreach path [lsort -unique $scan_paths] {
    puts $out "  $path"
}
puts $out ""
puts $out "Exceptions over the skew limit, not passes: [llength $exceptions]"
foreach exception $exceptions {
    lassign $exception launch from capture to skew path reason
    puts $out [format "  %s %s to %s %s, skew %.3f ns: %s" $launch $from $capture $to $skew $path]
    puts $out "    reason: $reason"
}
puts $out ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts $out "crossings: [llength $failures] limits missed at the $corner corner"
    close $out
    exit 1
}
if {[llength $exceptions]} {
    puts $out "crossings: all limits met at the $corner corner, with [llength $exceptions] root paths held as listed exceptions"
} else {
    puts $out "crossings: all limits met at the $corner corner"
}
close $out
