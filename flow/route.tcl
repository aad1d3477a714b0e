source flow/common.tcl

read_views
read_libraries $route_corners
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "global"}]
if {$stage eq "global"} {
    load_checkpoint cts cts
} elseif {$stage eq "global_reroute"} {
    load_checkpoint route global_route_rejected
} else {
    load_checkpoint route global_route
}
set report_dir [stage_dir route]
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
apply_dont_use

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

if {$stage eq "global"} {
    # GLOBAL ROUTE
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    pin_access
    # The router writes its congestion report only when edges overflow, so the overflow is read from
    # its final table, which it always prints (a clean first route left no report to read).
    tee -variable route_output "global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt"
    estimate_parasitics -global_routing
    report_route_figures $report_dir/global_route_before_repair.txt [final_overflow $route_output]

    # REPAIR ON ROUTED LENGTHS
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    check_placement -verbose
}

if {$stage in {global global_reroute}} {
    # FULL REROUTE
    # The incremental routes leave a few overflowing edges at the corner pins of the tag banks, which a
    # full route with the repaired netlist clears. The overflow is read from the route's own final
    # table, because its congestion report keeps edges that the last iterations cleared.
    if {$stage eq "global_reroute"} {
        set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
        pin_access
    }
    tee -variable route_output "global_route -verbose -allow_congestion -congestion_iterations 50 \
        -congestion_report_file $report_dir/congestion.rpt"
    estimate_parasitics -global_routing

    # REPAIR ON THE FULL ROUTE
    # The full route gives many nets other paths than those that setup was repaired on: on the slice of
    # 645 rows it took setup from +10.2 ps back to -38.8 ps on the north-edge response registers. Setup
    # and hold are repaired on the full route's parasitics, and the netlist is routed in full once more.
    if {[sta::worst_slack_cmd max] * 1e12 < 0} {
        puts [format "route: setup WNS %.1f ps on the full route, repaired on it" [expr {[sta::worst_slack_cmd max] * 1e12}]]
        repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
        repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
        detailed_placement
        check_placement -verbose
        tee -variable route_output "global_route -verbose -allow_congestion -congestion_iterations 50 \
            -congestion_report_file $report_dir/congestion.rpt"
        estimate_parasitics -global_routing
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

    # Detailed routing takes most of an hour here, so it starts only from a clean global route that
    # nearly meets setup. A rejected route is kept under another name, so make cannot go on from it.
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$overflow > 0 || $setup_wns < -$route_wns_limit} {
        save_checkpoint route global_route_rejected
        error [format "global route rejected: %d overflowing edges, setup WNS %.1f ps (limit -%s ps)" \
            $overflow $setup_wns $route_wns_limit]
    }
    save_checkpoint route global_route
    exit
}

# ANTENNAS BEFORE DETAILED ROUTE
if {[check_antennas -report_file $report_dir/antenna_global.rpt] > 0} {
    repair_antennas -iterations $antenna_iterations
    check_placement -verbose
}

# DETAILED ROUTE
# Violations that the router cannot clear keep it going to its 64th iteration, each a few minutes
# long, so the number of iterations is bounded and what is left is reported. The markers are written
# after every pass, so that a route stopped early still shows where its violations stand.
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/maze.log \
    -drc_report_iter_step 1 -verbose 1 -droute_end_iter $detail_route_iterations

# ANTENNAS AFTER DETAILED ROUTE
set round 0
while {[check_antennas -report_file $report_dir/antenna.rpt] > 0 && $round < $antenna_iterations} {
    repair_antennas
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $detail_route_iterations
    incr round
}

# REPORTS
global_connect
require_supplies_connected
save_checkpoint route route
