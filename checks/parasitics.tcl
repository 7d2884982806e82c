# ----------------------------------------------------------------------------
# parasitics.tcl
# Wire parasitics of a placed level, estimated
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

read_db $::env(PLACED)
read_sdc $sdc_func
estimate_parasitics -placement -spef_file $::env(SPEF)

if {![file exists $::env(SPEF)]} {
    error "parasitics: $::env(SPEF) was not written"
}
