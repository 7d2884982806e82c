# ----------------------------------------------------------------------------
# detail_place.tcl
# Legal placement and the placed views
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

read_db $build/4_global_place.odb
read_sdc $sdc_func

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect

write_db      $build/5_detail_place.odb
write_def     $build/placed.def
write_verilog $build/placed.v
