# ----------------------------------------------------------------------------
# top_routing.tcl
# Top settings from clock trees to fill
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Trunks run on Metal5 and TopMetal1 under a rule of double spacing. Metal5
# is also drawn at double width, and TopMetal1 keeps its minimum width of
# 1.64 um, which is already wide.
set trunk_bottom     Metal5
set trunk_top        TopMetal1
set trunk_width      {Metal5 *2}
set trunk_spacing    {Metal5:TopMetal1 *2}
set cluster_diameter 60
set buffer_distance  400
set tree_skew        0.05

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

set root_cells {
    u_clocks.u_sym_mux.u_cell
    u_clocks.dec_level$_DFFE_PP0P_
    u_clocks.pkt_level$_DFFE_PP0P_
    u_clocks.u_dec_buf.u_cell
    u_clocks.u_dec_mux.u_cell
    u_clocks.u_pkt_buf.u_cell
    u_clocks.u_pkt_mux.u_cell
}
set divider_cells    {u_clocks.dec_level$_DFFE_PP0P_ u_clocks.pkt_level$_DFFE_PP0P_}

# Trunks from the root to the lanes' clock pins, which stand on the lanes'
# north edges near their east corners. Each runs along the channels through
# a trunk buffer at each point, listed from the root outward, no two more
# than about 480 um apart: lanes 0, 1 and 2 north up the u_lane0/u_lane1
# channel and along the channel beneath the band, u_lane3 south to the
# notch's north margin and west along it to the u_lane3/u_lane2 channel.
set lane_trunk_points {
    u_lane0 {{2390.0 2100.0}}
    u_lane1 {{2390.0 2150.0} {2600.0 2394.0} {3000.0 2394.0} {3400.0 2394.0}}
    u_lane2 {{2390.0 2150.0} {2150.0 2394.0} {1750.0 2394.0} {1350.0 2394.0}}
    u_lane3 {{2390.0 1500.0} {2200.0 1200.0} {1800.0 1200.0} {1400.0 1200.0}}
}

# clk_pkt sinks below this line stand outside the band and its channel
set band_reach_y    2300.0

# Registers clocked at the root tap (root_register_patterns), which are no
# sinks of a tree
proc root_registers {} {
    set names {}
    foreach cell [get_cells $::root_register_patterns] {
        set name [get_full_name $cell]
        if {[[[[ord::get_db_block] findInst $name] getMaster] isSequential]} {
            lappend names $name
        }
    }
    if {[llength $names] != [llength $::root_register_patterns]} {
        error "root_registers: [llength $names] registers found for $::root_register_patterns"
    }
    return $names
}

set branch_cell      sg13g2_buf_16
set clock_gate_cell  sg13g2_slgcp_1
set lockup_cell      sg13g2_dllrq_1

# Branches and trees are matched in steps of one buffer, about 0.1 ns at
# the slow corner
set match_cell       sg13g2_buf_4
set match_step       0.10
set tree_cells       {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

# The shared trunk from the clk_sym and scan_clk pins to the root
set trunk_cell       sg13g2_buf_16

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set hold_margin      0.1
set antenna_cell     sg13g2_antennanp

# ----------------------------------------------------------------------------
# Routing capacity
# ----------------------------------------------------------------------------

set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set filler_cells     {sg13g2_fill_2 sg13g2_fill_1}

# Metal fill. The lanes carry their own up to Metal5, TopMetal2 fill between
# the top's straps and TopMetal1 fill west of the column that the top keeps for
# its routes over them, so the top fills only TopMetal1 in that column of
# each lane. The notch gets none.
set fill_layers      {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set fill_blocks      {fdec_lane}
set fill_over_blocks {TopMetal1}
set fill_keep_out    [list [list $notch_x 0.0 $die_ux $notch_y]]

# West edge of the lane's TopMetal1 column, in lane coordinates
set lane_column_lx   775.00
set lane_fill_boxes  {}
foreach {name place} $lane_places {
    lassign $place x y
    lappend lane_fill_boxes [list $x $y [expr {$x + $lane_column_lx}] [expr {$y + $lane_height}]]
}

# TopMetal fill keeps 3 um from the notch edges, the kit's spacing of that
# fill to other metal (TM1Fil.c, TM2Fil.c), so the chip's TopMetal wires in
# the notch may run up to the edge.
set notch_bands [list \
    [list [expr {$notch_x - 3.0}] 0.0 $notch_x [expr {$notch_y + 3.0}]] \
    [list $notch_x $notch_y $die_ux [expr {$notch_y + 3.0}]]]
set fill_layer_keep_out [list TopMetal1 [concat $lane_fill_boxes $notch_bands] TopMetal2 $notch_bands]

# Metal fill along the notch edges, redone after the keep-out in the margins
# between the notch and the lanes. It stands 0.42 um inside the notch edges,
# as the pins do, which is the kit's fill spacing to metal and to other fill
# (MFil.c, M1Fil.b to M5Fil.b), so the equalizer's shapes, its fill and the
# chip's wires to the pins may come up to the edge.
set notch_fill_space 0.42
set notch_fill_areas [list \
    [list [round_um [expr {$notch_x - $notch_margin}]] $core_ly \
          [round_um [expr {$notch_x - $notch_fill_space}]] [round_um [expr {$notch_y + $notch_margin}]]] \
    [list [round_um [expr {$notch_x - $notch_fill_space}]] [round_um [expr {$notch_y + $notch_fill_space}]] \
          $core_ux [round_um [expr {$notch_y + $notch_margin}]]]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set abstract_open_layers {}
set abstract_layer_boxes {}
