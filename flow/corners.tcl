# ----------------------------------------------------------------------------
# corners.tcl
# Kit views at the slow and fast corners
# ----------------------------------------------------------------------------

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram       RM_IHPSG13_2P_256x32_c2_bm_bist
set build      $::env(BUILD)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Setup is repaired at the slow corner and hold at both, in one session.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib

# Hardened blocks of the level, as their abstract and timing views
foreach view [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]] {
    if {[string match *.lef $view]} { read_lef $view }
    if {[string match *_slow.lib $view]} { read_liberty -corner slow $view }
    if {[string match *_fast.lib $view]} { read_liberty -corner fast $view }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Estimates before routing follow the extraction rules
source $platform/setRC.tcl
set rc_rules $platform/IHP_rcx_patterns.rules
source $::env(ROUTE_HOOKS)
use_extraction_rules $rc_rules
