source flow/common.tcl

# NETLIST
read_views
read_verilog $build_dir/synth/synth.v
link_design remap_engine
set block [ord::get_db_block]

swap_scan_flops $scan_enable

# DIE
# The die follows from the slice abstract: one row of slices with fixed channels and strips around it,
# and the east region beyond the last slice.
set slice_master [[ord::get_db] findMaster remap_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set slices [instances_of remap_slice]
if {[llength $slices] != $slice_count} {
    error "expected $slice_count slices, found [llength $slices]"
}

set slice_x {}
set x [snap_down $west_channel $grid_x]
foreach inst $slices {
    lappend slice_x $x
    set x [snap_up [expr {$x + $slice_width + $slice_channel}] $grid_x]
}
set row_end [expr {[lindex $slice_x end] + $slice_width}]
set core_width [snap_down [expr {$row_end + $east_region - 2 * $die_margin}] 0.054]
set core_height [snap_down [expr {$slice_height + 2 * $edge_strip - 2 * $die_margin}] 0.27]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]" \
    -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# SLICES
foreach inst $slices x $slice_x {
    place_macro -macro_name [$inst getName] -location "$x $edge_strip" -orientation R0
    set halo [um $slice_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
}
require_legal_macros $macro_orientations

# PLACEMENT REGIONS
# The crossbar core (both port engines, the per-slice request buffers and fill slots), the register
# block and the bridge are fenced into the east region, and each link stage into its channel, so that
# the top adds no east-west wiring of its own over the slices. Synthesis keeps the hierarchy only in
# the names of flops and gates, so logic without a unit name joins a fence when every fenced cell
# that it shares a net with lies in that fence. Logic between fences joins the fence that most of its
# nets reach, so that the fewest wires run between them, and on a tie the fence that it drives. Left to
# the placer, such gates settled half-way along the links (top 11: 2,297 gates west of the region, the
# pick loop through an OR gate 265 um west of it, -418.6 ps). Joining the east region whenever a gate
# touched the core took the reset of lane 1's first stage from the reset tree to the region and back
# (top 12, -137.0 ps); joining the fence that a gate drives put the response multiplexers beside their
# link stages, so both inputs of each ran over slice 7 (top 13, 52,677 overflow on the routing estimate
# against 10,534).
proc fence {name box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
    return [odb::dbGroup_create $region $name]
}

set core_box [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
set east_x [expr {$row_end + $slice_halo}]
# The buffers of the ports on the east edge are made at placement and belong to no fence, and a fence
# keeps every other cell out, so the region stops short of the core's east edge by a strip for them.
# In top 11 the region reached the edge, and its 1,272 port buffers were placed west of it, up to
# 235 um from their pins (output10255 at x 1,142.7 um), in the strips where the links enter the region.
set east_box [list $east_x [lindex $core_box 1] [expr {[lindex $core_box 2] - $east_port_strip}] [lindex $core_box 3]]
set east_fence [fence east_region $east_box]
set channel_boxes [dict create]
set channel_fences [dict create]
foreach west_inst [lrange $slices 0 end-1] east_inst [lrange $slices 1 end] channel [lrange [lsort -integer [lmap inst $slices {regexp -inline {[0-9]+$} [$inst getName]}]] 0 end-1] {
    set west_edge [expr {[lindex [bbox_um $west_inst] 2] + $slice_halo}]
    set east_edge [expr {[lindex [bbox_um $east_inst] 0] - $slice_halo}]
    dict set channel_boxes $channel [list $west_edge [lindex $core_box 1] $east_edge [lindex $core_box 3]]
}

# Bits per stage of the cfg arrays that synthesis widens to two stages a word (see below).
set cfg_widened_arrays {stage_valid 8 return_valid 1}
set east_patterns {u_crossbar.g_port* u_crossbar.g_lane*.u_request* u_crossbar.g_lane*.u_unpack*
    u_crossbar.writeback* u_registers.* u_axi_reset_sync.*}
set home [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach pattern $east_patterns {
        if {[string match $pattern $name]} {
            dict set home $name east
            break
        }
    }
    # cfg stage 0 is at the east end and stages 1 to 3 in channels 5, 3 and 1. Synthesis widens the two
    # arrays of the reset's block from four words to two, so their flops are named [word][bit] with word
    # w holding stages 2w and 2w+1 side by side (stage_valid[1][8] is stage 3's first bit, reset by
    # channel 1's reset leaf); taken as a stage number, the word put stages 1 to 3 of them one channel
    # or two off (top 17: stage 3's valid bits in channel 5, 650 um from slices 0 and 1).
    if {[regexp {^u_config\.([a-z_]+)\\?\[([0-9]+)\\?\](?:\\?\[([0-9]+)\\?\])?} $name -> array first second]} {
        if {[dict exists $cfg_widened_arrays $array]} {
            if {$second eq ""} {
                error "cfg register $name: expected a widened array's \[word\]\[bit\] name"
            }
            set stage [expr {2 * $first + $second / [dict get $cfg_widened_arrays $array]}]
        } else {
            set stage $first
        }
        if {$stage > 3} {
            error "cfg register $name: stage $stage out of range"
        }
        dict set home $name [expr {$stage == 0 ? "east" : 7 - 2 * $stage}]
    }
    # lane k's stage s sits in channel FIRST + 2 s, FIRST being k + 1 + k % 2, as the RTL places them;
    # its home names the channel and the lane, since each lane has a band of its own there
    if {[regexp {^u_crossbar\.g_lane\\?\[([0-9]+)\\?\]\.g_stage\\?\[([0-9]+)\\?\]\.} $name -> lane stage]} {
        dict set home $name [expr {$lane + 1 + $lane % 2 + 2 * $stage}]:$lane
    }
}

# The homes of the cells that share a net with inst, or with loads_only those of the cells that its
# outputs drive.
proc neighbour_homes {inst home {loads_only 0}} {
    set homes {}
    dict for {where nets} [home_nets $inst $home $loads_only] {
        lappend homes $where
    }
    return [lsort $homes]
}

# For each home, the number of the nets of inst that reach a cell of that home (slice and port stand
# for slice pins and the die's ports).
proc home_nets {inst home {loads_only 0}} {
    set counts [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
        }
        if {$loads_only && ![$iterm isOutputSignal]} {
            continue
        }
        set homes {}
        foreach other [$net getITerms] {
            if {$loads_only && [$other isOutputSignal]} {
                continue
            }
            set name [[$other getInst] getName]
            if {[dict exists $home $name]} {
                lappend homes [dict get $home $name]
            } elseif {[[[$other getInst] getMaster] isBlock]} {
                lappend homes slice
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend homes port
        }
        foreach where [lsort -unique $homes] {
            dict incr counts $where
        }
    }
    return $counts
}

# The fence that a cell between fences joins: the one that most of its nets reach, so that the fewest
# nets run between the two, and on a tie the one that its outputs drive.
# The middle of a home's fence in x: a channel's (a lane's band shares its channel's), or the east region's.
proc home_centre_x {where} {
    global channel_boxes east_box
    set box [expr {$where eq "east" ? $east_box : [dict get $channel_boxes [lindex [split $where :] 0]]}]
    return [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
}

proc majority_home {inst home} {
    set best {}
    set most 0
    dict for {where count} [home_nets $inst $home] {
        if {$where in {slice port}} {
            continue
        }
        if {$count > $most} {
            set best [list $where]
            set most $count
        } elseif {$count == $most} {
            lappend best $where
        }
    }
    if {[llength $best] <= 1} {
        return $best
    }
    # A tie between fences for a cell that also reaches slice pins goes to the fence nearest those
    # pins: an inverter of cfg stage 2's QN, which feeds slices 2 and 3 and stage 3, went with stage 3
    # to channel 1 by the rule below, and stage 2's bit ran from channel 3 to channel 1 and back (top 18,
    # -224.9 ps on the routing estimate).
    set pins_x {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend pins_x [expr {$x / 1000.0}]
                }
            }
        }
    }
    if {[llength $pins_x] > 0} {
        set pins_mean [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
        set nearest ""
        foreach where $best {
            set distance [expr {abs([home_centre_x $where] - $pins_mean)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $where
                set nearest_distance $distance
            }
        }
        return $nearest
    }
    set driven {}
    foreach where [neighbour_homes $inst $home 1] {
        if {$where in $best} {
            lappend driven $where
        }
    }
    return [expr {[llength $driven] == 1 ? [lindex $driven 0] : ""}]
}

set loose {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match _* [$inst getName]]} {
        lappend loose $inst
    }
}
# Cells with a single fenced neighbour join first, then each cell between fences joins its majority
# fence, each rule repeated until no cell joins.
foreach majority {0 1} {
    for {set pass 0} {$pass < 30} {incr pass} {
        set joined 0
        set still {}
        foreach inst $loose {
            set homes [neighbour_homes $inst $home]
            set where ""
            if {[llength $homes] == 1 && [lindex $homes 0] ni {slice port}} {
                set where [lindex $homes 0]
            } elseif {$majority} {
                set where [majority_home $inst $home]
            }
            if {$where ne ""} {
                dict set home [$inst getName] $where
                incr joined
            } else {
                lappend still $inst
            }
        }
        set loose $still
        if {$joined == 0} {
            break
        }
    }
}

# KEPT REGISTERS
# Registers that synthesis keeps apart, the reset tree's leaves, are meant to stand beside their loads,
# but their output nets are too wide for the rules above, so the placer put them between their loads
# and the tree's root: on top 17 the leaves of channels 1 and 3 stood at x 847 um, over slice 5, and
# channel 5's in the east region, and channel 1's leaf set the worst setup path after the tree (top
# clock tree 20: -46.2 ps to lane 0's stage in channel 1, 516 um away). Each such register joins the
# home where most of its loads are, a lane's band counting as its channel, and one whose loads have no
# home (a slice's reset pin, the tree's root) stays with the placer.
set kept_homes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept 0
    foreach pattern $synth_keep_registers {
        if {[string match $pattern.* $name]} {
            set kept 1
        }
    }
    if {!$kept || [dict exists $home $name]} {
        continue
    }
    set counts [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {![$other isOutputSignal] && [dict exists $home $other_name]} {
                dict incr counts [lindex [split [dict get $home $other_name] :] 0]
            }
        }
    }
    set best ""
    set most 0
    dict for {where count} $counts {
        if {$count > $most} {
            set best $where
            set most $count
        }
    }
    if {$best ne ""} {
        dict set home $name $best
        dict set kept_homes $name $best
    }
}
dict for {name where} $kept_homes {
    puts "floorplan: kept register $name joins $where"
}

# LANE BANDS
# Each stage re-drives its lane's links, and over slices 6 and 7 M6 is the only horizontal layer. With
# every stage placed beside the slices' link pins (y 109 to 185 um since slice 12), all seven lanes'
# links crossed slice 7 in that band, and the global route overflowed 13,119 to 16,236 M6 edges there
# (top routes 9 and 10, runs/top_14_link_repeaters.rst). A channel's lanes now take bands of their own,
# stacked from the south strip upwards in lane order over the lower share of the slices' height, so the
# links leave each stage spread over the height; the rest of the channel, beside the link pins, holds
# the cfg stages, the logic between fences and the lanes that pass without a stage.
set slice_box [bbox_um [lindex $slices 0]]
set band_top [expr {[lindex $slice_box 1] + $lane_band_share * ([lindex $slice_box 3] - [lindex $slice_box 1])}]
set channel_lanes [dict create]
dict for {name where} $home {
    if {[regexp {^([0-9]+):([0-9]+)$} $where -> channel lane]} {
        dict lappend channel_lanes $channel $lane
    }
}
set home_boxes [dict create]
dict for {channel box} $channel_boxes {
    lassign $box x_min y_min x_max y_max
    dict set home_boxes $channel [list $x_min $band_top $x_max $y_max]
    if {![dict exists $channel_lanes $channel]} {
        dict set home_boxes $channel $box
        continue
    }
    set lanes [lsort -integer -unique [dict get $channel_lanes $channel]]
    set step [expr {($band_top - [lindex $slice_box 1]) / [llength $lanes]}]
    set bottom $y_min
    foreach lane $lanes {
        set top [snap_down [expr {[lindex $slice_box 1] + $step * ([lsearch $lanes $lane] + 1)}] $grid_y]
        dict set home_boxes $channel:$lane [list $x_min $bottom $x_max $top]
        puts [format "floorplan: lane %d's stage in channel %d in y %.2f to %.2f um" $lane $channel $bottom $top]
        set bottom $top
    }
    dict set home_boxes $channel [list $x_min $bottom $x_max $y_max]
}

set counts [dict create]
dict for {name where} $home {
    set inst [$block findInst $name]
    if {$where eq "east"} {
        $east_fence addInst $inst
    } elseif {[dict exists $home_boxes $where]} {
        # a fence without cells stops global placement, so a fence is made with its first cell
        if {![dict exists $channel_fences $where]} {
            dict set channel_fences $where [fence channel_[string map {: _lane_} $where] [dict get $home_boxes $where]]
        }
        [dict get $channel_fences $where] addInst $inst
    } else {
        error "no fence for $name (channel $where)"
    }
    dict incr counts $where
}
puts "floorplan: fenced cells by region: $counts, [llength $loose] cells of logic left to the placer"

# PINS
pin_constraints_remap_engine
set middle [top_clock_x]
place_pin -pin_name clk -layer M5 -location "$middle 0.2" -pin_size {0.024 0.4}
place_pin -pin_name axi_clk -layer M5 -location "[expr {$middle + 0.96}] 0.2" -pin_size {0.024 0.4}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

report_design_area
save_checkpoint floorplan floorplan
