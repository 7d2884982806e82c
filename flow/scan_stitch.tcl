# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by clock domain and location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Registers by clock domain
# ----------------------------------------------------------------------------

# A register's domain is the clock root behind its clock pin: the clock port,
# or the cell that drives the root net, followed back through clock gates.
# Timing-driven placement may have sized some scan registers up already.
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        set driver [$net getFirstOutput]
    }
    set root [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
    dict lappend domains $root $inst
}

# ----------------------------------------------------------------------------
# Shares of each domain
# ----------------------------------------------------------------------------

# Each chain visits the domains that the settings give it, in order, with a
# lockup latch wherever it passes to the next domain. A domain that several
# chains visit is shared out among them.
set shares {}
foreach chain $chain_clocks {
    foreach root $chain { dict incr shares $root }
}
dict for {root insts} $domains {
    if {![dict exists $shares $root]} {
        error "scan_stitch: no chain is planned for the [llength $insts] registers on $root"
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A domain's registers are cut west to east into its shares. Inside a share
# they run in bands of chain_band um, alternately north and south.
set band [ord::microns_to_dbu $chain_band]
set parts {}
dict for {root count} $shares {
    set insts [expr {[dict exists $domains $root] ? [dict get $domains $root] : {}}]
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[$inst getLocation] }]]
    set size [expr {max(1, int(ceil([llength $by_x] / double($count))))}]
    for {set part 0} {$part < $count} {incr part} {
        set slice [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set keyed [lmap item $slice {
            lassign $item inst x y
            set column [expr {$x / $band}]
            list $inst $column [expr {$column % 2 ? -$y : $y}]
        }]
        dict lappend parts $root [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
    }
}

# The clock root's registers run together behind the first register of
# their domain's share. The chain then enters the root tap once, from a
# balanced register, which is safe, and leaves it once, into the scan input
# of a balanced register: a link that only shift uses, and whose hold
# repair pads by about the trees' insertion. No port and no lockup latch
# meets the root.
if {[info exists root_register_patterns]} {
    dict for {root shares_of_root} $parts {
        set reordered {}
        foreach part $shares_of_root {
            set balanced {}
            set tapped {}
            foreach inst $part {
                set tap 0
                foreach pattern $root_register_patterns {
                    if {[string match $pattern [$inst getName]]} { set tap 1 }
                }
                if {$tap} { lappend tapped $inst } else { lappend balanced $inst }
            }
            lappend reordered [concat [lrange $balanced 0 0] $tapped [lrange $balanced 1 end]]
        }
        dict set parts $root $reordered
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set port_buffer [$db findMaster sg13g2_buf_4]
set latch       [$db findMaster sg13g2_dllrq_1]
set tie_high    [$db findMaster sg13g2_tiehi]

set index 0
foreach chain $chain_clocks {
    set scan_in  [$block findBTerm [lindex $chain_inputs $index]]
    set scan_out [$block findBTerm [lindex $chain_outputs $index]]
    set previous [$scan_in getNet]
    set length   0
    set last     ""
    foreach root $chain {
        set insts [lindex [dict get $parts $root] 0]
        dict set parts $root [lrange [dict get $parts $root] 1 end]
        if {![llength $insts]} continue

        # A chain must not end on the first stage of a synchronizer: such a
        # register trades places with the one before it.
        if {$root eq [lindex $chain end] && [string match *stage1* [[lindex $insts end] getName]]} {
            set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
        }

        # The lockup latch opens while the clock of the domain before is low,
        # so the next domain takes the bit only after that clock's edge.
        if {$last ne ""} {
            set name lockup_${index}_[llength $chain]_[lsearch $chain $root]
            set lockup [odb::dbInst_create $block $latch $name]
            set tie [odb::dbInst_create $block $tie_high ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$lockup findITerm RESET_B] connect $tie_net
            [$lockup findITerm D] connect $previous
            [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set previous [odb::dbNet_create $block ${name}_q]
            [$lockup findITerm Q] connect $previous
            lassign [[lindex $insts 0] getLocation] x y
            foreach cell [list $lockup $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
        }

        foreach inst $insts {
            set pin [$inst findITerm SCD]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        incr length [llength $insts]
        set last [lindex $insts end]
    }
    if {$length > $chain_length} {
        error "scan_stitch: chain $index holds $length registers, more than $chain_length"
    }

    if {[string match *stage1* [$last getName]]} {
        error "scan_stitch: chain $index ends on the synchronizer stage [$last getName]"
    }

    # The scan output port takes a buffer from the last register's output, in
    # place of the constant that the RTL drives until stitching
    set out_net [$scan_out getNet]
    foreach pin [$out_net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        $pin disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan_stitch: chain $index through $chain, $length registers"
    incr index
}
