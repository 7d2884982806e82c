# ----------------------------------------------------------------------------
# fdec.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------
# The kit's density deck runs on one core over the whole L and its fill, for
# about three hours: every tool's time-out is raised sixfold.
patience = 6
include = "signoff/fdec.limits.toml"
design  = "design.json"

[vars]
lane_views   = "build/lane/views"
lane_signoff = "build/lane/signoff"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
# Modes and layout (flow)
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdec_shift.sdc"]

# Scan ports in func, where the chains hold still: a quarter of the period of
# the fastest clock that a chain end can be on

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 1.875]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.875]

# Top scan chain 16 starts on clk_sym and passes to clk_dec and clk_pkt
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lockup latches where top scan chain 16 passes between clock domains"

# The lane partition, hardened on its own, by the views of its routed
# layout. The early run in CI takes those of the placed lane (-D lane_views),
# and a run on part of the checks may name the lane's run (-D lane_signoff).
[[macro]]
name = "fdec_lane"
lef  = "$lane_views/fdec_lane.lef"
gds  = "$lane_views/fdec_lane.gds"
lib  = { slow = "$lane_views/fdec_lane_slow.lib", typical = "$lane_views/fdec_lane_typ.lib", fast = "$lane_views/fdec_lane_fast.lib" }
report = "$lane_signoff/report.json"

# The kit's extra rules run on one core a deck, and two of their decks ran
# for over two hours on the top. They are left out here, as a release run
# leaves them out above 10,000 cells, and are run to the end on their own
# (record top_drc). The density rules run on the filled layout.
[decks]
density     = true
extra_rules = false

[files]
synth = "build/top/synth/synth.v"
def   = "build/top/final.def"
gds   = "build/top/views/fdec.gds"
