source flow/common.tcl

# One corner a session: with several loaded, every model gets the slow corner's clock-to-output.
set corner $::env(CORNER)
set view_dir [stage_dir views]

read_views
read_libraries [list $corner]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
load_checkpoint $view_stage $view_stage

# CONSTRAINTS
# The model is written without the SDC's driving cell, which would otherwise be counted into every arc.
set source [open $func_sdc]
set filtered [open $view_dir/views_func.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $filtered $line
    }
}
close $source
close $filtered
# Views from the clock tree stage on carry the built tree's latency.
set tree_built [expr {$view_stage in {cts final}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints $view_dir/views_func.sdc

source $kit_dir/setRC.tcl
if {$view_stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef [stage_dir final]/final.spef
} elseif {$tree_built} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
# The model's clock_tree_path arcs give the earliest and latest register, whose midpoint lies about
# 33 ps before the registers' mean at SS, so the mean is written beside the model for the top's tree.
# It is the figure that the stage measured (final.txt or the tree's insertion_delay.txt), which the
# clock report reads alike; measured in this session it came 31 ps lower at SS on slice ECO 6.
# The stages measure SS and FF only, the corners of the top's tree.
if {$tree_built && $corner in $route_corners} {
    set figures [expr {$view_stage eq "final" ? "[stage_dir final]/final.txt" : "[stage_dir cts]/insertion_delay.txt"}]
    set channel [open $figures]
    set text [read $channel]
    close $channel
    if {![regexp -line "^insertion_delay_ps $corner (\[0-9.\]+)\$" $text -> mean]} {
        error "no insertion delay at $corner in $figures"
    }
    set channel [open $view_dir/${level}_${corner}_insertion.txt w]
    puts $channel "insertion_delay_ps $corner $mean"
    close $channel
}
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
# The view is read back before anything uses it: one without arcs loads at the top and times nothing
# into or out of the partition at its corner (the FF view of slice ECO 6 had its pins and no arc).
set view_check [list python3 scripts/check_view.py $view_dir/${level}_$corner.lib]
if {$tree_built} {
    lappend view_check --tree
}
if {[catch {exec {*}$view_check} message]} {
    file delete $view_dir/${level}_$corner.lib
    error $message
}
puts $message
if {$corner eq [lindex $place_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
