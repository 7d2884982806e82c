# ----------------------------------------------------------------------------
# fdec_func.sdc
# Top level constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_sym -period 7.5 -waveform {0 3.75} [get_ports clk_sym]

# The divided clocks are defined on the buffers after their divider
# registers, not on the registers themselves. Both rise with clk_sym when the
# counter passes from 3 to 0.
create_generated_clock -name clk_dec -source [get_ports clk_sym] -master_clock clk_sym \
    -divide_by 2 [get_pins u_clocks.u_dec_buf.u_cell/X]
create_generated_clock -name clk_pkt -source [get_ports clk_sym] -master_clock clk_sym \
    -divide_by 4 [get_pins u_clocks.u_pkt_buf.u_cell/X]

# Forwarded copy of clk_pkt. The packet bus counts from this pin.
create_generated_clock -name clk_pkt_out -source [get_pins u_clocks.u_pkt_buf.u_cell/X] \
    -master_clock clk_pkt -divide_by 1 [get_ports clk_pkt_out]

set_clock_uncertainty -setup 0.225 [get_clocks clk_sym]
set_clock_uncertainty -setup 0.45  [get_clocks clk_dec]
set_clock_uncertainty -setup 0.9   [get_clocks {clk_pkt clk_pkt_out}]
set_clock_uncertainty -hold  0.05  [all_clocks]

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

# The scan clock muxes pass the functional clocks and shift is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk reaches only the unselected inputs of the scan clock muxes here.
# It is held low, so that it is neither a clock nor an untimed input.
set_case_analysis 0 [get_ports scan_clk]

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
# the clk_sym edge only gives the bound a start.
set reset_ports [get_ports {rst_sym_n rst_dec_n rst_pkt_n}]
set_input_delay -clock clk_sym 0.0 $reset_ports
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Sample inputs
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set sample_ports [get_ports {rx*_sample_a* rx*_sample_b* rx*_block_start}]
set_input_delay {*}[at_mean_arrival clk_sym] -max 3.4 $sample_ports
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 $sample_ports

# ----------------------------------------------------------------------------
# Packet bus
# ----------------------------------------------------------------------------

# Counted from the forwarded clock at its pin
set packet_outputs [get_ports {pkt_data* pkt_valid pkt_sop pkt_eop pkt_error pkt_empty* pkt_type*}]
set_output_delay -clock clk_pkt_out -max 12.0 $packet_outputs
set_output_delay -clock clk_pkt_out -min 0.0  $packet_outputs

set_input_delay -clock clk_pkt_out -max 15.0 [get_ports pkt_ready]
set_input_delay -clock clk_pkt_out -min 0.0  [get_ports pkt_ready]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chain ends carry no data while scan_en is low, but they are still
# endpoints. Each gets a quarter of the period of its chain's clock. In each
# lane chains 0 to 2 run on clk_dec and chain 3 on clk_sym. The top's chain
# 16 starts on clk_sym and reaches clk_pkt through lockup latches, and its
# chains 17 to 19 run on clk_pkt.
set sym_chain_inputs  [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[16]}]
set sym_chain_outputs [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15]}]
set dec_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14]}]
set dec_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14]}]
set pkt_chain_inputs  [get_ports {scan_in[17] scan_in[18] scan_in[19]}]
set pkt_chain_outputs [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]

set_input_delay  {*}[at_mean_arrival clk_sym] -max 1.875 $sym_chain_inputs
set_input_delay  {*}[at_mean_arrival clk_sym] -min 0.0   $sym_chain_inputs
set_output_delay {*}[at_mean_arrival clk_sym] -max 1.875 $sym_chain_outputs
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0   $sym_chain_outputs

set_input_delay  {*}[at_mean_arrival clk_dec] -max 3.75  $dec_chain_inputs
set_input_delay  {*}[at_mean_arrival clk_dec] -min 0.0   $dec_chain_inputs
set_output_delay {*}[at_mean_arrival clk_dec] -max 3.75  $dec_chain_outputs
set_output_delay {*}[at_mean_arrival clk_dec] -min 0.0   $dec_chain_outputs

set_input_delay  {*}[at_mean_arrival clk_pkt] -max 7.5   $pkt_chain_inputs
set_input_delay  {*}[at_mean_arrival clk_pkt] -min 0.0   $pkt_chain_inputs
set_output_delay {*}[at_mean_arrival clk_pkt] -max 7.5   $pkt_chain_outputs
set_output_delay {*}[at_mean_arrival clk_pkt] -min 0.0   $pkt_chain_outputs
