# BUFFERS OF A FENCE INTO IT
# Timing-driven global placement buffers nets while the fences are in force, and a buffer that it adds
# belongs to no fence, so the placer keeps it outside every fence. On top 17 it kept 9,202 buffers, and
# those of nets inside the east region stood in the strips over slice 7 beside the region (place32282,
# driven and loaded only in the region, at x 1,288 um, 21 um west of it), where the placement's routing
# estimate overflowed most (599 of 2,145 congested gcells in x 1,271 to 1,312 um, y 0 to 20 um). With
# the placer's repair left virtual instead, its second iteration stopped on the scan enable's port
# buffer (RSZ-2008). So after global placement the cells outside every fence are grouped by the signal
# nets that join them, and a group that touches one fence and no other, no slice and no die port moves
# into it: each cell to the mean position of its neighbours, a few rounds over, and legalization places
# them there once the fences are lifted. A group that reaches a slice, a die port or a second fence,
# such as the repeaters of a link, stays where the placer put it.
proc move_into_fences {} {
    set block [ord::get_db_block]
    # cells outside every fence
    set free [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] eq "NULL" && ![$master isBlock] && [$inst getPlacementStatus] eq "PLACED"
                && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            dict set free [$inst getName] $inst
        }
    }
    # groups of free cells joined by signal nets, by union and find
    set parent [dict create]
    proc ::fence_find {parent_var name} {
        upvar $parent_var parent
        while {[set up [dict get $parent $name]] ne $name} {
            set grand [dict get $parent $up]
            dict set parent $name $grand
            set name $grand
        }
        return $name
    }
    dict for {name inst} $free {
        dict set parent $name $name
    }
    set touches [dict create]
    set neighbours [dict create]
    dict for {name inst} $free {
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                dict lappend touches $name port
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                lappend others $other_inst
                if {[dict exists $free $other_name]} {
                    set a [::fence_find parent $name]
                    set b [::fence_find parent $other_name]
                    if {$a ne $b} {
                        dict set parent $a $b
                    }
                } elseif {[[$other_inst getMaster] isBlock]} {
                    dict lappend touches $name slice
                } elseif {[$other_inst getGroup] ne "NULL"} {
                    dict lappend touches $name [[$other_inst getGroup] getName]
                } else {
                    dict lappend touches $name other
                }
            }
        }
        dict set neighbours $name $others
    }
    set group_touches [dict create]
    set members [dict create]
    dict for {name inst} $free {
        set root [::fence_find parent $name]
        dict lappend members $root $name
        if {[dict exists $touches $name]} {
            dict lappend group_touches $root {*}[dict get $touches $name]
        }
    }
    # groups that serve one fence alone
    set moving {}
    set counts [dict create]
    dict for {root names} $members {
        if {![dict exists $group_touches $root]} {
            continue
        }
        set reached [lsort -unique [dict get $group_touches $root]]
        if {[llength $reached] != 1 || [lindex $reached 0] in {port slice other}} {
            continue
        }
        lappend moving {*}$names
        dict incr counts [lindex $reached 0] [llength $names]
    }
    # each to the mean of its neighbours, the free ones among them as they move
    for {set round 0} {$round < 4} {incr round} {
        foreach name $moving {
            set inst [dict get $free $name]
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach other [dict get $neighbours $name] {
                set box [$other getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
            if {$count == 0} {
                continue
            }
            set master [$inst getMaster]
            $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
                [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
        }
    }
    puts "fence buffers: [llength $moving] cells outside the fences that serve one fence alone moved into it: $counts"
    return [llength $moving]
}
