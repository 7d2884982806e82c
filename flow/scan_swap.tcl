# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain registers to scan registers
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

read_db $build/1_floorplan.odb
read_sdc $sdc_func

set db         [ord::get_db]
set block      [ord::get_db_block]
set plain      [$db findMaster sg13g2_dfrbpq_1]
set scan       [$db findMaster sg13g2_sdfrbpq_1]
set scan_en    [$block findNet scan_en]

# The scan twin has two pins more, so each register is built again under its
# own name with the same connections. Its scan data pin reads its own output
# until the chains are stitched after global placement, which leaves its
# function as it was while scan_en is low.
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $plain} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfr* $master] || [string match {sg13g2_dl[hl]*} $master]} { incr left }
}
puts "scan_swap: $swapped registers swapped, $left plain registers or latches left"
if {$left} { error "scan_swap: $left registers have no scan twin" }

write_db $build/2_scan.odb
