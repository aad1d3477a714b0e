# Local cell density of a top database, in square tiles, by region.
#
#   DB=build/remap_engine/route/global_route.odb openroad -exit -no_init scripts/tile_density.tcl
#
# Optional: TILE (edge in um, default 5), TOP (tiles listed per region, default 5).
# Each standard cell counts in the tile of its centre, with its area and its signal pins; the slices
# count in none. A tile's density is its cells' area over the tile's area, so a tile beside a slice can
# read more than its free area holds. Regions, from the slices' boxes: "east" east of the last slice,
# "north" and "south" above and below the slices' height, "channels" between and west of the slices.
# Figures in runs/ that name this script were made with it; it judges nothing and passes or fails
# nothing.

if {![info exists ::env(DB)]} {
    error "tile_density: set DB to the database to read"
}
read_db $::env(DB)
set tile [expr {[info exists ::env(TILE)] ? double($::env(TILE)) : 5.0}]
set listed [expr {[info exists ::env(TOP)] ? int($::env(TOP)) : 5}]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "tile_density: no block in $::env(DB)"
}
set scale [expr {double([$block getDbUnitsPerMicron])}]

set slice_y_min {}
set slice_y_max {}
set slice_x_max {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slice_y_min [expr {[$box yMin] / $scale}]
        lappend slice_y_max [expr {[$box yMax] / $scale}]
        lappend slice_x_max [expr {[$box xMax] / $scale}]
    }
}
if {[llength $slice_x_max] == 0} {
    error "tile_density: no slice in $::env(DB)"
}
set bottom [tcl::mathfunc::min {*}$slice_y_min]
set top [tcl::mathfunc::max {*}$slice_y_max]
set east_edge [tcl::mathfunc::max {*}$slice_x_max]

proc region_of {x y} {
    global bottom top east_edge
    if {$x >= $east_edge} {
        return east
    } elseif {$y < $bottom} {
        return south
    } elseif {$y >= $top} {
        return north
    }
    return channels
}

array set area {}
array set pins {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    set cell_area [expr {[$box getDX] / $scale * [$box getDY] / $scale}]
    set signal_pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {![info exists area($key)]} {
        set area($key) 0.0
        set pins($key) 0
    }
    set area($key) [expr {$area($key) + $cell_area}]
    incr pins($key) $signal_pins
    incr cells
}

set tile_area [expr {$tile * $tile}]
array set by_region {}
foreach key [array names area] {
    lassign [split $key ,] i j
    set x [expr {($i + 0.5) * $tile}]
    set y [expr {($j + 0.5) * $tile}]
    lappend by_region([region_of $x $y]) [list [expr {$area($key) / $tile_area}] \
        [expr {$pins($key) / $tile_area}] [expr {$i * $tile}] [expr {$j * $tile}] $area($key)]
}

puts [format "tile_density: %s, %d cells, %.1f um tiles" $::env(DB) $cells $tile]
puts [format "%-9s %9s %6s %6s %6s %6s %12s" region "cells um2" ">0.7" ">0.8" ">0.9" max "max pins/um2"]
foreach region {channels north south east} {
    if {![info exists by_region($region)]} {
        puts [format "%-9s %9s" $region "no cells"]
        continue
    }
    set tiles [lsort -real -decreasing -index 0 $by_region($region)]
    set total 0.0
    set over {0.7 0 0.8 0 0.9 0}
    set pin_max 0.0
    foreach entry $tiles {
        lassign $entry density pin_density
        set total [expr {$total + [lindex $entry 4]}]
        foreach bar {0.7 0.8 0.9} {
            if {$density > $bar} {
                dict incr over $bar
            }
        }
        set pin_max [expr {max($pin_max, $pin_density)}]
    }
    puts [format "%-9s %9.0f %6d %6d %6d %6.2f %12.1f" $region $total [dict get $over 0.7] \
        [dict get $over 0.8] [dict get $over 0.9] [lindex $tiles 0 0] $pin_max]
    foreach entry [lrange $tiles 0 [expr {$listed - 1}]] {
        lassign $entry density pin_density x y
        puts [format "    tile at x %.0f y %.0f um: density %.2f, %.1f pins/um2" $x $y $density $pin_density]
    }
}
