# REPEATERS OF THE LINKS OUT OF THE STRIPS
# The links from the stages in channel 5 cross slices 6 and 7 to the east region, about 330 um, and
# repair gives each a repeater on its way. Over a slice the nearest legal site is in the north or south
# strip, so on the placed top 15 legalization put 1,598 repeaters in the north strip over slice 7 and
# 738 over slice 6, where the mesh ports' buffers already stand. Every such link then climbed into
# the strip and came back down, and the global route overflowed 11,391 M6 edges over slice 7's east half
# and the strip above it (top route 9), against 1,836 on top route 7. A cell in a strip over a slice that
# serves only links (no die port, no slice pin other than miss_ and cfg_, no clock) moves to the
# channel or east region nearest to it, at the mean height of the pins that it connects, and the next
# legalization places it there. Channel 6 then carries the repeaters half-way along those links.
proc move_strip_repeaters {} {
    global slice_halo
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set boxes [lsort -real -index 0 [lmap slice [instances_of remap_slice] {bbox_um $slice}]]
    set bottom [lindex $boxes 0 1]
    set top [lindex $boxes 0 3]
    set core [$block getCoreArea]
    set core_west [expr {[$core xMin] / double($scale)}]
    # the middle of the gap west and east of each slice; east of the last, just inside the east region
    set gaps {}
    set last [expr {[llength $boxes] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $boxes $index] x_min y_min x_max y_max
        set west_edge [expr {$index == 0 ? $core_west : [lindex $boxes [expr {$index - 1}] 2]}]
        set west [expr {($west_edge + $x_min) / 2}]
        if {$index == $last} {
            set east [expr {$x_max + $slice_halo + 2.0}]
        } else {
            set east [expr {($x_max + [lindex $boxes [expr {$index + 1}] 0]) / 2}]
        }
        lappend gaps [list $x_min $x_max $west $east]
    }

    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x / double($scale)}]
        set y [expr {$y / double($scale)}]
        set width [expr {[$master getWidth] / double($scale)}]
        set height [expr {[$master getHeight] / double($scale)}]
        if {$y + $height > $bottom && $y < $top} {
            continue
        }
        set over ""
        foreach gap $gaps {
            if {[lindex $gap 0] <= $x && $x + $width <= [lindex $gap 1]} {
                set over $gap
                break
            }
        }
        if {$over eq ""} {
            continue
        }

        # links only: every net a signal net without a die port, every slice pin a link pin
        set heights {}
        set link_only 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
                set link_only 0
                break
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[[$other_inst getMaster] isBlock]
                        && ![regexp {^(miss_|cfg_)} [[$other getMTerm] getName]]} {
                    set link_only 0
                    break
                }
                lassign [$other getAvgXY] found other_x other_y
                if {$found} {
                    lappend heights [expr {$other_y / double($scale)}]
                }
            }
            if {!$link_only} {
                break
            }
        }
        if {!$link_only || [llength $heights] == 0} {
            continue
        }
        set target_y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
        set target_y [expr {min(max($target_y, $bottom + 1.0), $top - 1.0 - $height)}]
        lassign $over x_min x_max west east
        set target_x [expr {abs($x - $west) <= abs($x - $east) ? $west : $east}]
        $inst setLocation [expr {round(($target_x - $width / 2) * $scale)}] [expr {round($target_y * $scale)}]
        incr moved
    }
    puts "strip repeaters: $moved cells that serve only links moved from the strips into the channels"
    return $moved
}
