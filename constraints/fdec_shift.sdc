# ----------------------------------------------------------------------------
# fdec_shift.sdc
# Top level constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The scan clock muxes put scan_clk on every clock root, the lanes' too
create_clock -name scan_clk -period 40.0 -waveform {0 20} [get_ports scan_clk]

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

# The scan clock muxes pass scan_clk and registers take their scan data pins
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset port enters its own synchronizer. The bound keeps the wire to it
# short, and hold has no meaning for an asynchronous input. The arrival at
# the scan_clk edge only gives the bound a start.
set reset_ports [get_ports {rst_sym_n rst_dec_n rst_pkt_n}]
set_input_delay -clock scan_clk 0.0 $reset_ports
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# A quarter of the scan_clk period on each side of every other port. clk_sym
# is an ordinary input here, since the clk_sym mux passes scan_clk, and
# clk_pkt_out an ordinary output that carries scan_clk.
source /opt/signoff/sdc.tcl

set inputs [get_ports {clk_sym rx* pkt_ready scan_mode scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0  $inputs

set outputs [get_ports {pkt_data* pkt_valid pkt_sop pkt_eop pkt_error pkt_empty* pkt_type* clk_pkt_out scan_out*}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 $outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0  $outputs
