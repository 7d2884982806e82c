# ----------------------------------------------------------------------------
# top.tcl
# Settings of the top level
# ----------------------------------------------------------------------------

set design          fdec
set sdc_func        constraints/fdec_func.sdc
set sdc_shift       constraints/fdec_shift.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# An L of four lane partitions and the top band, with the notch for the
# equalizer at the south-east. Lanes stand 24.96 um apart across and
# 26.46 um apart upright, on the site and row grid.
#
# The band holds the top's cells and its four SRAMs. The top synthesized to
# 19,200 cells, 0.328 mm2 of logic and 0.052 mm2 more once its 3,611
# registers take scan, so with 0.385 mm2 of SRAM the band needs 1.47 mm2 at
# the specification's start utilization of 52%. Over the core width of
# 3,561 um that is 413 um, and 110 rows give 415.8 um.
set lane_width      1170.24
set lane_height     1171.80
set margin_x        12.48
set margin_y        11.34
set channel_x       24.96
set channel_y       26.46
set band_height     415.80

# The margins along the notch hold rows for the sample port buffers, the
# scan ports and the clock root, so that these cells stand at their pins and
# not in the channel between u_lane2 and u_lane0. Five rows and 37 sites
# leave 2.4 and 1.26 um to the notch for the pins.
set notch_margin    20.16
set notch_rows_x    17.76
set notch_rows_y    18.90

# Places of the lanes, core and die, from the sizes above
proc round_um {value} { format %.2f $value }
set core_lx   $margin_x
set core_ly   $margin_y
set row_y     [round_um [expr {$core_ly + $lane_height + $channel_y}]]
set pitch_x   [expr {$lane_width + $channel_x}]
set core_ux   [round_um [expr {$core_lx + 3 * $lane_width + 2 * $channel_x}]]
set band_ly   [round_um [expr {$row_y + $lane_height + $channel_y}]]
set core_uy   [round_um [expr {$band_ly + $band_height}]]
set column_ux [round_um [expr {$core_lx + $lane_width}]]
set notch_x   [round_um [expr {$column_ux + $notch_margin}]]
set notch_y   [round_um [expr {$row_y - $notch_margin}]]
set core_notch_x [round_um [expr {$column_ux + $notch_rows_x}]]
set core_notch_y [round_um [expr {$row_y - $notch_rows_y}]]
set die_ux    [round_um [expr {$core_ux + $margin_x}]]
set die_uy    [round_um [expr {$core_uy + $margin_y}]]

set lane_places [list \
    u_lane3 [list $core_lx $core_ly] \
    u_lane2 [list $core_lx $row_y] \
    u_lane0 [list [round_um [expr {$core_lx + $pitch_x}]] $row_y] \
    u_lane1 [list [round_um [expr {$core_lx + 2 * $pitch_x}]] $row_y]]

set die_area  [list 0 0 $notch_x 0 $notch_x $notch_y $die_ux $notch_y $die_ux $die_uy 0 $die_uy]
set core_area [list $core_lx $core_ly $core_notch_x $core_ly $core_notch_x $core_notch_y \
                    $core_ux $core_notch_y $core_ux $core_uy $core_lx $core_uy]
set band_area [list $core_lx $band_ly $core_ux $core_uy]

# ----------------------------------------------------------------------------
# Band SRAMs
# ----------------------------------------------------------------------------

# Along the north edge, two each side of a central gap through which the
# packet bus reaches its pins. R0 puts their pins on the south side, toward
# the top's logic.
set sram_halo       10.0
set row_halo        2.4
set sram_west       {u_buffer.u_buffer_ram0.u_macro u_buffer.u_buffer_ram1.u_macro}
set sram_east       {u_buffer.u_buffer_ram2.u_macro u_buffer.u_buffer_ram3.u_macro}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Samples on the notch edges beside their lane's pins: lanes 0 and 1 on the
# north edge of the notch, lanes 2 and 3 on its west edge. Clock, resets and
# test pins at the inner corner, the packet bus on the north edge in the gap.
set pin_layer_h     Metal3
set pin_layer_v     Metal4
set pin_length      2.0
set pin_notch_gap   0.42
set pins_corner     {clk_sym rst_sym_n rst_dec_n rst_pkt_n scan_clk scan_mode scan_en}
set pins_corner_top 1120.0
set pins_scan_west  1220.0
set pins_packet     {pkt_data* pkt_valid pkt_sop pkt_eop pkt_error pkt_empty* pkt_type* pkt_ready clk_pkt_out}
set pins_packet_mid 1792.80
set pin_step        2.88
set scan_pin_step   5.76

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# The root stands in the rows of the channel between u_lane0 and u_lane1,
# where the farthest lane clock pins are about 1.86 mm away and every trunk
# runs over rows. Its site spans 21 whole rows, kept free until the clock
# trees. The clk_sym and scan_clk pins reach it along one shared trunk,
# with a repeater at each point, east along the notch margin and north up
# the channel.
set root_site       [list [round_um [expr {$core_lx + $pitch_x + $lane_width + $row_halo}]] 1750.14 \
                          [round_um [expr {$core_lx + 2 * $pitch_x - $row_halo}]] 1829.52]
set trunk_points    {{1600.0 1200.0} {2000.0 1200.0} {2390.0 1200.0} {2390.0 1500.0}}

# Registers clocked at the root tap, ahead of the balanced trees: the two
# divider registers. The divider's control registers stay on the balanced
# clk_sym tree, since the port budgets count from the mean clock arrival at
# the top's own registers, which six early registers would pull down.
set root_register_patterns {u_clocks.dec_level* u_clocks.pkt_level*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal2 straps cross the lanes' TopMetal1 supply pins and are the top's
# supply pins. TopMetal1 carries top straps only over the band's SRAMs.
set rail_width      0.44
set m4_width        1.80
set m4_pitch        50.40
set sram_m5_width   2.00
set sram_m5_pitch   10.00
set tm1_width       5.00
set tm1_pitch       50.40

# Each lane fills TopMetal2 between the places where the top's straps cross
# it. The pitch divides the step between the lane rows, 1,198.26 um, into
# 36, so that the top's straps fall on the same places of u_lane3 and of the
# upper row. The first VSS strap lies 11.70 um above the origin of u_lane3, which
# is the core's south edge, and each VDD 16.64 um above a VSS, as the lane
# assumes.
set tm2_width       5.00
set tm2_pitch       33.285
set tm2_start       11.70
set tm2_pair_step   16.64

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------

set route_bottom    Metal2
set route_top       TopMetal1
set place_density   0.65

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's few clk_sym and clk_dec registers lead chain 16 into clk_pkt
# through lockup latches. The lanes' chains pass the top untouched.
set chain_inputs    {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set chain_outputs   {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set chain_clocks {
    {u_clocks.u_sym_mux.u_cell u_clocks.u_dec_mux.u_cell u_clocks.u_pkt_mux.u_cell}
    u_clocks.u_pkt_mux.u_cell
    u_clocks.u_pkt_mux.u_cell
    u_clocks.u_pkt_mux.u_cell
}
set chain_length    1000
set chain_band      60.0

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The band holds the top's own logic and is held to the limit. The L counts
# the lanes as full.
set utilization_placed_max 62.0
set utilization_region     band
set lane_top    [round_um [expr {$row_y + $lane_height}]]
set regions [list \
    top      [list [list $core_lx $core_ly $core_notch_x $core_notch_y] [list $core_lx $core_notch_y $core_ux $core_uy]] \
    band     [list $band_area] \
    channels [list [list $column_ux $core_ly $core_notch_x $core_notch_y] \
                   [list $core_lx [round_um [expr {$core_ly + $lane_height}]] $column_ux $row_y] \
                   [list $column_ux $core_notch_y $core_ux $row_y] \
                   [list $column_ux $row_y [lindex [dict get $lane_places u_lane0] 0] $lane_top] \
                   [list [round_um [expr {$core_lx + $pitch_x + $lane_width}]] $row_y \
                         [lindex [dict get $lane_places u_lane1] 0] $lane_top] \
                   [list $core_lx $lane_top $core_ux $band_ly]]]
foreach {name place} $lane_places {
    lassign $place x y
    lappend regions $name [list [list $x $y [round_um [expr {$x + $lane_width}]] [round_um [expr {$y + $lane_height}]]]]
}
set macro_halos     [list u_buffer.* $sram_halo u_lane* $row_halo]
set supply_pin_layer TopMetal2
set pin_sides [list \
    {rx0_* rx1_*}        y $notch_y $notch_x $die_ux \
    {rx2_* rx3_*}        x $notch_x 0.0      $notch_y \
    $pins_corner         x $notch_x 900.0    $notch_y \
    {scan_in* scan_out*} y $notch_y $notch_x 1500.0 \
    $pins_packet         y $die_uy  1438.0   2147.0]
