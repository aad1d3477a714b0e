# OpenROAD times one SDC at a time, so the shift constraints replace the functional ones for a hold
# pass of their own, and the functional ones are read back for the stages after it.
proc read_mode {sdc} {
    # the wires' parasitics first, so that the SDC's reference register for the mean is chosen on them
    estimate_parasitics -placement
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    relax_ideal_slice_hold
}

proc hold_figures {channel label} {
    global hold_margin
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$hold_margin * 1e-12}]] {
        incr count
    }
    set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d endpoints under the hold margin" \
        $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] $count]
    puts $channel $line
    puts $line
}

set channel [open $report_dir/shift_hold.txt w]
hold_figures $channel "func before the shift pass"
set func_setup [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]

# SHIFT HOLD
# The scan flops' SI and D checks hold in every mode, so a buffer placed here also loads a path that
# func times at 1.25 ns, which the shift setup check (10 ns) cannot see. A setup margin of the period
# difference (8.75 ns) protects the flop-to-flop paths but also blocked every AXI4-Lite input, whose
# shift budget is half the period. The pass therefore runs without one, and func is checked after it.
read_mode $shift_sdc
hold_figures $channel "shift before repair"
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
            -max_buffer_percent $shift_hold_buffer_percent} message]} {
        puts "WARNING: shift hold repair stopped: $message"
    }
}
hold_figures $channel "shift after repair"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/shift_hold_paths.rpt

# FUNCTIONAL CHECK
# Setup repair can remove buffers, hold buffers among them, so it runs without that move, and only
# where the shift pass cost setup.
read_mode $func_sdc
hold_figures $channel "func after the shift pass"
lassign $func_setup worst total
if {[sta::worst_slack_cmd max] < $worst - 1e-12 || [sta::total_negative_slack_cmd max] < $total - 1e-12} {
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
    hold_figures $channel "func after setup repair"
    read_mode $shift_sdc
    hold_figures $channel "shift after setup repair"
    read_mode $func_sdc
}
close $channel
