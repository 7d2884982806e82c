# ----------------------------------------------------------------------------
# platform.tcl
# Kit views, corner and wire estimates
# ----------------------------------------------------------------------------

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram       RM_IHPSG13_2P_256x32_c2_bm_bist
set build      $::env(BUILD)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The cells' views are the flow platform's, which sign-off reads too. Its
# technology file names the via rules that the grid's DEF refers to.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# One corner a session, the slow one unless CORNER names another. The slow
# corner sets placement timing.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view sram_view
read_liberty $platform/lib/$cell_view.lib
read_liberty $kit/sg13g2_sram/lib/$sram$sram_view.lib

# Hardened blocks of the level, as their abstract and timing view
foreach view [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]] {
    if {[string match *.lef $view]} { read_lef $view }
    if {[string match *_$corner.lib $view]} { read_liberty $view }
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
