source flow/common.tcl

read_views
read_libraries $place_corners
load_checkpoint pdn pdn
set report_dir [stage_dir place]
read_constraints $func_sdc
require_constrained $stop_on_unconstrained $report_dir/check_setup.rpt

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
apply_dont_use

# The scan enable is held constant in this mode, and repair passes over constant nets, so its
# port buffer and buffer tree are built with the case analysis lifted.
unset_case_analysis [get_ports $scan_enable]

# PORT BUFFERS
buffer_ports -inputs -outputs
global_connect

# Where the settings say so, the timing-driven placer's own repair skips the scan enable, whose tree
# the repair below builds: on the top it stopped on the enable's port buffer (RSZ-2008).
set hold_scan_enable [expr {[info exists place_hold_scan_enable] && $place_hold_scan_enable}]
if {$hold_scan_enable} {
    set_case_analysis 0 [get_ports $scan_enable]
}

# GLOBAL PLACEMENT
# A first pass without pins gives the pin placer cell positions to order each edge's pins by.
global_placement -skip_io -density $place_density
pin_constraints_$level
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_min_tracks -min_distance_in_tracks
after_pins_$level
global_placement -timing_driven -routability_driven -density $place_density

global_connect
require_supplies_connected
estimate_parasitics -placement
report_placement_figures $report_dir/global_place.txt
save_checkpoint place global_place
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
    exit
}

# FENCES
# The top's fences hold its cells through global placement only. A fence keeps every other cell out,
# and the buffers that repair adds belong to none, so legalization failed on 3,046 of them (DPL-0036).
# The buffers that global placement added outside the fences for nets inside one move into it first.
after_global_$level
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Timing repair starts from a fresh timing graph, so the global-placement slack is in the log.
report_worst_slack -max -digits 1
if {$hold_scan_enable} {
    unset_case_analysis [get_ports $scan_enable]
}

# ELECTRICAL REPAIR
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]
after_repair_$level
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_design
detailed_placement

# ROUTING-AWARE REPAIR
# Placement parasitics miss the detours that nets take around the macros, which left the tag bank
# address paths 700 ps short on routed lengths. Drivers are repaired once more on a global route.
set_routing_layers -clock M4-$max_routing_layer -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
if {$place_route_repair} {
    global_route -allow_congestion -congestion_iterations $place_route_iterations
    estimate_parasitics -global_routing
    report_placement_figures $report_dir/global_route_before_repair.txt
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# REPORTS
global_connect
require_supplies_connected
estimate_parasitics -placement
report_placement_figures $report_dir/place.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
save_checkpoint place place
write_verilog $report_dir/place.v

# ROUTING ESTIMATE
# A global route after the checkpoint gives the overflow and the slack on routed wire lengths. It
# changes nothing that is saved.
global_route -verbose -allow_congestion -congestion_iterations $place_route_iterations \
    -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_placement_figures $report_dir/global_route.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_route_paths.rpt
