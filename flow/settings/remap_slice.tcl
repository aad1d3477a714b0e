# SYNTHESIS
set synth_top            remap_slice
set synth_parameters     {}              ;# MISS_ENTRIES stays at its RTL default
set synth_black_boxes    {}
set synth_macros         {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
# ABC sees no flop, derate or wire, so its target is the period less the setup uncertainty (38 ps),
# a flop's clock-to-output and setup (about 100 ps) and the 5% derate, with a quarter kept for placement.
set synth_delay_target   800             ;# ps
set synth_flop_flavour   LVT
set synth_logic_flavours {RVT LVT SLVT}  ;# ABC's sizing takes SLVT only where a path needs it
set synth_abc_driver     BUFx4_ASAP7_75t_R   ;# must be of a flavour in synth_logic_flavours
set synth_abc_load       3.0             ;# fF, about four cell inputs and their wire
set synth_keep_registers {}

# FLOORPLAN
set scan_enable        scan_en
set core_utilization   0.53
set core_height        173.07        ;# 641 rows, a die of 645 rows (174.15 um), so that the top is about seven times as long as tall
set die_margin         0.54          ;# keeps the edge rails inside the die
set cell_area_growth   1.19          ;# repair, clock tree and hold padding over the scan netlist (slice ECO 5: 7,668 of 6,454 um2)
set grid_x             0.054         ;# site width
set grid_y             2.16          ;# common step of rows and M4 tracks, from the die origin
set macro_halo         2.0
set macro_orientations {R0 MY}
set tag_bank_gap       14.0
set tag_bank_north_channel 8.64  ;# four rows of M2 and M4 tracks over the banks
set central_column     35.0
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set min_routing_layer  M2
set max_routing_layer  M5
set pin_layers_vertical   {M3 M5}
set pin_layers_horizontal {M4}
set pin_min_tracks     4          ;# at 2 tracks the mesh pins packed 24 to the um and stalled the detailed route
set pin_sides {
    mesh_ north
    hbm_  south
    miss_ east
    cfg_  east
    clk   south
    rst_n south
    scan_ south
}
set orientation_tag_bank_west MY
set orientation_tag_bank_east MY    ;# pins face the central column, not the gap
set orientation_predictor     MY
set orientation_line_buffer   R0

# POWER GRID
set rail_width    0.018
set strap_layer   M5
set strap_width   0.12
set strap_spacing 0.072
set strap_pin_clearance 0.072    ;# um, the strap layer's spacing to a wide wire such as a strap
set strap_pitch   5.4
set strap_offset  0.3

# PLACEMENT
set place_corners  {SS_restricted}
set place_density  0.62
set func_sdc       constraints/remap_slice_func.sdc
set setup_margin   0.0
set place_route_repair 1
set place_route_iterations 10
set stop_on_unconstrained 1

# SCAN
set scan_clock_groups  0

# CLOCK TREE AND ROUTING
set route_corners      {SS_restricted FF_restricted}
set clock_wire_layer   M5
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The leaf nets set the clock slew at TT: at 20 sinks and 40 um one leaf along the north edge reached
# 62.0 ps against the 60 ps limit (slice route 5) and needed ECO resizing; smaller clusters aim at 55 ps.
set clock_cluster_size 16
set clock_cluster_diameter 30     ;# um
set gate_delay_buffer  BUFx2_ASAP7_75t_R
set gate_delay_tolerance 8        ;# ps, earliest that a gated branch may be clocked on average
# Sign-off extracts afresh and reads each corner alone, and the slice's hold inside the top reads a
# few ps worse than alone, so hold is repaired to a margin. At 20 ps nearly every register of the
# slice fell inside it, since 5% OCV on the unshared part of a 365 ps tree already costs about 30 ps.
set hold_margin        8          ;# ps
set hold_buffer_percent 40
set route_setup_margin 10         ;# ps
set route_adjustment   0.25
set antenna_iterations 5
set detail_route_iterations 30
# Each threshold flavour has its own implant, so a gap next to an LVT or SLVT cell takes a filler of
# that flavour.
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set route_wns_limit    25         ;# ps, setup WNS at global route that detailed routing starts from

# ECO
set eco_repair_passes  4          ;# repair passes a round, each judged on the kept wires' extracted parasitics
set clock_slew_corner  TT_restricted
set clock_slew_limit   60         ;# ps, sign-off's clock slew limit at the typical corner
set eco_clock_slew_margin 3       ;# ps below that limit at which the ECO makes a clock driver stronger
set eco_clock_leaf_distance 25    ;# um from its registers' centre beyond which a listed leaf driver moves
set slew_split_buffer BUFx4_ASAP7_75t_R ;# buffer for a slew miss whose driver has no wider cell
