# ----------------------------------------------------------------------------
# reference_arrivals.tcl
# Clock arrivals at the top's hand-off reference pins
# ----------------------------------------------------------------------------

sta::set_thread_count 4

set corner $::env(CORNER)
set mode   $::env(MODE)
set views  build/handoff/fdec
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram   RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view sram_view
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_view.lib \
    $kit/sg13g2_sram/lib/$sram$sram_view.lib build/handoff/fdec_lane/fdec_lane_$corner.lib]
set sdc $views/fdec_$mode.sdc
foreach file [concat $libraries $views/fdec.v $views/fdec_$corner.spef $sdc] {
    if {![file exists $file]} { error "reference_arrivals: $file does not exist" }
}

foreach library $libraries { read_liberty $library }
read_verilog $views/fdec.v
link_design fdec
read_spef $views/fdec_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clock edge is taken at the pin itself, as in the timing views and the
# latency files, so the driving cells of the SDC are left out. With them
# every arrival is later by the delay of the driver on clk_sym.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set references {}
set sdc_copy [file tempfile sdc_path reference_arrivals.sdc]
foreach line $lines {
    if {[string match set_driving_cell* $line]} continue
    if {[regexp {\-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict lappend references $clock $pin
    }
    puts $sdc_copy $line
}
close $sdc_copy
read_sdc $sdc_path
file delete $sdc_path
if {![dict size $references]} { error "reference_arrivals: $sdc names no reference pin" }

# The 5% derate of the specification, also in the SDC, is set again so that
# the figures do not rest on the SDC's form of it
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of the rising edge of a clock at a pin or port
proc rise_arrival {clock object} {
    with_output_to_variable text [list report_arrival -digits 4 $object]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "reference_arrivals: no rising edge of $clock at [get_full_name $object]"
    }
    list $early $late
}

puts [format "%-6s %-5s %-12s %-44s %8s %8s %10s" mode corner clock reference early late mean_late]

dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} { error "reference_arrivals: $clock counts from [llength $pins] pins: $pins" }
    set pin [lindex $pins 0]
    lassign [rise_arrival $clock [get_pins $pin]] early late

    # Mean late latency over the registers and SRAMs of the top, as in the
    # latency files. The lanes and the dividers are no sinks of the tree.
    set dividers {u_clocks.dec_level$_DFFE_PP0P_ u_clocks.pkt_level$_DFFE_PP0P_}
    set sinks {}
    foreach sink [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $sink]
        if {[get_full_name $cell] in $dividers || [get_property $cell ref_name] eq "fdec_lane"} continue
        lappend sinks [lindex [rise_arrival $clock $sink] 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]

    puts [format "%-6s %-5s %-12s %-44s %8.3f %8.3f %10.4f" $mode $corner $clock $pin $early $late $mean]
}

if {$mode ne "func"} { exit }

lassign [rise_arrival clk_pkt_out [get_ports clk_pkt_out]] early late
puts [format "%-6s %-5s %-12s %-44s %8.3f %8.3f" $mode $corner clk_pkt_out "port clk_pkt_out" $early $late]

# ----------------------------------------------------------------------------
# Hold margin of the packet outputs
# ----------------------------------------------------------------------------

set packet_outputs [get_ports {pkt_data* pkt_valid pkt_sop pkt_eop pkt_error pkt_empty* pkt_type*}]
set path [lindex [find_timing_paths -path_delay min -to $packet_outputs -group_path_count 1] 0]
if {$path eq ""} { error "reference_arrivals: no hold path to the packet outputs" }
puts [format "%-6s %-5s hold margin of the packet outputs %.3f at %s" $mode $corner \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
