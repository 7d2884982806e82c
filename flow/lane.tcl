# ----------------------------------------------------------------------------
# lane.tcl
# Settings of the lane partition
# ----------------------------------------------------------------------------

set design          fdec_lane
set sdc_func        constraints/fdec_lane_func.sdc
set sdc_shift       constraints/fdec_lane_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 17,000 cells of 19 um2 (0.32 mm2) and four SRAMs (0.385 mm2) at the
# specification's start utilization of 52% need 1.36 mm2, a square of 1,166 um.
# The outline is that square on the site and row grid.
set die_area        {0 0 1170.24 1171.80}
set core_area       {4.80 3.78 1165.44 1168.02}

# SRAM column on the west edge from the south-west corner. The two SRAMs of a
# bank face each other across a channel that holds their registers, and a
# bank gap of two halos parts the banks. The pin side of a mirrored (MX) SRAM
# faces north.
set sram_pattern    u_bank*_ram*.u_macro
set sram_halo       10.0
set sram_channel    80.0
set bank_gap        20.0
set bank_order      {u_bank0 u_bank1}
set bank_lower      ram0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Samples on the south edge at the south-east corner, within 100 um of the
# top's pins on the notch. Everything else on the east part of the north edge,
# clocks and resets at its east end next to the inner corner of the top.
set pin_layer_h     Metal3
set pin_layer_v     Metal4
set pins_south      {rx_sample_a* rx_sample_b* rx_block_start}
set pins_south_span {1120 1165}
set pins_clock      {clk_sym clk_dec sym_rst_n dec_rst_n pkt_phase scan_en}
set pins_clock_span {1100 1165}
set pins_north      {out_* sts_* cfg_* scan_in* scan_out*}
set pins_north_span {840 1095}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. They leave out the column
# over the north pins, so that the top can route the signals of u_lane3
# north over u_lane2 on TopMetal1.
set rail_width      0.44
set m4_width        1.80
set m4_pitch        50.40
set m5_width        1.80
set m5_pitch        50.40
set sram_m5_width   2.00
set sram_m5_pitch   10.00
set tm1_width       5.00
set tm1_pitch       75.60
set tm1_gap_span    {775.00 1170.24}

# TopMetal2 belongs to the top, whose straps cross the lane every 33.285 um
# per net. The lane height plus the channel below u_lane2 is 36 such
# pitches, so both lane rows see the same phase: the first VSS strap lies
# 11.70 um above the lane's origin and each VDD 16.64 um above a VSS. The
# lane fills TopMetal2 between those places, for the kit's TopMetal2 density
# minimum (TM2.c).
set tm2_width       5.00
set tm2_pitch       33.285
set tm2_start       11.70
set tm2_pair_step   16.64

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_bottom    Metal2
set route_top       Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set chain_inputs    {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set chain_outputs   {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set chain_clocks    {clk_dec clk_dec clk_dec clk_sym}
set chain_length    1000
set chain_band      60.0

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Placed utilization may pass the start figure by what scan, tie cells and
# repair add, and leaves room for the clock tree.
set utilization_placed_max 62.0
set utilization_region     lane
set regions {
    lane         {{4.80 3.78 1165.44 1168.02}}
    channel0     {{4.80 150.75 707.63 210.75}}
    channel1     {{4.80 524.69 707.63 584.69}}
    north        {{4.80 741.66 717.63 1168.02}}
    east         {{717.63 3.78 1165.44 1168.02}}
}
set supply_pin_layer TopMetal1
set macro_halos      [list u_bank* $sram_halo]
set pin_sides [list \
    $pins_south y 0.0     {*}$pins_south_span \
    $pins_clock y 1171.80 {*}$pins_clock_span \
    $pins_north y 1171.80 {*}$pins_north_span]
