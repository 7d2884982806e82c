# ----------------------------------------------------------------------------
# floorplan_lane.tcl
# Lane outline, SRAM column and pins
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/lane.tcl

read_verilog $build/synth/synth.v
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/tracks.tcl

# ----------------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
lassign $core_area core_lx core_ly core_ux core_uy

set srams [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match $sram_pattern [$inst getName]]} continue
    set inst
}]]
if {[llength $srams] != 4} {
    error "expected 4 SRAMs matching $sram_pattern, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]

# The column stands in the south-west corner. Only the sample pins and the
# small slicer lie to the south, so the room goes north, where the decoders
# meet the output pins.
set y $core_ly
foreach bank $bank_order {
    foreach inst $srams {
        set name [$inst getName]
        if {![string match $bank* $name]} continue
        if {[string match *_$bank_lower.* $name]} { set lower $name } else { set upper $name }
    }
    place_macro -macro_name $lower -location [list $core_lx $y] -orientation MX -exact
    set channel_ly [expr {$y + $sram_height}]
    set channel_uy [expr {$channel_ly + $sram_channel}]
    place_macro -macro_name $upper -location [list $core_lx $channel_uy] -orientation R0 -exact

    set y [expr {$channel_uy + $sram_height + $bank_gap}]
}

# Halos keep cells off the SRAM edges, and with them the bank gap. Rows stop
# at the halo, and a blockage over it keeps global placement out as well.
foreach inst $srams {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set lx [expr {max($core_lx, [ord::dbu_to_microns [$box xMin]] - $sram_halo)}]
    set ly [expr {max($core_ly, [ord::dbu_to_microns [$box yMin]] - $sram_halo)}]
    set ux [expr {min($core_ux, [ord::dbu_to_microns [$box xMax]] + $sram_halo)}]
    set uy [expr {min($core_uy, [ord::dbu_to_microns [$box yMax]] + $sram_halo)}]
    create_blockage -region [list $lx $ly $ux $uy]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:[join $pins_south_span -]
set_io_pin_constraint -pin_names [get_ports $pins_clock] -region top:[join $pins_clock_span -]
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:[join $pins_north_span -]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

write_db $build/1_floorplan.odb
