# ----------------------------------------------------------------------------
# liberty_context.tcl
# Port slack of the top's Liberty view in its context
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $::env(CORNER)]
read_liberty $platform/lib/$cells.lib
read_liberty $::env(LIBERTY)
read_verilog $::env(CONTEXT_NETLIST)
link_design fdec_context
read_sdc $::env(CONTEXT_SDC)

set out [open $::env(PORTS) w]
puts $out "# Written by checks/liberty_context.tcl: [file tail $::env(LIBERTY)] in its context, $::env(CONTEXT_SDC) (ns)"

set skip {clk_sym clk_pkt_out scan_clk scan_mode scan_en}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    puts $out [format "port %-18s %-6s %12.4f %12.4f" $name [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
