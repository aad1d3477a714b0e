set sdc $::env(SDC)
set netlist $::env(NETLIST)
set lib_dir $::env(LIB_DIR)
set mode [file rootname [file tail $sdc]]

proc fail {message} {
    puts "AXI CLOCK WINDOW FAIL: $message"
    exit 1
}

foreach file [list $sdc $netlist] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# WINDOW
# axi_clk's rising edge may reach its pin this many ps before or after clk's. Each crossing check
# must allow it on top of the clocks' own uncertainty.
set window {SS_restricted 25 FF_restricted 25}
set own_uncertainty {max 38 min 8}

# LIBRARIES
# Two kit files carry timing groups on outputs, which OpenSTA skips with a warning for each.
suppress_msg 1212
define_corners {*}[dict keys $window]
foreach corner [dict keys $window] {
    set process [lindex [split $corner _] 0]
    set files [lsort [glob -nocomplain $lib_dir/$process/*.lib]]
    if {[llength $files] == 0} {
        fail "no Liberty in $lib_dir/$process"
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

# NETLIST
# The slices stay black boxes, so only the top's own registers are timed. Any other black box would
# drop paths and fails.
read_verilog $netlist
sta::redirect_string_begin
set failed [catch {link_design remap_engine} message]
set link_log [sta::redirect_string_end]
if {$failed} {
    fail "link_design: $message"
}
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_log] {
    if {$module ne "remap_slice"} {
        fail "no library cell or module for $module"
    }
}

# CONSTRAINTS
# The SDC leaves the clocks ideal before the tree, so the pins' edges meet at time zero.
read_sdc $sdc
set clk_period [get_property [get_clocks clk] period]

# WINDOW CARRIED BY A CHECK
# The skew that a check allows beyond the clocks' own uncertainty is how far its required time has
# moved from the aligned edges. Setup captures one period of the pair after the launch, and hold
# captures on the launching edge. Latency of the launching clock moves the arrival instead and is
# not counted, so the window must be carried as uncertainty between the clocks.
proc carried {end side period} {
    global own_uncertainty
    set launch [sta::time_sta_ui [expr {[$end data_arrival_time] - [[$end path] arrival]}]]
    set required [sta::time_sta_ui [$end data_required_time]]
    set margin [sta::time_sta_ui [$end margin]]
    if {$side eq "max"} {
        set allowed [expr {$launch + $period - $margin - $required - [dict get $own_uncertainty max]}]
    } else {
        set allowed [expr {$required - $margin - $launch - [dict get $own_uncertainty min]}]
    }
    return [expr {round($allowed * 100) / 100.0}]
}

# Register checks only, since a port's delay is its own budget.
proc checks {from to side corner count} {
    set ends {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [all_registers -clock $to -data_pins] \
                     -path_delay $side -corner $corner -group_path_count $count -endpoint_path_count 1] {
        if {[$end is_check]} {
            lappend ends $end
        }
    }
    return $ends
}

proc register_name {pin} {
    regsub {\$.*$} [get_full_name [$pin instance]] "" name
    regsub {\[[0-9]+\]$} $name "" name
    return $name
}

# CROSSINGS
set failures {}
foreach corner [dict keys $window] {
    set needed [dict get $window $corner]
    foreach {from to} {clk axi_clk axi_clk clk} {
        set bits {}
        set worst {}
        set least {}
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set ends [checks $from $to $side $corner 100000]
            if {[llength $ends] == 0} {
                lappend failures "$corner $from->$to: no $check check timed"
                continue
            }
            set short 0
            foreach end $ends {
                set allowed [carried $end $side $clk_period]
                if {![dict exists $least $side] || $allowed < [dict get $least $side]} {
                    dict set least $side $allowed
                }
                if {$allowed < $needed - 0.01} {
                    incr short
                }
                set register [register_name [$end pin]]
                dict set bits $register [get_full_name [$end pin]] 1
                set slack [sta::time_sta_ui [$end slack]]
                if {![dict exists $worst $register $side] || $slack < [dict get $worst $register $side]} {
                    dict set worst $register $side $slack
                }
            }
            if {$short > 0} {
                lappend failures [format "%s %s->%s %s: %d of %d checks allow %.1f ps, the window is %d ps" $corner \
                    $from $to $check $short [llength $ends] [dict get $least $side] $needed]
            }
        }
        if {[dict size $least] < 2} {
            continue
        }
        puts [format "%s %s %s->%s: %d registers, window %d ps, allowed %.1f ps in setup and %.1f ps in hold" $mode \
            $corner $from $to [dict size $bits] $needed [dict get $least max] [dict get $least min]]
        puts [format "    %-32s %5s %11s %10s" register bits "setup (ps)" "hold (ps)"]
        foreach register [lsort [dict keys $bits]] {
            set slacks {}
            foreach side {max min} {
                lappend slacks [expr {[dict exists $worst $register $side] ? [format %.1f [dict get $worst $register $side]] : "-"}]
            }
            puts [format "    %-32s %5d %11s %10s" $register [dict size [dict get $bits $register]] {*}$slacks]
        }
    }

    # SAME-CLOCK PATHS
    # The window belongs to the crossings alone. A form that moves a clock's own edges, such as source
    # latency on axi_clk, would also cut its paths to itself.
    foreach clock {clk axi_clk} {
        set period [get_property [get_clocks $clock] period]
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set end [lindex [checks $clock $clock $side $corner 1] 0]
            if {$end eq ""} {
                lappend failures "$corner $clock->$clock: no $check check timed"
                continue
            }
            set allowed [carried $end $side $period]
            if {abs($allowed) > 0.01} {
                lappend failures [format "%s %s->%s %s: %.1f ps beyond the clock's own uncertainty at %s" $corner $clock \
                    $clock $check $allowed [get_full_name [$end pin]]]
            }
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    fail "$mode: [llength $failures] faults"
}
puts "AXI CLOCK WINDOW PASS: $mode, every check between clk and axi_clk allows the window ([join [dict values $window] { and }] ps)"
