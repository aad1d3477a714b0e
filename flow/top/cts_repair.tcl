source flow/common.tcl

read_views
read_libraries $route_corners
load_checkpoint cts tree
set report_dir [stage_dir cts]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
apply_dont_use

# TIMING REPAIR
# The port budgets follow the registers' mean arrival, so the constraints are read once more, and again
# once the wires have their parasitics: read only before them, the SDC chose its reference register for
# the mean on clock arrivals without wires, and on top clock tree 22 that register stood 30.7 ps before
# the top's mean at FF, so every die input was launched early and 5,028 inputs missed hold before
# repair (11,732 buffers).
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $func_sdc
set_propagated_clock [all_clocks]
report_clock_skew -setup -digits 1 > $report_dir/skew_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source flow/top/slice_view.tcl
relax_ideal_slice_hold

# HOLD BEFORE REPAIR
# Scan inputs and functional inputs are counted apart, because the first take most of the padding.
set counts [dict create SI 0 other 0]
set worst [dict create SI 0.0 other 0.0]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin * 1e-12}]] {
    set kind [expr {[string match */SI [get_full_name [$path pin]]] ? "SI" : "other"}]
    dict incr counts $kind
    dict set worst $kind [expr {min([dict get $worst $kind], [$path slack] * 1e12)}]
}
set channel [open $report_dir/hold_before_repair.txt w]
foreach kind {SI other} {
    puts $channel [format "%s endpoints under the margin %d, worst %.1f ps" $kind [dict get $counts $kind] [dict get $worst $kind]]
}
close $channel

# Repeaters that serve only links leave the strips for the channels (flow/top/strip_repeaters.tcl),
# before the repairs and once more after them.
source flow/top/strip_repeaters.tcl
move_strip_repeaters
detailed_placement -max_displacement {150 30}
estimate_parasitics -placement

# The tree builder clones clock gates, and their enables hang on the scan enable, which repair passes
# over while it is held constant.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
# Every scan input takes the previous flop's QN directly, so most of the padding goes there. A pass that
# reaches the buffer limit (RSZ-0060) keeps what it inserted, and the remaining misses are reported.
# The limit holds for each pass, and a second pass of 14,836 buffers could not be placed (DPL-0036).
set hold_repair_rounds 1
for {set round 0} {$round < $hold_repair_rounds && [sta::worst_slack_cmd min] < $hold_margin * 1e-12} {incr round} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent} message]} {
        puts "WARNING: hold repair stopped: $message"
        break
    }
}
repair_design
# The repeaters that repair put in the strips move too, and the paths through them are repaired once
# more: left unrepaired after the move, a response path of lane 2 missed by 95.6 ps on the zigzag of
# repeaters moved to both ends of slice 7 (top clock tree 18).
if {[move_strip_repeaters] > 0} {
    detailed_placement -max_displacement {150 30}
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
}

# SHIFT MODE
source flow/top/shift_hold.tcl

# The east end holds the crossbar core, the bridge and the hold padding of the slow-tier and register
# inputs. With the default reach of about 27 um, 157 cells there found no site after hold repair
# (DPL-0036, top clock tree 8), so legalization may move cells up to 150 um along the strips.
# Each slow-tier response input takes about 80 ps of hold padding at FF (the early and late derates on
# some 450 ps of clock, against a zero minimum input delay at the registers' mean), and repair stacks
# those buffers beside the input pins and the port engines' beat registers. On top clock tree 28, 2,795
# of the 3,702 hold buffers stood within 21 um of the east edge between y 0 and 60 um, and a 13 x 24 um
# box there held 2,033 cells over 69% of its area (taps left out); 150 of the 162 violations that top
# route 19's detailed route left after 23 passes lay in 5 x 14 um of it. So the hold and port buffers
# east of the slices are legalized with empty sites on each side, which spreads them over the region.
set block [ord::get_db_block]
set east_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
    }
}
set padded {}
foreach inst [$block getInsts] {
    if {[regexp {^(hold|input)[0-9]+$} [$inst getName]] && [[$inst getBBox] xMin] >= $east_edge} {
        lappend padded [$inst getName]
    }
}
if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] -left $east_buffer_padding -right $east_buffer_padding
}
puts "cts: [llength $padded] hold and port buffers east of the slices legalized with $east_buffer_padding empty sites on each side"
detailed_placement -max_displacement {150 30}
check_placement -verbose
estimate_parasitics -placement

# REPORTS
global_connect
require_supplies_connected
report_placement_figures $report_dir/cts.txt
set channel [open $report_dir/cts.txt a]
puts $channel [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach corner $route_corners {
    puts $channel [format "insertion_delay_ps %s %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $channel
report_clock_skew -setup -digits 1 > $report_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
save_checkpoint cts cts
