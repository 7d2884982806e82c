# ----------------------------------------------------------------------------
# abstract_layers.tcl
# Open and partly closed layers of a block abstract
# ----------------------------------------------------------------------------

# Each layer in open_layers loses its obstruction over the block. Each layer
# in layer_boxes is closed over its box only, less the block's own supply
# pins on that layer and a gap on each side of them, so that the level above
# can put its vias on the pins and keep the layer's spacing to the
# obstruction. The pins must cross the box from edge to edge, as the lane's
# upright straps do.
proc edit_abstract {lef_file design open_layers layer_boxes {pin_gap 3.0}} {
    set file [open $lef_file]
    set text [read $file]
    close $file
    foreach layer [concat $open_layers [dict keys $layer_boxes]] {
        regsub "\n    LAYER $layer ;\n     RECT \[^;\]*;" $text {} text
    }

    set block [ord::get_db_block]
    foreach {layer box} $layer_boxes {
        lassign $box lx ly ux uy
        set pins {}
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    if {[[$shape getTechLayer] getName] ne $layer} continue
                    lappend pins [list [expr {[ord::dbu_to_microns [$shape xMin]] - $pin_gap}] \
                                       [expr {[ord::dbu_to_microns [$shape xMax]] + $pin_gap}]]
                }
            }
        }
        set rects {}
        set x $lx
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin pin_lx pin_ux
            if {$pin_ux <= $x || $pin_lx >= $ux} continue
            if {$pin_lx > $x} { lappend rects "     RECT  $x $ly $pin_lx $uy ;" }
            set x [expr {max($x, $pin_ux)}]
        }
        if {$x < $ux} { lappend rects "     RECT  $x $ly $ux $uy ;" }
        regsub "\n  END\nEND $design" $text "\n    LAYER $layer ;\n[join $rects \n]\n  END\nEND $design" text
    }

    set file [open $lef_file w]
    puts -nonewline $file $text
    close $file
}
