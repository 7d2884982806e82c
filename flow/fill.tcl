# ----------------------------------------------------------------------------
# fill.tcl
# Filler cells in the rows
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/$::env(LEVEL)_routing.tcl

read_db $build/7_global_route.odb

# Plain fillers only. Decap cells break the kit's Metal1 spacing rule M1.b,
# and fillers placed before detailed routing route clean.
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $build/8_fill.odb
