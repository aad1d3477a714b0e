source flow/common.tcl

read_views
read_libraries $route_corners
set input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$build_dir/place/place.odb"}]
read_db $input
set report_dir [stage_dir cts]
read_constraints $func_sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
apply_dont_use

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the flops. Their
# clock pins are taken off the net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Each macro gets a buffer of its own beside its clock pin, fed from the net above the nearest leaf
# buffer. A leaf net itself would carry the macro's pin and tens of um of wire, and clock it late.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_buffers $inst
            break
        }
    }
}
puts "cts: [llength $leaf_buffers] leaf buffers"

set index 0
foreach iterm $macro_clock_pins {
    lassign [centre [$iterm getBBox]] x y
    set nearest ""
    set nearest_distance 1e18
    foreach leaf $leaf_buffers {
        lassign [centre [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $leaf
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/clk fed from %s beside %s" [[$iterm getInst] getName] [$feed getName] [$nearest getName]]
    incr index
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/skew_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100

# A single hold pass leaves thousands of endpoints short of the margin (RSZ-0064), so it is repeated.
for {set round 0} {$round < 3 && [sta::worst_slack_cmd min] < $hold_margin * 1e-12} {incr round} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 30
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
global_connect
require_supplies_connected
report_placement_figures $report_dir/cts.txt
set latency_lines {}
foreach corner $route_corners {
    lappend latency_lines [format "insertion_delay_ps %s %.1f" $corner [mean_clock_arrival clk $corner]]
}
set channel [open $report_dir/insertion_delay.txt w]
puts $channel [join $latency_lines \n]
close $channel
puts [join $latency_lines \n]
report_clock_skew -setup -digits 1 > $report_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/skew.rpt
report_worst_slack -min -digits 1 >> $report_dir/skew.rpt
report_tns -digits 1 >> $report_dir/skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
save_checkpoint cts cts
