# ----------------------------------------------------------------------------
# fdec_lane_func.sdc
# Lane partition constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_dec is divided from clk_sym at the top and rises with it, so the two
# port clocks are timed as one synchronous family.
create_clock -name clk_sym -period 7.5  -waveform {0 3.75} [get_ports clk_sym]
create_clock -name clk_dec -period 15.0 -waveform {0 7.5}  [get_ports clk_dec]

set_clock_uncertainty -setup 0.225 [get_clocks clk_sym]
set_clock_uncertainty -setup 0.45  [get_clocks clk_dec]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_sym clk_dec}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in this mode, so registers take their data pins
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each budget is the top's share of the path, counted from the mean clock
# arrival at the registers of both levels.
#
#   rx_*             4.0 ns  the top's 3.4 ns input budget, plus the top's
#                            port buffer and at most 100 um of wire (0.4 ns)
#                            and the skew between top and lane (0.2 ns)
#   sym_rst_n        3.0 ns  retiming register near the lane and its wire
#   dec_rst_n        4.0 ns  retiming register near the lane and its wire
#   pkt_phase        4.0 ns  clk_dec register at the inner corner, up to
#                            2 mm of buffered wire to the farthest lane
#   cfg_*            4.0 ns  clk_pkt register in the top band, taken on
#                            clk_sym, the fastest clock that reads it
#   out_*, sts_*     7.0 ns  the top's wire from the lane's north edge to the
#                            merge registers, up to 1.6 mm for u_lane3 over
#                            u_lane2, with its setup and skew
#
# The lane therefore keeps 3.3 ns of clk_sym after its sample pins and
# 7.55 ns of clk_dec before its output pins.
source /opt/signoff/sdc.tcl

set sym_inputs [get_ports {rx_sample_a* rx_sample_b* rx_block_start}]
set_input_delay {*}[at_mean_arrival clk_sym] -max 4.0 $sym_inputs
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 $sym_inputs

set_input_delay {*}[at_mean_arrival clk_sym] -max 3.0 [get_ports sym_rst_n]
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports sym_rst_n]

set_input_delay {*}[at_mean_arrival clk_sym] -max 4.0 [get_ports {cfg_chase_en cfg_invert}]
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports {cfg_chase_en cfg_invert}]

set dec_inputs [get_ports {dec_rst_n pkt_phase}]
set_input_delay {*}[at_mean_arrival clk_dec] -max 4.0 $dec_inputs
set_input_delay {*}[at_mean_arrival clk_dec] -min 0.0 $dec_inputs

set dec_outputs [get_ports {out_valid out_start out_data* sts_corrected* sts_double*}]
set_output_delay {*}[at_mean_arrival clk_dec] -max 7.0 $dec_outputs
set_output_delay {*}[at_mean_arrival clk_dec] -min 0.0 $dec_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chain ends carry no data while scan_en is low, but the scan data pins
# of the first registers and the scan outputs are still endpoints. Each gets
# a quarter of the period of its chain's clock (chains 0 to 2 on clk_dec,
# chain 3 on clk_sym), as in the shift mode.
set dec_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set dec_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}[at_mean_arrival clk_dec] -max 3.75  $dec_chain_inputs
set_input_delay  {*}[at_mean_arrival clk_dec] -min 0.0   $dec_chain_inputs
set_output_delay {*}[at_mean_arrival clk_dec] -max 3.75  $dec_chain_outputs
set_output_delay {*}[at_mean_arrival clk_dec] -min 0.0   $dec_chain_outputs

set_input_delay  {*}[at_mean_arrival clk_sym] -max 1.875 [get_ports {scan_in[3]}]
set_input_delay  {*}[at_mean_arrival clk_sym] -min 0.0   [get_ports {scan_in[3]}]
set_output_delay {*}[at_mean_arrival clk_sym] -max 1.875 [get_ports {scan_out[3]}]
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0   [get_ports {scan_out[3]}]
