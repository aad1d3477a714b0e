source flow/common.tcl

read_views
read_libraries $route_corners
# A round reads the routed database, or the one of the round before, and writes its own stage folder.
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route route"}]
set eco_dir [stage_dir $eco_stage]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "edit"}]

# DETAILED ROUTE
# The router needs about 20 GB here, so it runs in a session of its own without the timing data.
if {$step eq "route"} {
    load_checkpoint $eco_stage edited
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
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

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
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
set slew_sized 0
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
    set net [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        puts "eco: $pin_name has no cell driver, left to repair_design"
        continue
    }
    # one step a round for each driver, however many of its loads are listed
    if {[dict exists $slew_drivers [$driver getName]]} {
        continue
    }
    dict set slew_drivers [$driver getName] 1
    set master [[$driver getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> function flavour]} {
        error "cannot read the function and flavour of $master"
    }
    set terms [lsort [lmap mterm [[$driver getMaster] getMTerms] {$mterm getName}]]
    set width [[$driver getMaster] getWidth]
    set best ""
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {![regexp "^${function}x\[0-9p\]+\[a-z\]*_ASAP7_75t_${flavour}\$" $name]
                    || $name in $dont_use_cells || [llength [get_lib_cells -quiet */$name]] == 0
                    || [$candidate getWidth] <= $width
                    || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $terms} {
                continue
            }
            if {$best eq "" || [$candidate getWidth] < [[[ord::get_db] findMaster $best] getWidth]} {
                set best $name
            }
        }
    }
    if {$best eq ""} {
        puts "eco: no wider cell for [$driver getName] ($master) on $pin_name"
        continue
    }
    replace_cell [$driver getName] $best
    puts "eco: [$driver getName] $master to $best for the slew at $pin_name"
    incr slew_sized
}
close $report
puts "eco: $slew_sized drivers sized up for slew on routed wires"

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

# SETUP AND HOLD
# Repair works only on endpoints inside these margins, so it stays on the few failing paths.
set eco_setup_margin 5   ;# ps
set eco_hold_margin  5   ;# ps
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 1

# LEGALISATION OF NEW AND RESIZED CELLS
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]
            || [lindex [dict get $masters_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco: [llength $changed] new or resized cells"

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
set rewired {}
set swapped 0
foreach name $changed {
    set inst [$block findInst $name]
    if {[dict exists $masters_before $name]} {
        lassign [dict get $masters_before $name] old_master old_location
        if {$old_location eq [$inst getLocation]
                && [pin_shapes $old_master] eq [pin_shapes [[$inst getMaster] getName]]} {
            incr swapped
            continue
        }
    }
    lappend rewired $name
}
puts "eco: $swapped cells swapped in place with the same pin shapes, [llength $rewired] rewired"
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [lindex [dict get $masters_before $name] 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set touched [lsort -unique [concat $rewired $moved]]
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set stale [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$stale} {
        foreach iterm [$net getITerms] {
            if {[lsearch -exact -sorted $touched [[$iterm getInst] getName]] >= 0} {
                set stale 1
                break
            }
        }
    }
    if {$stale} {
        lappend rerouted $net
    }
}

# PINS MET ON A GCELL EDGE
# On a routed database the router finds the pins of a routed net from its wire ends and vias. Where
# these meet a pin exactly on a gcell edge, the worker on the far side of that edge takes the pin
# without any of its access points and stops (DRT-1231). Those nets are rerouted as well.
set grid [$block getGCellGrid]
set grid_lines [dict create]
foreach x [$grid getGridX] {
    dict set grid_lines x$x 1
}
foreach y [$grid getGridY] {
    dict set grid_lines y$y 1
}
set listed [dict create]
foreach net $rerouted {
    dict set listed $net 1
}
set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
set point_ops [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
set edge_pins {}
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
                lappend edge_pins $pin
                dict set listed $net 1
            }
        }
    }
    if {[dict exists $listed $net]} {
        lappend rerouted $net
    }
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
