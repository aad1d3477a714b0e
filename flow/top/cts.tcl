source flow/common.tcl

read_views
read_libraries $route_corners
set input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$build_dir/cts/scan.odb"}]
read_db $input
set report_dir [stage_dir cts]
read_constraints $func_sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
apply_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set slow_corner [lindex $route_corners 0]

# NETLIST HELPERS
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {master_name name input output x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre_um {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# LOCK-UP LATCHES AT DISTANT GROUP CHANGES
# The scan stage puts a lock-up latch at the last flop of the clock group that launches into it, on
# that group's clock. Where the chain's next flop lies far off, the wire to it then falls in the half
# cycle after the latch opens, launched on one group's late clock and captured on the other's early
# one: two such changes of chain 8, about 1,000 um long, missed setup by up to 102.1 ps (top clock
# tree 13). Such a latch moves beside the next flop and takes that flop's clock. It is then open while
# the capturing clock is low, so the long wire lies in the launching flop's whole cycle and the next
# flop keeps half a cycle of hold margin, as long as the launching clock is not the earlier by more
# than the wire; the timing of both modes after the tree checks that.
set moved_latches 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        continue
    }
    lassign [centre_um [$inst getBBox]] latch_x latch_y
    lassign [centre_um [$next getBBox]] next_x next_y
    set distance [expr {abs($next_x - $latch_x) + abs($next_y - $latch_y)}]
    if {$distance <= $lockup_move_distance} {
        continue
    }
    set capture_clock [[$next findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $capture_clock
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[$next getLocation]
    incr moved_latches
    puts [format "cts: lock-up latch %s moved %.0f um beside %s, on its clock %s" \
        [$inst getName] $distance [$next getName] [$capture_clock getName]]
}
puts "cts: $moved_latches lock-up latches moved to the flop after them"

# SLICE CLOCK PINS
# Each slice's clock pin is at the middle of its south edge. The leaves of the trunk sit under them.
proc compare_x {a b} {
    expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}
}

set leaves {}
foreach inst [instances_of remap_slice] {
    regexp {([0-9]+)$} [$inst getName] -> channel
    lassign [centre_um [[$inst findITerm clk] getBBox]] x y
    lappend leaves [list $x $channel $inst]
}
set leaves [lsort -command compare_x $leaves]
if {[llength $leaves] != $slice_count} {
    error "expected $slice_count slices, found [llength $leaves]"
}

# SLICE INSERTION DELAY
source flow/top/slice_view.tcl
set insertion {}
foreach corner $route_corners {
    dict set insertion $corner [slice_insertion $corner]
    puts [format "cts: slice insertion delay at %s %.1f ps" $corner [dict get $insertion $corner]]
}

# SINKS
# Every sink leaves the port nets here. Flops and clock gates are grouped by the nearest slice, so
# each group is clocked from the tap under that slice.
set core_sinks [sinks_of [$block findNet clk]]
set register_sinks [sinks_of [$block findNet axi_clk]]
foreach iterm [concat $core_sinks $register_sinks] {
    $iterm disconnect
}

proc nearest_leaf {x} {
    global leaves
    set best 0
    set best_distance 1e18
    set index 0
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 0] - $x)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return $best
}

# Sinks in the east region hang from a leaf of their own at the middle of the region.
set row_east [lindex [bbox_um [lindex $leaves end 2]] 2]
set die_east [expr {[[$block getDieArea] xMax] / 1000.0}]
set east_x [expr {($row_east + $die_east) / 2}]

# The flops of a tap that lie along a channel are cut into bands of clock_band um by height, each a
# group with a driver and a tree of its own, because the tree builder stops dividing at 15 sinks: in
# one group, leaves ran up to 123 um along channel 1 and the clock slew at TT reached 197.4 ps on
# placement estimates (top clock tree 13).
proc clock_bands {sinks} {
    global clock_band
    set keyed {}
    foreach iterm $sinks {
        lappend keyed [list [lindex [centre_um [[$iterm getInst] getBBox]] 1] $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set bottom [lindex $keyed 0 0]
    set bands [dict create]
    foreach entry $keyed {
        dict lappend bands [expr {int(([lindex $entry 0] - $bottom) / $clock_band)}] [lindex $entry 1]
    }
    if {[dict size $bands] == 1} {
        return [list [list "" $sinks]]
    }
    set result {}
    dict for {index members} $bands {
        lappend result [list _b$index $members]
    }
    return $result
}

set flop_groups {}
set gate_groups {}
set slice_pins {}
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "remap_slice"} {
        dict set slice_pins [$inst getName] $iterm
        continue
    }
    lassign [centre_um [$inst getBBox]] x y
    set leaf [expr {$x > $row_east ? "east" : [nearest_leaf $x]}]
    if {[is_clock_gate $inst]} {
        dict lappend gate_groups $leaf $iterm
    } else {
        dict lappend flop_groups $leaf $iterm
    }
}
puts "cts: [llength $core_sinks] clk sinks ([dict size $slice_pins] slices), [llength $register_sinks] axi_clk sinks"

# CLOCK TRUNK
# A binary tree along the south strip from the clock pin to the eight slice clock pins. Each branch of a
# level has the same length and the same buffers, so every slice sees the same arrival. Long branches
# get repeaters at equal spacing.
proc trunk_node {prefix level path input from_x leaves y only_leaf} {
    global trunk_buffer trunk_segment
    set first [lindex $leaves 0 0]
    set last [lindex $leaves end 0]
    set x [expr {($first + $last) / 2.0}]
    set length [expr {abs($x - $from_x)}]
    set repeaters [expr {max(0, int(ceil($length / $trunk_segment - 1e-6)) - 1)}]
    set net $input
    for {set k 1} {$k <= $repeaters} {incr k} {
        set out [clock_net ${prefix}_net_${level}_${path}_r$k]
        add_buffer $trunk_buffer ${prefix}_${level}_${path}_r$k $net $out \
            [expr {$from_x + ($x - $from_x) * $k / ($repeaters + 1)}] $y
        set net $out
    }
    if {[llength $leaves] == 1} {
        return [list [list [lindex $leaves 0 1] $net $x]]
    }
    set node [expr {$level == 0 ? "root" : "${level}_$path"}]
    set out [clock_net ${prefix}_net_$node]
    add_buffer $trunk_buffer ${prefix}_$node $net $out $x $y
    set half [expr {[llength $leaves] / 2}]
    set taps {}
    foreach side {w e} part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
        if {$only_leaf ne "" && [lsearch -index 1 $part $only_leaf] < 0} {
            continue
        }
        lappend taps {*}[trunk_node $prefix [expr {$level + 1}] $path$side $out $x $part $y $only_leaf]
    }
    return $taps
}

proc straight_branch {prefix input from_x to_x y} {
    global trunk_buffer trunk_segment
    set length [expr {abs($to_x - $from_x)}]
    set repeaters [expr {max(1, int(ceil($length / $trunk_segment - 1e-6)))}]
    set net $input
    for {set k 1} {$k <= $repeaters} {incr k} {
        set out [clock_net ${prefix}_net_r$k]
        add_buffer $trunk_buffer ${prefix}_r$k $net $out [expr {$from_x + ($to_x - $from_x) * $k / $repeaters}] $y
        set net $out
    }
    return $net
}

set trunk_x [expr {([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2.0}]
set core_ends [trunk_node clock_trunk 0 "" [$block findNet clk] $trunk_x $leaves $trunk_row_y ""]

# The branch to the east region leaves the root and runs east in the row below the trunk. Its sinks
# are matched to the slices' registers by the latency trim below, so it needs no matching length.
set east_net [straight_branch clock_trunk_east [$block findNet clock_trunk_net_root] $trunk_x $east_x $east_branch_row_y]
lappend core_ends [list east $east_net $east_x]

# The register clock runs beside the core clock's east branch, one row pair above the trunk.
set register_net [straight_branch register_trunk_east [$block findNet axi_clk] $trunk_x $east_x $register_trunk_row_y]
set register_ends [list [list east $register_net $east_x]]

# TAPS
# Under each slice a tap buffer drives the slice's clock pin and the flop side, which feeds the slice's
# share of the top's ungated flops and its share of the clock gates. Every driver is a point where a
# group's latency can be trimmed, and the flop side one where all of the share can.
set groups {}
set sides {}
set tree_nets {}
foreach end $core_ends {
    lassign $end channel net x
    set tap [clock_net clock_tap_$channel]
    add_buffer $trunk_buffer clock_tap_buffer_$channel $net $tap $x $tap_row_y

    if {$channel eq "east"} {
        set leaf east
    } else {
        set leaf [lsearch -index 1 $leaves $channel]
        set slice [lindex $leaves $leaf 2]
        set slice_net [clock_net slice_clock_$channel]
        add_buffer $slice_clock_buffer slice_clock_driver_$channel $tap $slice_net $x $tap_row_y
        [dict get $slice_pins [$slice getName]] connect $slice_net
        dict set groups slice_$channel [list slice_clock_driver_$channel [$slice getName]]
    }

    set side [clock_net flop_side_$channel]
    add_buffer [lindex $clock_buffers 0] flop_side_buffer_$channel $tap $side $x $tap_row_y
    dict set sides $channel {}
    foreach kind {flop gate} table [list $flop_groups $gate_groups] {
        if {![dict exists $table $leaf]} {
            continue
        }
        set sinks [dict get $table $leaf]
        set bands [list [list "" $sinks]]
        if {$kind eq "flop" && $channel ne "east"} {
            set bands [clock_bands $sinks]
        }
        foreach band $bands {
            lassign $band suffix members
            set group_net [clock_net ${kind}_clock_$channel$suffix]
            add_buffer [lindex $clock_buffers 0] ${kind}_clock_driver_$channel$suffix $side $group_net $x $tap_row_y
            foreach iterm $members {
                $iterm connect $group_net
            }
            lappend tree_nets [$group_net getName]
            if {$kind eq "flop"} {
                dict set groups flop_$channel$suffix [list flop_clock_driver_$channel$suffix]
                dict lappend sides $channel flop_$channel$suffix
            } else {
                foreach iterm $members {
                    dict lappend sides $channel gate:[[$iterm getInst] getName]
                }
            }
        }
    }
}

lassign [lindex $register_ends 0] channel net x
set register_tap [clock_net register_tap]
add_buffer $trunk_buffer register_tap_buffer $net $register_tap $x [expr {$tap_row_y - 1.08}]
set register_net [clock_net register_clock]
add_buffer [lindex $clock_buffers 0] register_clock_driver $register_tap $register_net $x [expr {$tap_row_y - 1.08}]
foreach iterm $register_sinks {
    $iterm connect $register_net
}
lappend tree_nets register_clock
dict set groups register [list register_clock_driver]

# The trunk and the taps are placed by hand, so they are legalized now and kept out of later repair.
detailed_placement
set trunk_insts {}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_trunk|register_trunk|clock_tap_buffer|register_tap_buffer|slice_clock_driver|flop_side_buffer|flop_clock_driver|gate_clock_driver|register_clock_driver)} [$inst getName]]} {
        lappend trunk_insts $inst
        $inst setPlacementStatus FIRM
    }
}
puts "cts: [llength $trunk_insts] trunk and tap buffers placed"

# TRUNK RULE
create_ndr -name clock_trunk_rule -width {M6:M7 *2} -spacing {M6:M7 *2}
set ruled 0
foreach net [$block getNets] {
    if {[regexp {^(clk|axi_clk|clock_trunk_.*|register_trunk_.*)$} [$net getName]]} {
        assign_ndr -ndr clock_trunk_rule -net [$net getName]
        incr ruled
    }
}
puts "cts: double width and spacing on $ruled trunk and branch nets"

# CLOCK TREES BELOW THE TAPS
# Only the group nets and the gated nets are listed, so the trunk is kept as built.
set gates {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend gates $inst
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        dict set groups gate:[$inst getName] [list [$inst getName]]
    }
}
puts "cts: trees on [llength $tree_nets] nets, [llength $gates] of them behind clock gates"

clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# CLONED CLOCK GATES
# Where a gate's own clock net is built in the same call, the tree builder can clone the gate and leave
# the clone's clock pin open (top clock tree 5). Joined to its original's clock net, a clone placed
# beside its registers far from the original was clocked through a 477 um branch (top route 3). Each
# clone therefore joins the clock net of the nearest gate that the tree builder clocked, whose leaf
# buffer lies beside it.
set clocked_gates {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend clocked_gates [list $inst {*}[centre_um [$inst getBBox]]]
    }
}
set rejoined 0
set joined_lines {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [[$inst findITerm CLK] getNet] ne "NULL"} {
        continue
    }
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
        error "clock gate [$inst getName] has no clock and is not a clone"
    }
    lassign [centre_um [$inst getBBox]] x y
    set nearest ""
    set best 1e9
    foreach entry $clocked_gates {
        lassign $entry gate gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $gate
        }
    }
    if {$nearest eq ""} {
        error "clone [$inst getName] has no clocked gate to join"
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    lappend joined_lines [format "%s joins the clock of %s, %.1f um away" [$inst getName] [$nearest getName] $best]
    incr rejoined
}
puts "cts: $rejoined cloned clock gates joined to the clock nets of their nearest clocked gates"
foreach line $joined_lines {
    puts "cts: $line"
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# LATENCY BY GROUP
# A group is the set of flops behind one trim point: a clock gate, a tap's flop driver or the register
# driver. Flops count at their clock pins, as sign-off's mean arrival does. A slice counts at its pin
# plus its own insertion delay, which is where its port registers are clocked.
array set net_group {}
proc group_of_net {net} {
    global net_group
    set key [$net getName]
    if {[info exists net_group($key)]} {
        return $net_group($key)
    }
    set group ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[is_clock_gate $driver]} {
            set group gate:$name
        } elseif {[regexp {^flop_clock_driver_([0-9]+(?:_b[0-9]+)?|east)$} $name -> channel]} {
            set group flop_$channel
        } elseif {$name eq "register_clock_driver"} {
            set group register
        } elseif {[string match BUF* [[$driver getMaster] getName]]} {
            set group [group_of_net [[$driver findITerm A] getNet]]
        }
    }
    set net_group($key) $group
    return $group
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# {group {corner ps}}
proc group_latencies {} {
    global groups insertion route_corners net_group
    array unset net_group
    set block [ord::get_db_block]
    set members {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            # The database escapes the brackets of flattened names, and the timer does not.
            set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "no instance for clock pin $name"
            }
            set group [group_of_net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]]
            if {$group ne ""} {
                dict lappend members $group $corners
            }
        }
    }
    set result {}
    dict for {group list} $members {
        foreach corner $route_corners {
            set values {}
            foreach corners $list {
                lappend values [dict get $corners $corner]
            }
            dict set result $group $corner [expr {[mean $values] * 1e12}]
        }
    }
    dict for {name group} $groups {
        if {![string match slice_* $name]} {
            continue
        }
        set pin [get_pins [lindex $group 1]/clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        foreach corner $route_corners {
            dict set result $name $corner \
                [expr {[dict get $arrival clk $corner] * 1e12 + [dict get $insertion $corner]}]
        }
    }
    return $result
}

proc write_latencies {file latencies} {
    global route_corners
    set channel [open $file w]
    puts $channel "group [join $route_corners { }]"
    foreach group [lsort [dict keys $latencies]] {
        set line [list $group]
        foreach corner $route_corners {
            lappend line [format %.1f [dict get $latencies $group $corner]]
        }
        puts $channel [join $line " "]
    }
    close $channel
}

# LATENCY MATCHING
# Every group is delayed to the latest one at the slow corner by a chain of small buffers ahead of its
# trim point. Buffers scale with the corner as the slice's own tree does, so the match should hold at
# the fast corner too. A chain only adds delay, so the first rounds delay each tap's flop side by what
# all of its groups miss, with some held back, and the last rounds trim each group.
proc trim_pin {group} {
    global groups
    set block [ord::get_db_block]
    if {[string match gate:* $group]} {
        return [[$block findInst [string range $group 5 end]] findITerm CLK]
    }
    return [[$block findInst [lindex [dict get $groups $group] 0]] findITerm A]
}

proc insert_delay {load count prefix} {
    global delay_buffer
    set net [$load getNet]
    lassign [centre_um [[$load getInst] getBBox]] x y
    $load disconnect
    for {set k 1} {$k <= $count} {incr k} {
        set out [clock_net ${prefix}_net_$k]
        add_buffer $delay_buffer ${prefix}_$k $net $out $x $y
        set net $out
    }
    $load connect $net
}

set latencies [group_latencies]
write_latencies $report_dir/latency_before.txt $latencies
set target 0.0
dict for {group corners} $latencies {
    set target [expr {max($target, [dict get $corners $slow_corner])}]
}
puts [format "cts: latency target %.1f ps at %s over %d groups" $target $slow_corner [dict size $latencies]]

# Trim points of a round: {load {groups}} with one chain each.
dict set sides register register
set step_ps $delay_step_estimate
set group_index 0
for {set round 1} {$round <= $delay_rounds} {incr round} {
    set points {}
    if {$round <= 2} {
        dict for {channel members} $sides {
            set present {}
            foreach member $members {
                if {[dict exists $latencies $member]} {
                    lappend present $member
                }
            }
            if {[llength $present] == 0} {
                continue
            }
            set load [expr {$channel eq "register" ? [trim_pin register] \
                : [[$block findInst flop_side_buffer_$channel] findITerm A]}]
            dict set points $load $present
        }
    } else {
        dict for {group corners} $latencies {
            dict set points [trim_pin $group] [list $group]
        }
    }
    set added {}
    set inserted 0
    dict for {load members} $points {
        set missing 1e9
        foreach member $members {
            set missing [expr {min($missing, $target - [dict get $latencies $member $slow_corner])}]
        }
        if {$round == 1} {
            set count [expr {int(floor($missing * $delay_first_share / $step_ps))}]
        } elseif {$round == 2} {
            set count [expr {int(floor($missing / $step_ps))}]
        } else {
            set count [expr {int(floor($missing / $step_ps + 0.5))}]
        }
        if {$count <= 0} {
            continue
        }
        insert_delay $load $count clock_delay_[incr group_index]
        dict set added $members $count
        incr inserted $count
    }
    puts "cts: round $round added $inserted delay buffers at [dict size $added] trim points"
    if {$inserted == 0} {
        continue
    }
    detailed_placement
    estimate_parasitics -placement
    set measured [group_latencies]
    set steps {}
    dict for {members count} $added {
        set shifts {}
        foreach member $members {
            lappend shifts [expr {[dict get $measured $member $slow_corner] - [dict get $latencies $member $slow_corner]}]
        }
        lappend steps [expr {[mean $shifts] / $count}]
    }
    set step_ps [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    puts [format "cts: one delay buffer adds %.1f ps at %s" $step_ps $slow_corner]
    set latencies $measured
}
write_latencies $report_dir/latency.txt $latencies

# FIGURES OF THE MATCH
set lines {}
foreach corner $route_corners {
    set values {}
    dict for {group corners} $latencies {
        lappend values [dict get $corners $corner]
    }
    lappend lines [format "group_latency_ps %s %.1f to %.1f" $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lappend lines [format "latency_target_ps %s %.1f" $slow_corner $target]
set channel [open $report_dir/tree.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

global_connect
require_supplies_connected
save_checkpoint cts tree
