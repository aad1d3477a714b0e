set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# LIBRARIES
foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
}

# NETLISTS
# Blocks come first, so that the top links their modules instead of black boxes.
foreach file $::env(FLAT_NETLISTS) {
    read_verilog $file
}
# A cell that no library holds only warns and becomes a black box, which drops its paths, so the
# warnings are counted into the summary.
sta::redirect_string_begin
set failed [catch {link_design $::env(FLAT_TOP)} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$failed} {
    error $message
}
set link_warnings [regexp -all -line {^Warning} $link_log]

set blocks [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
set block_paths {}
foreach block $blocks {
    lappend block_paths [get_full_name $block]
}

# PARASITICS
# The SDC's port budgets count from the registers' mean clock arrival, which needs the wires, while a
# load that the SDC sets after the SPEF is timed wrongly until the SPEF is read again. So the SPEF is
# read before the SDC and again after it.
proc read_parasitics {block_paths} {
    sta::redirect_string_begin
    set failed [catch {
        read_spef $::env(FLAT_TOP_SPEF)
        foreach path $block_paths {
            read_spef -path $path $::env(FLAT_BLOCK_SPEF)
        }
    } message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    return [regexp -all -line {^Warning} $log]
}
set spef_warnings [read_parasitics $block_paths]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# The blocks' SRAMs have a typical view only. The block's own SDC gives them twice the common derate,
# which the top's SDC does not, because the top has no SRAM of its own.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
}
set_propagated_clock [all_clocks]
incr spef_warnings [read_parasitics $block_paths]

# REPORTS
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt

# A driver whose net has no load (an unread input, the tree builder's dummy loads) has no wire to
# annotate, so each unannotated driver is listed with its load count.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name is neither a pin nor a port"
    }
    if {$net eq ""} {
        return 0
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    return $loads
}
set channel [open $out_dir/unannotated.txt w]
set annotation [open $out_dir/annotation.rpt]
foreach line [split [read $annotation] "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        puts $channel "[load_count $name] $name"
    }
}
close $annotation
close $channel
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# SUMMARY
set channel [open $out_dir/summary.txt w]
puts $channel "blocks [llength $block_paths]"
puts $channel "link_warnings $link_warnings"
puts $channel "spef_warnings $spef_warnings"
puts $channel [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $channel [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $channel [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
foreach {kind delay} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        puts $channel [format "%s_path %.1f %s %s" $kind [expr {[$path_end slack] * 1e12}] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}
close $channel
