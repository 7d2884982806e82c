# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed level
# ----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
foreach view [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]] {
    if {[string match *.lef $view]} { read_lef $view }
}
read_def $::env(DEF)

# Drawn with the viewer's default layers, since the display controls work only
# with a window
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
