set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/remap_slice/views"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $thread_count

source flow/settings/$level.tcl

# KIT VIEWS
set kit_macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

proc read_views {} {
    global kit_dir kit_macros level slice_views
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $kit_macros {
        read_lef $kit_dir/lef/$macro.lef
    }
    if {$level eq "remap_engine"} {
        read_lef $slice_views/remap_slice.lef
    }
}

# The SRAMs have a typical view only, which is loaded in every corner beside the restricted Liberty.
proc read_libraries {corners} {
    global kit_dir kit_macros level slice_views
    define_corners {*}$corners
    foreach corner $corners {
        set process [lindex [split $corner _] 0]
        set files [lsort [glob build/lib/$process/*.lib]]
        foreach macro $kit_macros {
            lappend files $kit_dir/lib/NLDM/$macro.lib
        }
        if {$level eq "remap_engine"} {
            lappend files $slice_views/remap_slice_$corner.lib
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

# The restricted Liberty already lacks most of the list, so only cells that are loaded are marked.
proc apply_dont_use {} {
    source build/lib/dont_use.tcl
    set loaded {}
    foreach cell $dont_use_cells {
        lappend loaded {*}[get_lib_cells -quiet */$cell]
    }
    if {[llength $loaded] > 0} {
        set_dont_use $loaded
    }
    puts "dont_use: [llength $loaded] loaded cells of [llength $dont_use_cells] listed"
}

# CHECKPOINTS
proc stage_dir {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage
}

proc load_checkpoint {stage name} {
    global build_dir
    read_db $build_dir/$stage/$name.odb
}

proc save_checkpoint {stage name} {
    set dir [stage_dir $stage]
    write_db $dir/$name.odb
    write_def $dir/$name.def
}

# CONSTRAINTS
# OpenSTA only warns on a pattern that matches nothing, and says nothing when a -filter or -quiet
# leaves a query empty, so every object query of the file is traced and both cases are made fatal.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc record_empty_query {command code result operation} {
    if {$code == 0 && [llength $result] == 0} {
        lappend ::empty_queries $command
    }
}

proc read_constraints {sdc} {
    global object_queries
    set ::empty_queries {}
    foreach query $object_queries {
        trace add execution $query leave record_empty_query
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    foreach query $object_queries {
        trace remove execution $query leave record_empty_query
    }
    puts -nonewline $log
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    foreach command $::empty_queries {
        puts "empty query: $command"
    }
    set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no valid objects|STA-03[0-9][0-9]).*$} $log]
    if {[llength $unmatched] > 0 || [llength $::empty_queries] > 0} {
        error "constraint matches nothing in $sdc"
    }
}

proc require_constrained {fatal report} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set log [sta::redirect_string_end]
    puts -nonewline $log
    set channel [open $report w]
    puts -nonewline $channel $log
    close $channel
    if {[string trim $log] ne ""} {
        if {$fatal} {
            error "check_setup is not clean"
        }
        puts "WARNING: check_setup is not clean, see $report"
    }
}

# MACROS BY ROLE
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc only_instance {master_name pattern} {
    set found {}
    foreach inst [instances_of $master_name] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# GRID HELPERS
proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# SUPPLY AND MACRO CHECKS
proc require_supplies_connected {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
}

proc require_legal_macros {allowed_orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[lsearch -exact $allowed_orientations [$inst getOrient]] < 0} {
            puts "macro $name is in [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
            puts "macro $name is off the placement grid"
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macro $name overlaps [$other getName]"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "$faults macro placement faults"
    }
}

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on scan_en. Until the chains are
# stitched, each SI is tied back to its own QN, which gives it the load that a chain will.
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "no net $scan_enable"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block ${name}_QN]
        }
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        [$scan_inst findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
    puts "swapped $swapped flops to scan flops"
    return $swapped
}

# PIN REGIONS
proc ports_matching {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match ${prefix}* [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc bbox_um {inst} {
    set box [$inst getBBox]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
                 [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

# The clock pin sits on the M5 track nearest the middle of the south edge.
proc slice_clock_x {} {
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2000.0}]
    return [format %.3f [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]]
}

proc slice_pin_constraints {} {
    global macro_halo central_column
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set height [expr {[$core yMax] / 1000.0}]
    set east_bank [lindex [instances_of fakeram_256x128] 1]
    set predictor [lindex [instances_of fakeram7_256x32] 0]
    set fill_buffer [only_instance fakeram7_64x256 *fill*]

    set column_west [expr {[lindex [bbox_um $east_bank] 2] + $macro_halo}]
    set column_east [expr {$column_west + $central_column}]
    set middle [slice_clock_x]
    set scan_west [expr {[lindex [bbox_um $predictor] 2] + $macro_halo}]
    set east_low [expr {[lindex [bbox_um $fill_buffer] 3] + $macro_halo}]

    # The 578 mesh pins packed into the column's 35 um gave 24 pins a um and most of the detailed
    # route's violations, so they spread east to the core's edge, and the HBM3 pins to the line buffers.
    set core_east [expr {[$core xMax] / 1000.0}]
    set buffer_west [expr {[lindex [bbox_um $fill_buffer] 0] - $macro_halo}]
    set_io_pin_constraint -pin_names [ports_matching mesh_] -region top:$column_west-$core_east
    set_io_pin_constraint -pin_names [ports_matching hbm_] -region bottom:$column_west-$buffer_west
    set_io_pin_constraint -pin_names [concat [ports_matching miss_] [ports_matching cfg_]] \
        -region right:$east_low-$height
    set_io_pin_constraint -pin_names rst_n -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}]
    set_io_pin_constraint -pin_names [ports_matching scan_] \
        -region bottom:$scan_west-[expr {$scan_west + 8}]
}

# The top runs every slice's miss_ and cfg_ links east over the slices beyond it on M6, at the height
# of their pins. The pin placer packed a slice's 200 such pins at its minimum spacing into 40 um of the
# 77 um open to them (y 98 to 138 um), so the links of the seven western slices shared some 600 M6
# tracks and overflowed the top's global route (top route 7). They are spread evenly over the whole
# range, on M4 tracks, in the order the placer gave them, so the slice's own wiring keeps its order.
# The pins are placed one by one and fixed, so the pin placer can run no more after this: the
# floorplan's first pin placement is left as it is (placement replaces it), or the second stops with
# PPL-0107.
proc spread_link_pins {} {
    global macro_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set fill_buffer [only_instance fakeram7_64x256 *fill*]
    set low [um [expr {[lindex [bbox_um $fill_buffer] 3] + $macro_halo}]]
    set high [$core yMax]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(miss_|cfg_)} [$bterm getName]]} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$box getTechLayer] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}] \
            [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set pins [lsort -integer -index 1 $pins]
    set count [llength $pins]
    set layer [lindex $pins 0 2]
    set half [expr {[lindex $pins 0 4] / 2}]
    set tracks {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y - $half >= $low && $y + $half <= $high} {
            lappend tracks $y
        }
    }
    set slots [llength $tracks]
    if {$count < 2 || $slots < $count} {
        error "spread_link_pins: $count pins for $slots tracks"
    }
    set scale [$block getDbUnitsPerMicron]
    set index 0
    foreach pin $pins {
        lassign $pin name old_y pin_layer width height x
        set y [lindex $tracks [expr {round($index * ($slots - 1) / double($count - 1))}]]
        place_pin -pin_name $name -layer [$pin_layer getName] \
            -location "[expr {$x / double($scale)}] [expr {$y / double($scale)}]" \
            -pin_size "[expr {$width / double($scale)}] [expr {$height / double($scale)}]"
        incr index
    }
    puts [format "spread_link_pins: %d pins over y %.2f to %.2f um, %.2f um apart" $count \
        [expr {[lindex $tracks 0] / double($scale)}] [expr {[lindex $tracks end] / double($scale)}] \
        [expr {([lindex $tracks end] - [lindex $tracks 0]) / double($scale) / ($count - 1)}]]
}

# FIGURES
proc report_placement_figures {file} {
    set block [ord::get_db_block]
    set core [[$block getCoreArea] area]
    set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight]}]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[string match TAPCELL* $name]} {
            set kind taps
        } else {
            set kind cells
            if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
                dict incr counts flops
            } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                dict incr counts buffers
            }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    set lines {}
    lappend lines [format "core_area_um2 %.1f" [expr {$core / 1e6}]]
    foreach kind {cells taps macros} {
        lappend lines [format "%s_area_um2 %.1f" $kind [expr {[dict get $areas $kind] / 1e6}]]
    }
    lappend lines [format "utilization_pct %.2f" [expr {100.0 * $used / $core}]]
    dict for {kind count} $counts {
        lappend lines "${kind} $count"
    }
    lappend lines [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
    lappend lines [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc pin_constraints_remap_slice {} {
    slice_pin_constraints
    exclude_pins_beside_straps
}

# Pin steps after the pin placer, by level.
proc after_pins_remap_slice {} {
    spread_link_pins
}

proc after_pins_remap_engine {} {
}

# After global placement, while the fences still stand.
proc after_global_remap_slice {} {
}

proc after_global_remap_engine {} {
    source flow/top/fence_buffers.tcl
    move_into_fences
}

# After the placement stage's first repair, ahead of its legalization.
proc after_repair_remap_slice {} {
}

# The repeaters that repair_design gives the links over the slices would be legalized into the strips,
# so they move to the channels first, as at the later stages (flow/top/strip_repeaters.tcl).
proc after_repair_remap_engine {} {
    source flow/top/strip_repeaters.tcl
    move_strip_repeaters
}

# The pin placer keeps pins off the tracks under the supply straps but not off the tracks beside
# each, where an M5 pin can stand 12 nm from the strap against the 24 nm of M5.S.1, or 60 nm against
# the 72 nm that M5 keeps from a wide wire. Each strap's span on the north and south edges, widened by
# that spacing and half a pin width on each side, is closed to pins.
proc exclude_pins_beside_straps {} {
    global strap_layer strap_pin_clearance
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [expr {$strap_pin_clearance + 0.012}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
                    continue
                }
                # straps run the die's full height, so a box that reaches both edges is one
                if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                    lappend spans [list [expr {[$box xMin] / 1000.0 - $margin}] [expr {[$box xMax] / 1000.0 + $margin}]]
                }
            }
        }
    }
    if {[llength $spans] == 0} {
        error "no $strap_layer straps found to keep pins beside"
    }
    foreach span [lsort -unique $spans] {
        lassign $span low high
        foreach edge {top bottom} {
            exclude_io_pin_region -region $edge:[format %.3f $low]-[format %.3f $high]
        }
    }
    puts "pins kept off [llength [lsort -unique $spans]] $strap_layer straps"
}

# The clock pins sit on the M5 track nearest the middle of the slice row, between slices 3 and 4, so
# that the H-tree's branches to the slices are equal.
proc top_clock_x {} {
    set slices [lsort -command compare_names [instances_of remap_slice]]
    set half [expr {[llength $slices] / 2}]
    set west [lindex [bbox_um [lindex $slices [expr {$half - 1}]]] 2]
    set east [lindex [bbox_um [lindex $slices $half]] 0]
    set middle [expr {($west + $east) / 2}]
    return [format %.3f [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]]
}

# Span of a slice's pins with this prefix, from the abstract, in um from the slice origin.
proc slice_pin_span {prefix} {
    set low 1e9
    set high -1e9
    foreach mterm [[[ord::get_db] findMaster remap_slice] getMTerms] {
        if {[string match ${prefix}* [$mterm getName]]} {
            set box [$mterm getBBox]
            set low [expr {min($low, [$box xMin] / 1000.0)}]
            set high [expr {max($high, [$box xMax] / 1000.0)}]
        }
    }
    return [list $low $high]
}

proc pin_constraints_remap_engine {} {
    set die [[ord::get_db_block] getDieArea]
    set height [expr {[$die yMax] / 1000.0}]
    set mesh_span [slice_pin_span mesh_]
    set hbm_span [slice_pin_span hbm_]
    foreach inst [instances_of remap_slice] {
        regexp {([0-9]+)$} [$inst getName] -> channel
        set x [lindex [bbox_um $inst] 0]
        set_io_pin_constraint -pin_names [ports_matching mesh${channel}_] \
            -region top:[expr {$x + [lindex $mesh_span 0]}]-[expr {$x + [lindex $mesh_span 1]}]
        set_io_pin_constraint -pin_names [ports_matching hbm${channel}_] \
            -region bottom:[expr {$x + [lindex $hbm_span 0]}]-[expr {$x + [lindex $hbm_span 1]}]
    }
    # Each slice's chain leaves the die on the south edge beside the slice, and the top's own chains
    # (8 and 9) leave at the east region, so every scan port meets its budget in func like a link port.
    set scan_span [slice_pin_span scan_]
    foreach inst [instances_of remap_slice] {
        regexp {([0-9]+)$} [$inst getName] -> chain
        set x [lindex [bbox_um $inst] 0]
        set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
            -region bottom:[expr {$x + [lindex $scan_span 0] - 4}]-[expr {$x + [lindex $scan_span 1] + 4}]
    }
    set_io_pin_constraint -pin_names [concat [ports_matching slow] [ports_matching axil_] \
        {scan_in[8] scan_out[8] scan_in[9] scan_out[9]}] -region right:0-$height
    set_io_pin_constraint -pin_names scan_en -region left:0-$height
    set middle [top_clock_x]
    set_io_pin_constraint -pin_names {rst_n axi_rst_n} \
        -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}]
}
