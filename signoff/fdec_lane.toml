# ----------------------------------------------------------------------------
# fdec_lane.toml
# Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = "signoff/fdec_lane.limits.toml"
design  = "designs/fdec_lane.json"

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
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement"

# ----------------------------------------------------------------------------
# Modes and layout (flow)
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdec_lane_shift.sdc"]

# Port budgets, the top's share of each path across the lane's edge, as the
# lane's constraints derive them from the top's

[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "sym_rst_n"
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "dec_rst_n"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "pkt_phase"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 1.875]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.875]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Crossings between clk_sym and clk_dec inside the lane. The SRAMs take both
# clocks, and what they carry across is not seen here.

[[crossing]]
scheme = "synchroniser"
from   = ["u_deint_write.done_toggle"]
reason = "bank completion toggles of the writer on clk_sym, taken by the reader through its two-stage synchronizers on clk_dec"

[[crossing]]
scheme = "static"
from   = ["cfg_chase_en"]
reason = "quasi-static configuration bit, sampled by each decoder once a codeword; also timed as a clk_sym input into the clk_dec registers"

# The kit's extra rules run on one core, and one of their decks had not
# finished on the lane after 40 minutes. They are left out, as a release run
# leaves them out above 10,000 cells. The density rules run on the filled
# layout, TopMetal2 of no net under the top's straps included.
[decks]
density     = true
extra_rules = false

[files]
synth = "build/lane/synth/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/views/fdec_lane.gds"
