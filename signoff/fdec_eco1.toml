# ----------------------------------------------------------------------------
# fdec_eco1.toml
# Sign-off configuration of the top after ECO 1
# ----------------------------------------------------------------------------
# The same limits as the top, on the patched copy of the design that make
# writes to build/eco/src, with a frozen table against the routed top of
# release 1.1. The kit's density deck runs on one core over the
# whole L and its fill, for about three hours: every tool's time-out is raised
# sixfold.
patience = 6
include = "signoff/fdec.limits.toml"
design  = "eco/fdec_eco1.json"

[vars]
lane_views   = "build/lane/views"
lane_signoff = "build/lane/signoff"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fdec_lane"
lef  = "$lane_views/fdec_lane.lef"
gds  = "$lane_views/fdec_lane.gds"
lib  = { slow = "$lane_views/fdec_lane_slow.lib", typical = "$lane_views/fdec_lane_typ.lib", fast = "$lane_views/fdec_lane_fast.lib" }
report = "$lane_signoff/report.json"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_sym_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-stage clk_sym synchronizer of the reset unit"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_dec_n", "rst_pkt_n"]
modes  = ["func"]
reason = "synchronized on both edges: each raw reset enters only the data input of a two-stage synchronizer on its own domain's clock"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdec_shift.sdc"]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 1.875]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.875]

[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lockup latches where top scan chain 16 passes between clock domains"

# ----------------------------------------------------------------------------
# Frozen from release 1.1
# ----------------------------------------------------------------------------

# The start is the routed and filled top that make rebuilds from release
# 1.1's sources. TopMetal2 and TopVia2 hold only the top's grid and fill,
# which the ECO leaves alone; the layers below carry rerouted wires and
# renewed fill. The fill and decap cells under the new cells are not counted
# as placement by the check, and no gate is replaced, so nothing is excepted.
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# No start cell moves, at most the planned cells are added (33 for the
# change and 144 spares, Floorplan and Clocking, ECO 1), and the top's
# slack stays within 20 ps of release 1.1's (+1.560 ns setup, +0.096 ns hold)

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 177

[[goal]]
figure = "setup_slack_ns"
min    = 1.540

[[goal]]
figure = "hold_slack_ns"
min    = 0.076

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[decks]
density     = true
extra_rules = false

[files]
synth = "build/eco/synth/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/views/fdec.gds"
