source flow/common.tcl

read_views
# A round reads the routed database, or the one of the round before, and writes its own stage folder.
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route route"}]
set eco_dir [stage_dir $eco_stage]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "edit"}]
# The slice routes its clock on M4 and up; the top keeps its tree on its clock layers.
set eco_clock_layers [expr {[info exists clock_layers] ? $clock_layers : "M4-$max_routing_layer"}]

# The top times its slices through their views: hold into a slice whose view has no built tree is left
# out of repair, as in the top's other stages (flow/top/slice_view.tcl).
if {$level eq "remap_engine"} {
    source flow/top/slice_view.tcl
}
proc read_level_constraints {} {
    global func_sdc level
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    if {$level eq "remap_engine"} {
        relax_ideal_slice_hold
    }
}
# Sign-off reads each corner in a session of its own; the clock slew limit holds at the typical one.
if {$step eq "clock_slew"} {
    read_libraries [list $clock_slew_corner]
} else {
    read_libraries $route_corners
}

# DETAILED ROUTE
# The router needs about 20 GB here, so it runs in a session of its own without the timing data.
if {$step eq "route"} {
    load_checkpoint $eco_stage edited
    set channel [open $eco_dir/changes.txt]
    set changes [string trim [read $channel]]
    close $channel
    if {$changes eq ""} {
        puts "eco: no cell or net changed, the routed database is kept as it is"
        save_checkpoint $eco_stage eco
        exit
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $eco_clock_layers
    detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 -droute_end_iter $detail_route_iterations

    set round 0
    while {[check_antennas -report_file $eco_dir/antenna.rpt] > 0 && $round < $antenna_iterations} {
        repair_antennas
        detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 -droute_end_iter $detail_route_iterations
        incr round
    }

    global_connect
    require_supplies_connected
    save_checkpoint $eco_stage eco
    exit
}

load_checkpoint {*}$eco_source

# EXTRACTION
# Extraction rewrites the wires and drops the router's patches, so it runs in a session of its own
# and the edits start from the routed database as saved.
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $eco_dir/route.spef
    exit
}

# CLOCK SLEW AT THE TYPICAL CORNER
# The tree and the repairs work at SS and FF against the Liberty limits, while sign-off holds every
# clock pin to 60 ps at TT (62.0 ps on four pins of one leaf in slice ECO 3). This session reads the
# extracted parasitics at TT alone and lists the clock pins of registers and clock gates that come
# within the margin of that limit; the edit session makes their drivers stronger.
if {$step eq "clock_slew"} {
    set ::clock_tree_built 1
    read_level_constraints
    read_spef $eco_dir/route.spef
    set clock_pins [all_registers -clock_pins]
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    if {[llength $gates] > 0} {
        set clock_pins [concat $clock_pins [get_pins -of_objects $gates -filter "direction == input && is_clock"]]
    }
    if {[llength $clock_pins] == 0} {
        error "no register clock pins found"
    }
    set threshold [expr {$clock_slew_limit - $eco_clock_slew_margin}]
    set channel [open $eco_dir/clock_slew.txt w]
    set over 0
    set worst 0.0
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "no slew for [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
        if {$slew > $threshold} {
            puts $channel [format "%s %.1f" [get_full_name $pin] $slew]
            incr over
        }
    }
    close $channel
    puts [format "eco: %d of %d clock pins over %.1f ps at %s, worst %.1f ps" \
        $over [llength $clock_pins] $threshold $clock_slew_corner $worst]
    exit
}

set ::clock_tree_built 1
read_level_constraints

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $eco_clock_layers
apply_dont_use

foreach corner $route_corners {
    read_spef -corner $corner $eco_dir/route.spef
}

proc report_eco_figures {file} {
    set channel [open $file w]
    puts $channel [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $channel [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    puts $channel [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    close $channel
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > [file rootname $file]_setup.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
        > [file rootname $file]_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $file]_electrical.rpt
}

report_eco_figures $eco_dir/before.txt

# STATE BEFORE THE EDITS
set block [ord::get_db_block]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# SLEW ON ROUTED WIRES
# repair_design judges a net by its Steiner estimate, so a routed net longer than that keeps a slew miss
# that the extracted parasitics show (u_response_router.mesh_rsp_data[132] in slice ECO 3). The driver
# of each pin over its limit there is sized up to the next wider cell of its own function and flavour.
source build/lib/dont_use.tcl
proc find_inst_by_timer_name {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
proc usable_master {name} {
    global dont_use_cells
    return [expr {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $dont_use_cells
                  && [llength [get_lib_cells -quiet */$name]] > 0}]
}
proc master_terms {name} {
    return [lsort [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {$mterm getName}]]
}
# the next wider cell of the same function, flavour and pins, or "" if there is none
proc wider_cell {master} {
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> function flavour]} {
        error "cannot read the function and flavour of $master"
    }
    set terms [master_terms $master]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set best ""
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {![regexp "^${function}x\[0-9p\]+\[a-z\]*_ASAP7_75t_${flavour}\$" $name]
                    || ![usable_master $name] || [$candidate getWidth] <= $width
                    || [master_terms $name] ne $terms} {
                continue
            }
            if {$best eq "" || [$candidate getWidth] < [[[ord::get_db] findMaster $best] getWidth]} {
                set best $name
            }
        }
    }
    return $best
}
# the same cell in the next faster threshold flavour, or "" if there is none
proc faster_flavour {master} {
    set faster {R L L SL}
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master -> cell flavour] || ![dict exists $faster $flavour]} {
        return ""
    }
    set name ${cell}_ASAP7_75t_[dict get $faster $flavour]
    return [expr {[usable_master $name] ? $name : ""}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc sta_net {net} {
    set name [$net getName]
    set found [sta::find_net $name]
    if {$found eq "NULL" || $found eq ""} {
        set found [sta::find_net [string map {\\[ [ \\] ]} $name]]
    }
    if {$found eq "NULL" || $found eq ""} {
        error "no timing net for [$net getName]"
    }
    return $found
}
proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set found [sta::find_pin $name]
    if {$found eq "NULL" || $found eq ""} {
        set found [sta::find_pin [string map {\\[ [ \\] ]} $name]]
    }
    if {$found eq "NULL" || $found eq ""} {
        error "no timing pin for $name"
    }
    return $found
}

# CLOCK SLEW AT TT
# The driver of each clock pin listed by the clock_slew session is swapped to the next faster flavour,
# which keeps its size and pin shapes and so the wires of the tree; a driver already in SLVT is sized up.
set clock_drivers [dict create]
set report [open $eco_dir/clock_slew.txt]
foreach line [split [read $report] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) ([0-9.]+)$} $line -> pin_name slew]} {
        error "cannot read clock slew line: $line"
    }
    set split_at [string last / $pin_name]
    set inst [find_inst_by_timer_name [string range $pin_name 0 [expr {$split_at - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for clock pin $pin_name"
    }
    set driver [net_driver [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]]
    if {$driver eq ""} {
        error "clock pin $pin_name has no cell driver"
    }
    if {![dict exists $clock_drivers [$driver getName]] || $slew > [lindex [dict get $clock_drivers [$driver getName]] 1]} {
        dict set clock_drivers [$driver getName] [list $pin_name $slew]
    }
}
close $report

# CLOCK LEAF DRIVERS AWAY FROM THEIR REGISTERS
# A leaf driver that the tree left far from its registers drives a long wire that no stronger cell
# shortens (slice 15: a BUFx12 50 um from the eight flops of a predictor buffer entry read 65 ps at TT
# before and after its flavour swap). Such a driver of a listed pin moves to its registers, with the
# tree's dummy loads on its net, so that the long wire lies ahead of it, where the branch driver has
# only buffers to load. The round's repair then starts from the moved cells' estimated wires.
set relocated {}
dict for {name worst} $clock_drivers {
    lassign $worst pin_name slew
    set driver [$block findInst $name]
    set leaf ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getNet]
        }
    }
    set sink_x {}
    set sink_y {}
    set dummies {}
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver} {
            continue
        }
        # a dummy load's output drives nothing
        set drives 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set drives 1
            }
        }
        set box [$inst getBBox]
        if {!$drives && ![[$inst getMaster] isSequential]} {
            lappend dummies $inst
        } else {
            lappend sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set x [expr {round([tcl::mathop::+ {*}$sink_x] / double([llength $sink_x]))}]
    set y [expr {round([tcl::mathop::+ {*}$sink_y] / double([llength $sink_y]))}]
    set box [$driver getBBox]
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance < [um $eco_clock_leaf_distance]} {
        continue
    }
    foreach inst [concat [list $driver] $dummies] {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend relocated [$inst getName]
    }
    dict unset clock_drivers $name
    puts [format "eco: clock driver %s moved %.1f um to its %d registers, with %d dummy loads, for the TT slew of %s ps at %s" \
        $name [expr {$distance / 1000.0}] [llength $sink_x] [llength $dummies] $slew $pin_name]
}
puts "eco: [llength $relocated] clock cells moved to their registers"

set clock_strengthened 0
dict for {name worst} $clock_drivers {
    lassign $worst pin_name slew
    set master [[[$block findInst $name] getMaster] getName]
    set target [faster_flavour $master]
    # A resize reroutes the leaf and its branch, so it is kept for pins over the limit itself.
    if {$target eq "" && $slew > $clock_slew_limit} {
        set target [wider_cell $master]
    }
    if {$target eq ""} {
        puts "eco: clock driver $name ($master) left as it is for $slew ps at $pin_name"
        continue
    }
    replace_cell $name $target
    puts "eco: clock driver $name $master to $target for the TT slew of $slew ps at $pin_name"
    incr clock_strengthened
}
puts "eco: $clock_strengthened clock drivers made stronger for the clock slew at $clock_slew_corner"

# Each listed pin is taken to the driver of its net. A driver with a wider cell of its own function is
# sized up one step a round, however many of its loads are listed. A driver that has none, a BUFx24
# at the end of a long wire or the largest cell of its function, gets a buffer: next to it, driving
# every load, when its own output is listed, and otherwise halfway to the centre of its listed loads,
# driving those (slice 15: a BUFx24 37 um from 27 listed loads of its 66, 348 ps; an OAI22x1 40 um
# from its one load, 339 ps; both passed by every round's sizing).
set slew_sized 0
set slew_split 0
set slew_drivers [dict create]
set report [open $eco_dir/before_electrical.rpt]
set in_slew 0
foreach line [split [read $report] \n] {
    if {[regexp {^max (\S+)} $line -> check]} {
        set in_slew [expr {$check eq "slew"}]
        continue
    }
    if {!$in_slew || ![string match "*(VIOLATED)*" $line]} {
        continue
    }
    set pin_name [lindex [split [string trim $line]] 0]
    set split_at [string last / $pin_name]
    set inst [find_inst_by_timer_name [string range $pin_name 0 [expr {$split_at - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for slew pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
        puts "eco: $pin_name has no cell driver, left to repair_design"
        continue
    }
    set name [$driver getName]
    if {![dict exists $slew_drivers $name]} {
        dict set slew_drivers $name [dict create net $net output 0 loads {}]
    }
    if {[$iterm isOutputSignal]} {
        dict set slew_drivers $name output 1
    } elseif {[lsearch -exact [dict get $slew_drivers $name loads] $iterm] < 0} {
        dict set slew_drivers $name loads [linsert [dict get $slew_drivers $name loads] end $iterm]
    }
}
close $report
# The centre of a driver in um, or for a slice of the top the centre of its pin on the net, since a
# slice's output is driven at its edge.
proc driver_centre {driver net} {
    set box [$driver getBBox]
    if {[[$driver getMaster] isBlock]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
                set box [$iterm getBBox]
            }
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
dict for {name entry} $slew_drivers {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    # a slice of the top has no wider cell: its listed loads get a buffer
    set best [expr {[[$driver getMaster] isBlock] ? "" : [wider_cell $master]}]
    if {$best ne ""} {
        replace_cell $name $best
        puts "eco: $name $master to $best for the slew on its net"
        incr slew_sized
        continue
    }
    set net [dict get $entry net]
    set loads [dict get $entry loads]
    if {[dict get $entry output] || [llength $loads] == 0} {
        lassign [driver_centre $driver $net] x y
        insert_buffer -buffer_cell $slew_split_buffer -net [sta_net $net] -location [list $x $y] \
            -buffer_name ${eco_stage}_slew_$slew_split -net_name ${eco_stage}_slew_net_$slew_split
        set where "next to the driver, for all [expr {[llength [$net getITerms]] - 1}] loads"
    } else {
        set x 0.0
        set y 0.0
        set pins {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
            lappend pins [sta_pin $iterm]
        }
        # halfway from the driver to the loads' centre, a repeater that halves the long wire: at the
        # centre itself the wire ahead of the buffer kept the whole length (slice 15's fifth round, first
        # trial: 235 ps at the buffer's input, setup -26.2 ps extracted against +10.6 ps before)
        lassign [driver_centre $driver $net] driver_x driver_y
        set x [expr {($x / [llength $loads] + $driver_x) / 2}]
        set y [expr {($y / [llength $loads] + $driver_y) / 2}]
        insert_buffer -buffer_cell $slew_split_buffer -net [sta_net $net] -load_pins $pins -location [list $x $y] \
            -buffer_name ${eco_stage}_slew_$slew_split -net_name ${eco_stage}_slew_net_$slew_split
        set where "halfway to its [llength $loads] listed loads"
    }
    puts [format "eco: no wider cell for %s (%s); %s buffer %s, %s (%.2f, %.2f)" $name $master \
        $slew_split_buffer ${eco_stage}_slew_$slew_split $where $x $y]
    incr slew_split
}
puts "eco: $slew_sized drivers sized up and $slew_split buffers inserted for slew on routed wires"

# PINS BESIDE STRAPS
# A block pin on the strap layer one track too close to a strap breaks the layer's wide-metal spacing,
# which the router cannot clear (slice of 645 rows: mesh_rsp_data[200] 0.060 um from a VDD strap, against
# 0.072 um). Such a pin moves along its edge, a track at a time away from the strap, to the first track
# clear of every strap and pin, and its net is rerouted. The top has no strap layer at its pins.
set strap_boxes {}
set pin_boxes [dict create]
set moved_pin_nets {}
if {[info exists strap_layer]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
                    lappend strap_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $strap_layer} {
                    dict set pin_boxes [$bterm getName] [list $bpin $box]
                }
            }
        }
    }

    proc strap_too_close {x_min x_max y_min y_max} {
        global strap_boxes strap_pin_clearance
        set clearance [um $strap_pin_clearance]
        foreach strap $strap_boxes {
            lassign $strap strap_x_min strap_x_max strap_y_min strap_y_max
            if {$y_max <= $strap_y_min || $y_min >= $strap_y_max} {
                continue
            }
            set gap [expr {max($strap_x_min - $x_max, $x_min - $strap_x_max)}]
            if {$gap < $clearance} {
                return [expr {($strap_x_min + $strap_x_max) / 2}]
            }
        }
        return ""
    }

    set pitch [[[ord::get_db_tech] findLayer $strap_layer] getPitch]
    dict for {name entry} $pin_boxes {
        lassign $entry bpin box
        set x_min [$box xMin]
        set x_max [$box xMax]
        set y_min [$box yMin]
        set y_max [$box yMax]
        set strap_x [strap_too_close $x_min $x_max $y_min $y_max]
        if {$strap_x eq ""} {
            continue
        }
        set step [expr {($x_min + $x_max) / 2 > $strap_x ? $pitch : -$pitch}]
        set placed 0
        for {set k 1} {$k <= 4 && !$placed} {incr k} {
            set new_min [expr {$x_min + $k * $step}]
            set new_max [expr {$x_max + $k * $step}]
            if {[strap_too_close $new_min $new_max $y_min $y_max] ne ""} {
                continue
            }
            set taken 0
            dict for {other other_entry} $pin_boxes {
                set other_box [lindex $other_entry 1]
                if {$other ne $name && [$other_box xMin] < $new_max && [$other_box xMax] > $new_min
                        && [$other_box yMin] < $y_max && [$other_box yMax] > $y_min} {
                    set taken 1
                    break
                }
            }
            if {$taken} {
                continue
            }
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            set new_box [odb::dbBox_create $bpin $layer $new_min $y_min $new_max $y_max]
            dict set pin_boxes $name [list $bpin $new_box]
            lappend moved_pin_nets [[$block findBTerm $name] getNet]
            puts [format "eco: pin %s moved %d track(s) from the strap at x %.3f um" $name $k [expr {$strap_x / 1000.0}]]
            set placed 1
        }
        if {!$placed} {
            error "no free track near pin $name clear of the $strap_layer straps"
        }
    }
    puts "eco: [llength $moved_pin_nets] pins moved off the $strap_layer straps"
}

# Nets that the edits touch are estimated from their Steiner trees, while every other net keeps its
# extracted parasitics. estimate_parasitics would replace those on every net, and the global routes
# read back from the database are incomplete, so repair stops on them (RSZ-0074).
est::set_parasitics_src placement

# SCAN ENABLE
# The functional mode holds scan_en low, and repair passes over constant nets, so its buffer tree is
# repaired with the case analysis lifted.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# STALE WIRES
# A swap between flavours of one cell keeps its size and pin shapes, so its nets keep their wires. In
# slice ECO 3 a flavour swap on one sink of an 86-pin reset net had that net rerouted, and its new route
# added 33 ps that the Steiner estimate had not shown.
proc pin_shapes {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# cells that are new or have another master than before the edits
proc changed_cells {} {
    global masters_before
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]
                || [lindex [dict get $masters_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    return $changed
}

# Legalisation moves only new, resized and relocated cells: every other cell is locked around it.
proc legalize_changed {} {
    global masters_before relocated
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name]
                && [lindex [dict get $masters_before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED" && $name ni $relocated} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
# Cells that the passes above moved, sized or inserted are legalised before the round's repair.
set edited_before_repair [expr {[llength $relocated] > 0 || [llength [changed_cells]] > 0}]
if {$edited_before_repair} {
    legalize_changed
}

# Nets whose wires can't stay: new nets, nets whose pins changed, and nets of cells that moved or
# changed their pin shapes. Sets ::rewired and ::moved as well.
proc stale_nets {} {
    global masters_before pins_before
    set block [ord::get_db_block]
    set ::rewired {}
    set swapped 0
    foreach name [changed_cells] {
        set inst [$block findInst $name]
        if {[dict exists $masters_before $name]} {
            lassign [dict get $masters_before $name] old_master old_location
            if {$old_location eq [$inst getLocation]
                    && [pin_shapes $old_master] eq [pin_shapes [[$inst getMaster] getName]]} {
                incr swapped
                continue
            }
        }
        lappend ::rewired $name
    }
    set ::swapped $swapped
    set ::moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name]
                && [lindex [dict get $masters_before $name] 1] ne [$inst getLocation]} {
            lappend ::moved $name
        }
    }
    set touched [lsort -unique [concat $::rewired $::moved]]
    set stale {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        set is_stale [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        if {!$is_stale} {
            foreach iterm [$net getITerms] {
                if {[lsearch -exact -sorted $touched [[$iterm getInst] getName]] >= 0} {
                    set is_stale 1
                    break
                }
            }
        }
        if {$is_stale} {
            lappend stale $net
        }
    }
    return $stale
}

# The resizer estimates every net of a cell that it changes from its Steiner tree, even where the net
# keeps its route: in slice ECO 3 that showed 12.9 ps on the 86-pin reset net place7739, whose kept
# route has 46.1 ps, and repair stopped with 15 reset paths 23 ps short. After each pass of repair the
# extracted parasitics are read again, so that every kept wire counts as routed, and only the stale
# nets are estimated. The next pass starts from that view.
proc judge_on_kept_wires {} {
    global route_corners eco_dir
    foreach corner $route_corners {
        read_spef -corner $corner $eco_dir/route.spef
    }
    set stale [stale_nets]
    foreach net $stale {
        est::estimate_parasitic_net [sta_net $net]
    }
    return [llength $stale]
}

# SETUP AND HOLD
# Repair works only on endpoints inside these margins, so it stays on the few failing paths. Slice ECO 4
# ended at -0.6 ps extracted from +5.9 ps on kept wires, the cost of its 17 rerouted nets, and sign-off
# read slice ECO 3 2.7 ps worse than the flow's own extraction; so setup is repaired to 10 ps and a
# pass is accepted from 5 ps on kept wires.
set eco_setup_margin 10  ;# ps
set eco_setup_target 5   ;# ps
set eco_hold_margin  5   ;# ps
# The first pass swaps threshold flavours only, which keeps every wire; later passes may size and buffer.
# Pin swaps are left out: a swap moves a net to another pin of its cell, so the net loses its route. In
# the first trial of slice ECO 4 three swaps put the 86-pin reset net place7739 back on the reroute list.
# A round that starts inside its targets repairs nothing, so a clean database goes through unchanged.
set passes $eco_repair_passes
if {$edited_before_repair} {
    judge_on_kept_wires
}
set start_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set start_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$start_setup >= $eco_setup_target && $start_hold >= 0} {
    puts [format "eco: setup WNS %.1f ps and hold WNS %.1f ps already inside the targets, no repair passes" \
        $start_setup $start_hold]
    set passes 0
}
for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass == 1} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap
    } else {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
    }
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 1
    legalize_changed
    set stale_count [judge_on_kept_wires]
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "eco: pass %d: %d changed cells, %d stale nets; on kept wires setup WNS %.1f ps, hold WNS %.1f ps" \
        $pass [llength [changed_cells]] $stale_count $setup_wns $hold_wns]
    if {$setup_wns >= $eco_setup_target && $hold_wns >= 0} {
        break
    }
}
check_placement -verbose
global_connect
set changed [changed_cells]
puts "eco: [llength $changed] new or resized cells"
set rerouted [stale_nets]
foreach net $moved_pin_nets {
    if {$net ni $rerouted} {
        lappend rerouted $net
    }
}
puts "eco: $::swapped cells swapped in place with the same pin shapes, [llength $::rewired] rewired"
set moved $::moved

# PINS MET ON A GCELL EDGE
# Nets whose wires meet a pin on a gcell edge are rerouted as well (flow/gcell_edge_nets.tcl).
source flow/gcell_edge_nets.tcl
set edge_pins {}
if {[llength $changed] > 0 || [llength $rerouted] > 0} {
    set rerouted [concat $rerouted [gcell_edge_nets $block $rerouted]]
    set edge_pins $::edge_pins
}
puts "eco: [llength [lsort -unique $edge_pins]] pins met on a gcell edge"

foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set channel [open $eco_dir/changes.txt w]
foreach name [lsort $changed] {
    set inst [$block findInst $name]
    puts $channel "cell $name [[$inst getMaster] getName]"
}
foreach net $rerouted {
    puts $channel "net [$net getName]"
}
close $channel
puts "eco: [llength $moved] cells moved, [llength $rerouted] nets to reroute"

global_route -end_incremental -allow_congestion
report_eco_figures $eco_dir/edited.txt
save_checkpoint $eco_stage edited
