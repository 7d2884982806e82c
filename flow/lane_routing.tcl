# ----------------------------------------------------------------------------
# lane_routing.tcl
# Lane settings from clock trees to fill
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Trunks run on Metal4 and Metal5 under a rule of double width and spacing,
# and the builder estimates every clock wire as Metal4. On the default clock
# wire it put a repeater every 150 um and reached 1.8 ns from the pin.
set trunk_bottom     Metal4
set trunk_top        Metal5
set trunk_width      {Metal4:Metal5 *2}
set trunk_spacing    {Metal4:Metal5 *2}
set cluster_diameter 60
set buffer_distance  400
set tree_skew        0.05

# Both clocks enter the lane with one latency, padded with buffers of about
# 0.1 ns at the slow corner
set matched_clocks   {clk_sym clk_dec}
set match_cell       sg13g2_buf_4
set match_step       0.10

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold into the SRAMs needs about 0.1 ns more than the estimates show
set hold_margin      0.1
set antenna_cell     sg13g2_antennanp

# ----------------------------------------------------------------------------
# Routing capacity
# ----------------------------------------------------------------------------

set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set filler_cells     {sg13g2_fill_2 sg13g2_fill_1}

# Metal fill on the lane's own layers and on TopMetal1. TopMetal1 is filled
# west of the column over the north pins, which the top keeps for its routes
# and fills itself. The fill stays 7.5 um inside the outline and the column,
# because the top's wires may run at the edge of the lane's obstruction and
# the kit asks 3 um from fill to wires (TM1Fil.c).
set fill_layers      {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set fill_blocks      {}
set fill_over_blocks {}
set fill_keep_out    {}

lassign $die_area die_lx die_ly die_ux die_uy
set tm1_column_lx    [lindex $tm1_gap_span 0]
set fill_margin      7.5
set fill_layer_keep_out [list TopMetal1 [list \
    [list [expr {$tm1_column_lx - $fill_margin}] $die_ly $die_ux $die_uy] \
    [list $die_lx $die_ly $die_ux [expr {$die_ly + $fill_margin}]] \
    [list $die_lx [expr {$die_uy - $fill_margin}] $die_ux $die_uy] \
    [list $die_lx $die_ly [expr {$die_lx + $fill_margin}] $die_uy]]]

# TopMetal2 fill in the gaps of 11.64 um between the top's straps: one row
# of 5.6 by 10 um shapes in each gap, 3.02 um from the straps and 3 um apart
# (TM2Fil.a1, TM2Fil.b, TM2Fil.c), and 3 um inside the outline, beyond which
# the top fills TopMetal2 of its own.
set gap_fill_layer   TopMetal2
set gap_fill_width   5.60
set gap_fill_length  10.00
set gap_fill_space   3.00
set gap_fill_margin  3.00

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The lane routes up to Metal5, so those layers are closed over the whole
# lane. TopMetal2 is left open for the top's straps, which run in the gaps
# between the lane's TopMetal2 fill rows. TopMetal1 is closed west of the column between the core's north
# and south edges, but not over the supply pins, which take the top's vias.
# It stays open in the column for the top's routes. The top's bridges to
# u_lane3 end on the supply pins just outside the core.
lassign $core_area core_lx core_ly core_ux core_uy
set abstract_open_layers {TopMetal2}
set abstract_layer_boxes [list TopMetal1 [list $die_lx $core_ly $tm1_column_lx $core_uy]]
