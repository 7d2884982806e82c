# ----------------------------------------------------------------------------
# global_place.tcl
# Global placement, scan stitching and port buffers
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

read_db $build/3_pdn.odb
read_sdc $sdc_func

set_routing_layers -signal $route_bottom-$route_top
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Each tied input, most of them SRAM test pins, gets a tie cell of its own
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers, limits and setup repair
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -repair_tns 100

# Cells added after the grid join the supply nets
global_connect

write_db $build/4_global_place.odb
