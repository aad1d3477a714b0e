source flow/common.tcl

read_views
read_libraries $route_corners
# The last ECO round's database, named as its stage and checkpoint
set finish_source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "eco eco"}]
load_checkpoint {*}$finish_source
set final_dir [stage_dir final]
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
require_supplies_connected

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches from the database.
write_db $final_dir/final.odb
write_def $final_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog $final_dir/final.v -remove_cells $physical_only
write_verilog $final_dir/final_pg.v -include_pwr_gnd -remove_cells $physical_only

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/final.spef
foreach corner $route_corners {
    read_spef -corner $corner $final_dir/final.spef
}
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [lsearch -exact $physical_only [$master getName]] < 0} {
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set channel [open $final_dir/final.txt w]
puts $channel "cells $cells"
puts $channel [format "cells_area_um2 %.1f" $cell_area]
puts $channel [format "extracted_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "extracted_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $channel [format "extracted_hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach clock {clk axi_clk} {
    foreach corner $route_corners {
        puts $channel [format "insertion_delay_ps %s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $channel
report_clock_skew -setup -digits 1 > $final_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $final_dir/skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $final_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $final_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/electrical.rpt

# GDS
# KLayout reads the LEFs of the .lyt relative to the DEF's folder, so the technology file is written
# into the final folder. The slices are merged from their own GDS, and the SRAMs have no layout in the
# kit and stay empty cells.
set lef_files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    lappend lef_files $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $kit_macros {
    lappend lef_files $kit_dir/lef/$macro.lef
}
lappend lef_files [file normalize $slice_views/remap_slice.lef]
set gds_files {}
foreach flavour {R L SL} {
    lappend gds_files $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set slice_gds [expr {[info exists ::env(SLICE_GDS)] ? $::env(SLICE_GDS) : "build/remap_slice/final/final.gds"}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
if {$slice_gds eq ""} {
    puts "WARNING: the slices are streamed as empty cells"
    set ::env(GDS_ALLOW_EMPTY) {fakeram.*|remap_slice}
} elseif {![file exists $slice_gds]} {
    error "no slice GDS at $slice_gds (SLICE_GDS= streams the slices empty)"
} else {
    lappend gds_files [file normalize $slice_gds]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit_dir/KLayout/asap7.lyt \
    --output $final_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $final_dir
exec klayout -zz -rd design_name=$level -rd in_def=$final_dir/final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$final_dir/final.gds -rd tech_file=$final_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
