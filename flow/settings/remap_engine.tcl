# SYNTHESIS
set synth_top            remap_engine
set synth_parameters     {}
set synth_black_boxes    {remap_slice}   ;# hardened partition, placed from its own views
set synth_macros         {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}   ;# the slice's wrappers are parsed even inside its black box
# ABC sees no flop, derate or wire, so its target is the period less the setup uncertainty (38 ps),
# a flop's clock-to-output and setup (about 100 ps) and the 5% derate, with a quarter kept for placement.
set synth_delay_target   800             ;# ps
set synth_flop_flavour   LVT
set synth_logic_flavours {RVT LVT SLVT}  ;# ABC's sizing takes SLVT only where a path needs it
set synth_abc_driver     BUFx4_ASAP7_75t_R   ;# must be of a flavour in synth_logic_flavours
set synth_abc_load       3.0             ;# fF, about four cell inputs and their wire
# The reset tree's leaves are equal flops placed beside their loads, so they are kept apart.
set synth_keep_registers {u_core_reset_tree}

# FLOORPLAN
set scan_enable        scan_en
set slice_count        8
set die_margin         0.54          ;# keeps the edge rails inside the die
set end_channel        12.0          ;# west and east of the slice row
set slice_channel      10.0          ;# between neighbouring slices
set edge_strip         10.8          ;# north and south of the slice row, a multiple of 2.16 um
set max_channel        12.0
set grid_x             0.432         ;# common step of sites and M3 and M5 tracks
set grid_y             2.16          ;# common step of rows and M4 tracks
set slice_halo         1.08
set macro_orientations {R0}
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set min_routing_layer  M2
set max_routing_layer  M7
set pin_layers_vertical   {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_sides {
    mesh      north
    hbm       south
    slow      east
    axil_     east
    clk       south
    axi_clk   south
    rst_n     south
    axi_rst_n south
    scan_     west
}
set crossbar_reach     130.0         ;# east part of both strips that the crossbar core may use

# POWER GRID
set rail_width        0.018
set channel_strap_width   0.12
set channel_strap_spacing 0.072
set channel_strap_pitch   5.4
set mesh_strap_width   2.0
set mesh_strap_spacing 1.0
set mesh_strap_pitch_north_south 10.8   ;# M8
set mesh_strap_pitch_east_west   21.6   ;# M9

# PLACEMENT
set place_corners  {SS_restricted}
set place_density  0.35          ;# spreads the crossbar core along the strips, whose horizontal layers overflowed at 0.60
set func_sdc       constraints/remap_engine_func.sdc
set setup_margin   0.0
set place_route_repair 0
set place_route_iterations 10
set stop_on_unconstrained 0  ;# the top's open endpoints are written to place/check_setup.rpt
