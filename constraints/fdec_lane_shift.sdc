# ----------------------------------------------------------------------------
# fdec_lane_shift.sdc
# Lane partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The top drives scan_clk onto both clock ports in this mode
create_clock -name scan_clk -period 40.0 -waveform {0 20} [get_ports {clk_sym clk_dec}]

set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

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

# Registers take their scan data pins in this mode
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# A quarter of the scan_clk period on each side of every port
source /opt/signoff/sdc.tcl

set inputs [get_ports {rx_* sym_rst_n dec_rst_n pkt_phase cfg_* scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0  $inputs

set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0  [all_outputs]
