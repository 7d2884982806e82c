# ----------------------------------------------------------------------------
# pdn_top.tcl
# Top power grid over the band, channels and lanes
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/top.tcl

read_db $build/2_scan.odb
read_sdc $sdc_func

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# Rails and Metal4 straps where the top has rows, and TopMetal2 straps over
# the whole L as the top's supply pins. The upright Metal4 straps reach
# TopMetal2 by stacked vias. The top lays no Metal5 or TopMetal1 straps
# outside its SRAMs: Metal5 would run parallel to TopMetal2 and block the
# stacks, and over the lanes TopMetal1 is kept for the top's signals,
# u_lane3's among them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4    -width $m4_width  -pitch $m4_pitch  -offset [expr {$m4_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
    -offset $tm2_start -spacing [expr {$tm2_pair_step - $tm2_width}]

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The top's TopMetal2 straps cross each lane's TopMetal1 supply pins, and
# the lane grid adds only the vias between them. Over the lanes the straps
# run between the rows of the lanes' TopMetal2 fill.
define_pdn_grid -name lane -macro -cells fdec_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Band SRAMs
# ----------------------------------------------------------------------------

# Dense Metal5 straps cross the SRAMs' Metal4 supply pins, and TopMetal1
# straps over each SRAM join them to the TopMetal2 straps above
define_pdn_grid -name sram -macro -cells $sram -halo $row_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset [expr {$sram_m5_pitch / 2}]
add_pdn_stripe -grid sram -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset [expr {$tm1_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# TopMetal1 in the channel between u_lane3 and u_lane2 is left to the
# bridges below. A blockage held there while the grid is built keeps the
# via stacks from the channel's Metal4 straps to TopMetal2 off it, since
# their TopMetal1 pads stood too close to the bridges of the other supply.
# The channel's rails are fed through the notch margin instead.
set channel_lx [ord::microns_to_dbu $core_lx]
set channel_ly [ord::microns_to_dbu [expr {$core_ly + $lane_height}]]
set channel_ux [ord::microns_to_dbu $column_ux]
set channel_uy [ord::microns_to_dbu $row_y]
set channel_block [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    $channel_lx $channel_ly $channel_ux $channel_uy]

pdngen

odb::dbObstruction_destroy $channel_block

# ----------------------------------------------------------------------------
# Bridges to u_lane3
# ----------------------------------------------------------------------------

# u_lane3 and the channel above it are walled in by the die edge, the notch
# and u_lane2, and no top strap may cross the lanes on TopMetal1. Short
# TopMetal1 bridges join each supply pin of u_lane3 to the pin of u_lane2
# straight above it, which the top's grid reaches, across the channel.
set lower [$block findInst u_lane3]
set upper [$block findInst u_lane2]
lassign [$lower getLocation] lower_x lower_y
lassign [$upper getLocation] upper_x upper_y
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach mpin [[[$lower getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            odb::dbSBox_create $swire $layer \
                [expr {$lower_x + [$box xMin]}] [expr {$lower_y + [$box yMax]}] \
                [expr {$upper_x + [$box xMax]}] [expr {$upper_y + [$box yMin]}] STRIPE
        }
    }
}

# ----------------------------------------------------------------------------
# u_lane3 bus over u_lane2
# ----------------------------------------------------------------------------

# The output nets of u_lane3 cross u_lane2 on TopMetal1, in the column that
# the lane's grid leaves free above its north pins. They take no repeaters,
# because no row lies under that column and repeaters would pull the nets
# into the channel between u_lane2 and u_lane0. The two configuration nets
# stay free, since scan stitching still rewires their registers.
set lane3_bus {}
foreach iterm [[$block findInst u_lane3] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(out_|sts_)} $name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    lappend lane3_bus [$net getName]
}
puts "u_lane3 bus nets held from repair: [llength $lane3_bus]"

# Their merge registers stay at the south edge of the band, above the
# column. Between u_lane3's pins and the band the nearest rows lie in the
# channels, where the placer had put them. A region over the whole band
# takes the band from the other cells, so the region is eight rows high.
set merge_lx [expr {$column_ux - 340.0}]
set merge_uy [expr {$band_ly + 8 * 3.78}]
set region [odb::dbRegion_create $block lane3_merge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $merge_lx] [ord::microns_to_dbu $band_ly] \
    [ord::microns_to_dbu $column_ux] [ord::microns_to_dbu $merge_uy]
set group [odb::dbGroup_create $region lane3_merge]
set members 0
foreach name $lane3_bus {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] eq "u_lane3" || ![$iterm isInputSignal]} continue
        $group addInst $inst
        incr members
    }
}
puts "u_lane3 merge cells held to the band: $members"

write_db $build/3_pdn.odb
