# ----------------------------------------------------------------------------
# pdn_lane.tcl
# Lane power grid and TopMetal1 block pins
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/lane.tcl

read_db $build/2_scan.odb
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# Rails, Metal4 and Metal5 straps in the cell rows, and TopMetal1 straps over
# the whole lane as its supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $m4_pitch -offset [expr {$m4_pitch / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]

# TopMetal1 straps in two runs, west and east of the routing columns that the
# top keeps for the signals of u_lane3
lassign $core_area core_lx core_ly core_ux core_uy
lassign $tm1_gap_span gap_lx gap_ux
set west_count [expr {int(($gap_lx - $core_lx - $tm1_width) / $tm1_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset [expr {$tm1_pitch / 2}] -number_of_straps $west_count
if {$gap_ux < $core_ux - $tm1_pitch} {
    set east_count [expr {int(($core_ux - $gap_ux) / $tm1_pitch)}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
        -offset [expr {$gap_ux - $core_lx}] -number_of_straps $east_count
}

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Dense Metal5 straps cross
# them, in both the VDD! and the VDDARRAY! part, and reach the TopMetal1
# straps above.
define_pdn_grid -name sram -macro -cells $sram -halo $sram_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset [expr {$sram_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/3_pdn.odb
