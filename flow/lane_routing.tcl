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

# Metal fill on the lane's own layers. TopMetal1 and TopMetal2 over the lane
# carry the top's signals and supply straps, and are filled by the top.
set fill_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set fill_blocks      {}
set fill_over_blocks {}
set fill_keep_out    {}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The lane routes up to Metal5, and TopMetal1 holds only its supply straps,
# which are pins of their own. TopMetal1 stays open between them for the
# top's routes over the lane.
set abstract_open_layers {TopMetal1}
