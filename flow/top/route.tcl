source flow/common.tcl

read_views
read_libraries $route_corners
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "global"}]
if {$stage eq "global"} {
    load_checkpoint cts cts
} elseif {$stage eq "detailed_continue"} {
    load_checkpoint route route_partial
} else {
    load_checkpoint route global_route
}
set report_dir [stage_dir route]
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source flow/top/slice_view.tcl
relax_ideal_slice_hold

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
apply_dont_use

# The router writes its congestion report only when edges overflow, and keeps edges there that its last
# iterations cleared, so the overflow is read from the final table that it always prints.
proc final_overflow {text} {
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ / +\d+ / +(\d+)\s*$} $text]
    if {[llength $totals] == 0} {
        error "global route printed no congestion table"
    }
    return [lindex $totals end]
}

proc report_route_figures {file overflow} {
    report_placement_figures $file
    set channel [open $file a]
    puts $channel [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    puts $channel "overflow $overflow"
    close $channel
}

# M6 OVER THE SLICES
# The global router halves a layer's capacity wherever the layer below is obstructed and the layer's vias
# are wide, to leave room for vias there. M6 qualifies, so over the slices' M5 obstruction it counted half
# of M6, although no signal via goes below M6 over a slice. M6 is raised so that the slices get their share
# back, and cut again outside them by the same factor.
proc relieve_slice_transition_layer {} {
    global slice_transition_layer upper_route_adjustment
    set raise [expr {1.0 - 2.0 * (1.0 - $upper_route_adjustment)}]
    set_global_routing_layer_adjustment $slice_transition_layer $raise
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set boxes {}
    foreach inst [instances_of remap_slice] {
        lappend boxes [bbox_um $inst]
    }
    set boxes [lsort -real -index 0 $boxes]
    set die_y0 [expr {[$die yMin] / $scale}]
    set die_y1 [expr {[$die yMax] / $scale}]
    set x [expr {[$die xMin] / $scale}]
    set regions {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 > $x} {
            lappend regions [list $x $die_y0 $x0 $die_y1]
        }
        lappend regions [list $x0 $die_y0 $x1 $y0] [list $x0 $y1 $x1 $die_y1]
        set x $x1
    }
    if {$x < [$die xMax] / $scale} {
        lappend regions [list $x $die_y0 [expr {[$die xMax] / $scale}] $die_y1]
    }
    foreach region $regions {
        set_global_routing_region_adjustment $region -layer $slice_transition_layer -adjustment 0.5
    }
    puts "route: $slice_transition_layer raised by [expr {-$raise}] and cut by half in [llength $regions] regions outside the slices"
}

# M2 IN THE STRIPS
# Long runs along a strip took M2, the most resistive routing layer, where M4 and M6 were free above
# them. In the strips over the slices the router keeps only part of M2, for the cells' own wiring.
proc keep_long_runs_off_strip_m2 {} {
    global strip_lower_layer strip_lower_adjustment
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set die_y0 [expr {[$die yMin] / $scale}]
    set die_y1 [expr {[$die yMax] / $scale}]
    set strips 0
    foreach inst [instances_of remap_slice] {
        lassign [bbox_um $inst] x0 y0 x1 y1
        foreach region [list [list $x0 $die_y0 $x1 $y0] [list $x0 $y1 $x1 $die_y1]] {
            set_global_routing_region_adjustment $region -layer $strip_lower_layer \
                -adjustment $strip_lower_adjustment
            incr strips
        }
    }
    puts "route: $strip_lower_layer cut by $strip_lower_adjustment in $strips strips over the slices"
}

proc incremental_legalize {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

if {$stage eq "global"} {
    # GLOBAL ROUTE
    # The tree builder gives its nets double spacing, and over the crossbar the global router then
    # spends a round of iterations on each few nets whose rule it drops. The rules are taken off first,
    # except the trunk's own.
    set ruled 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] ne "clock_trunk_rule"} {
            $net setNonDefaultRule NULL
            incr ruled
        }
    }
    puts "route: non-default rules taken off $ruled nets"

    # Drivers are checked once more on placement parasitics, with the scan enable's case lifted, so that
    # the enables of clock gates cloned by the tree builder are buffered too.
    estimate_parasitics -placement
    unset_case_analysis [get_ports $scan_enable]
    repair_design -max_wire_length $route_max_wire_length
    set_case_analysis 0 [get_ports $scan_enable]
    source flow/top/strip_repeaters.tcl
    move_strip_repeaters
    detailed_placement -max_displacement {150 30}
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    set_global_routing_layer_adjustment $upper_route_layers $upper_route_adjustment
    relieve_slice_transition_layer
    keep_long_runs_off_strip_m2
    pin_access
    set resistance_flag [expr {$route_resistance_aware ? "-resistance_aware" : ""}]
    tee -variable route_output "global_route $resistance_flag -verbose -allow_congestion \
        -congestion_iterations $route_iterations -congestion_report_file $report_dir/congestion.rpt"
    estimate_parasitics -global_routing
    report_route_figures $report_dir/global_route_before_repair.txt [final_overflow $route_output]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_route_setup_before_repair.rpt

    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/global_route_electrical_before_repair.rpt

    # REPAIR ON ROUTED LENGTHS
    # On global-route parasitics the resizer routes each changed net again before it times it, with the
    # maze router on the whole die: repair_design made no progress in 22 minutes on the first pass's top
    # and in 35 minutes on top 12 (74,783 nets, one repeater at a time). The drivers are repaired on
    # placement parasitics before the route, above, and the slew and capacitance that the route shows
    # are in the report just written and go to the ECO stage; setup and hold, with far fewer changes,
    # are repaired on the route here.
    if {$route_repair} {
        repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
        if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent} message]} {
            puts "WARNING: hold repair stopped: $message"
        }
        incremental_legalize
        check_placement -verbose
    }

    # REPORTS
    global_connect
    require_supplies_connected
    set overflow [final_overflow $route_output]
    report_route_figures $report_dir/global_route.txt $overflow
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_route_setup.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $report_dir/global_route_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

    # Detailed routing starts only from a clean global route that nearly meets setup. A rejected route
    # is kept under another name, so make cannot go on from it. ACCEPT_GLOBAL_ROUTE=1 takes it anyway,
    # for a database that sign-off can read while the cause is worked on.
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set verdict [format "%d overflowing edges, setup WNS %.1f ps (limit -%s ps)" $overflow $setup_wns $route_wns_limit]
    if {$overflow > 0 || $setup_wns < -$route_wns_limit} {
        save_checkpoint route global_route_rejected
        if {![info exists ::env(ACCEPT_GLOBAL_ROUTE)] || $::env(ACCEPT_GLOBAL_ROUTE) ne "1"} {
            error "global route rejected: $verdict"
        }
        puts "WARNING: global route taken despite $verdict"
    }
    save_checkpoint route global_route
    exit
}

# ANTENNAS BEFORE DETAILED ROUTE
if {$stage ne "detailed_continue" && [check_antennas -report_file $report_dir/antenna_global.rpt] > 0} {
    repair_antennas -iterations $antenna_iterations
    check_placement -verbose
}

# DETAILED ROUTE, IN TWO SESSIONS
# With four workers the top's whole detailed route needed about six and a half hours (top route 15:
# two full passes of 1 h 38 min each), more than a run can have before it must stop; eight took the
# first pass to 40 minutes (top route 18). The first session routes $detail_route_first_iterations passes
# and saves its database with the violations left, writing the router's markers after each pass; the
# second starts from that database and routes on to the end. Both are make stages
# (route_partial.odb, then route.odb), so an interrupted second session starts again from the first's.
if {$stage eq "detailed_first"} {
    detailed_route -output_drc $report_dir/route_partial_drc.rpt \
        -droute_end_iter $detail_route_first_iterations -drc_report_iter_step 1 -verbose 1
    global_connect
    require_supplies_connected
    save_checkpoint route route_partial
    exit
}
# The second session starts from routed wires, and a wire that meets a pin on a gcell edge stops the
# router at its first pass (top route 19: DRT-1231 on a stage register's scan enable pin); those nets'
# wires are destroyed and routed again from their guides.
if {$stage eq "detailed_continue"} {
    source flow/gcell_edge_nets.tcl
    set edge_nets [gcell_edge_nets [ord::get_db_block] {}]
    foreach net $edge_nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "route: [llength $::edge_pins] pins met on a gcell edge, [llength $edge_nets] nets routed again"
}
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/maze.log \
    -droute_end_iter $detail_route_iterations -drc_report_iter_step 10 -verbose 1

# ANTENNAS AFTER DETAILED ROUTE
set round 0
while {[check_antennas -report_file $report_dir/antenna.rpt] > 0 && $round < $antenna_iterations} {
    repair_antennas
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
    incr round
}

# REPORTS
global_connect
require_supplies_connected
save_checkpoint route route
