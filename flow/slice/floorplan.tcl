source flow/common.tcl

# NETLIST
read_views
read_verilog $build_dir/synth/synth.v
link_design remap_slice
set block [ord::get_db_block]

swap_scan_flops $scan_enable

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The width must also hold the macros across the north: both tag banks and their gap, the column, the
# halos and a line buffer.
set needed_width [expr {($cell_area * $cell_area_growth + $macro_area) / $core_utilization / $core_height}]
set arrangement_width [expr {2 * 16.72 + $tag_bank_gap + $central_column + 4 * $macro_halo + 33.25}]
set core_width [snap_up [expr {max($needed_width, $arrangement_width)}] $grid_x]
puts [format "synthesized cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]" \
    -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
set tag_banks [instances_of fakeram_256x128]
set predictor [lindex [instances_of fakeram7_256x32] 0]
set fill_buffer [only_instance fakeram7_64x256 *fill*]
set victim_buffer [only_instance fakeram7_64x256 *victim*]
if {[llength $tag_banks] != 2 || $predictor eq ""} {
    error "expected two tag banks and a predictor"
}

# Macros go on the die's 2.16 um grid in y, so that their M4 pins sit on tracks, and on sites in x.
set west_x $die_margin
set south_y [snap_up $die_margin $grid_y]
# The banks stop a channel short of the north edge, so that wires can pass over them on M2 and M4.
set tag_bank_y [snap_down [expr {$die_margin + $core_height - 84.0 - $tag_bank_north_channel}] $grid_y]
set east_bank_x [expr {$west_x + [snap_up [expr {16.72 + $tag_bank_gap}] $grid_x]}]
set buffer_x [expr {$die_margin + [snap_down [expr {$core_width - 33.25}] $grid_x]}]
set fill_buffer_y [expr {$south_y + [snap_up 46.8 $grid_y]}]

place_macro -macro_name [[lindex $tag_banks 0] getName] -location "$west_x $tag_bank_y" \
    -orientation $orientation_tag_bank_west
place_macro -macro_name [[lindex $tag_banks 1] getName] -location "$east_bank_x $tag_bank_y" \
    -orientation $orientation_tag_bank_east
place_macro -macro_name [$predictor getName] -location "$west_x $south_y" -orientation $orientation_predictor
place_macro -macro_name [$victim_buffer getName] -location "$buffer_x $south_y" \
    -orientation $orientation_line_buffer
place_macro -macro_name [$fill_buffer getName] -location "$buffer_x $fill_buffer_y" \
    -orientation $orientation_line_buffer

foreach inst [concat $tag_banks [list $predictor $fill_buffer $victim_buffer]] {
    set box [$inst getBBox]
    set halo [um $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
}
require_legal_macros $macro_orientations

# The gap between the tag banks is a routing channel for the west bank's pins. A soft blockage keeps
# the placer's logic out of it, while repair may still put buffers there.
set west_box [bbox_um [lindex $tag_banks 0]]
set east_box [bbox_um [lindex $tag_banks 1]]
set gap_blockage [odb::dbBlockage_create $block \
    [um [expr {[lindex $west_box 2] + $macro_halo}]] [um [lindex $west_box 1]] \
    [um [expr {[lindex $east_box 0] - $macro_halo}]] [um [lindex $west_box 3]]]
$gap_blockage setSoft

# PINS
slice_pin_constraints
# The location is the pin's centre, so half its length above the die edge keeps it inside the die.
place_pin -pin_name clk -layer M5 -location "[slice_clock_x] 0.2" -pin_size {0.024 0.4}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_min_tracks -min_distance_in_tracks

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_checkpoint floorplan floorplan
