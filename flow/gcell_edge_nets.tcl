# PINS MET ON A GCELL EDGE
# On a routed database the router finds the pins of a routed net from its wire ends and vias. Where
# these meet a pin exactly on a gcell edge, the worker on the far side of that edge takes the pin
# without any of its access points and stops (DRT-1231). gcell_edge_nets returns the routed nets with
# such a pin, leaving out the nets in skip, and sets ::edge_pins to those pins; their wires are then
# destroyed, so that the router routes them again from their guides. The ECO stage and the top's second
# detailed-route session use it.
proc gcell_edge_nets {block skip} {
    set ::edge_pins {}
    set found {}
    set grid [$block getGCellGrid]
    set grid_lines [dict create]
    foreach x [$grid getGridX] {
        dict set grid_lines x$x 1
    }
    foreach y [$grid getGridY] {
        dict set grid_lines y$y 1
    }
    set listed [dict create]
    foreach net $skip {
        dict set listed $net 1
    }
    set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
    set point_ops [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || [dict exists $listed $net]} {
            continue
        }

        # wire ends and vias on a gcell edge
        set on_edge {}
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set layers {}
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op in $path_ops} {
                set layers [list [[$decoder getLayer] getName]]
            } elseif {$op in $point_ops} {
                lassign [$decoder getPoint] x y
            } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } elseif {$op == $::odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                continue
            }
            if {$op ni $path_ops && ([dict exists $grid_lines x$x] || [dict exists $grid_lines y$y])} {
                foreach layer $layers {
                    lappend on_edge [list $x $y $layer]
                }
            }
            if {$op != $::odb::dbWireDecoder_VIA && $op != $::odb::dbWireDecoder_TECH_VIA} {
                continue
            }
            set layers [list [[$decoder getLayer] getName]]
        }
        if {[llength $on_edge] == 0} {
            continue
        }

        # pin shapes under them
        set shapes {}
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer box
                lappend shapes [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$layer getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach shape $shapes {
            lassign $shape pin pin_layer x_min y_min x_max y_max
            foreach point $on_edge {
                lassign $point x y layer
                if {$layer eq $pin_layer && $x_min <= $x && $x <= $x_max && $y_min <= $y && $y <= $y_max} {
                    lappend ::edge_pins $pin
                    dict set listed $net 1
                }
            }
        }
        if {[dict exists $listed $net]} {
            lappend found $net
        }
    }
    set ::edge_pins [lsort -unique $::edge_pins]
    return $found
}
