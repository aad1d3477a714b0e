source flow/common.tcl

read_views
read_libraries $route_corners
set eco_dir [stage_dir eco]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "edit"}]

# DETAILED ROUTE
# The router needs about 20 GB here, so it runs in a session of its own without the timing data.
if {$step eq "route"} {
    load_checkpoint eco edited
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
    save_checkpoint eco eco
    exit
}

load_checkpoint route route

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
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [lindex [dict get $masters_before $name] 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set touched [lsort -unique [concat $changed $moved]]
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

# On a routed database the router finds access points only for the pins of nets without wires, and
# stops (DRT-1231) when it rips up a routed neighbour of a new wire. Every signal net of a cell
# beside a cell on a rerouted net, within half a micron and one row, is therefore rerouted too.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict lappend rows [expr {[[$inst getBBox] yMin] / $row_height}] $inst
    }
}
set reach [um 0.5]
set neighbours {}
foreach net $rerouted {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set row [expr {[$box yMin] / $row_height}]
        foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![dict exists $rows $near_row]} {
                continue
            }
            foreach other [dict get $rows $near_row] {
                set other_box [$other getBBox]
                if {[$other_box xMin] < [$box xMax] + $reach && [$other_box xMax] > [$box xMin] - $reach} {
                    lappend neighbours $other
                }
            }
        }
    }
}
set listed [dict create]
foreach net $rerouted {
    dict set listed $net 1
}
set extra 0
foreach inst [lsort -unique $neighbours] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $listed $net]} {
            dict set listed $net 1
            lappend rerouted $net
            incr extra
        }
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $extra neighbouring nets rerouted as well"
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
save_checkpoint eco edited
