# ----------------------------------------------------------------------------
# handoff_readback.tcl
# Stand-alone constraints read back on the netlist alone
# ----------------------------------------------------------------------------

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

if {[catch {read_sdc $::env(SDC)} message]} {
    puts "Error: $message"
    exit 1
}

puts "read back: clocks [lmap clock [all_clocks] {get_name $clock}]"
check_setup -verbose
