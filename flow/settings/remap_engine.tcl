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
set west_channel       12.0          ;# west of slice 0
set slice_channel      10.0          ;# between neighbouring slices
set edge_strip         10.8          ;# north and south of the slice row, a multiple of 2.16 um
set max_channel        12.0          ;# channels between slices, the west channel and both strips
# The crossbar core, register block and bridge take the east region, sized for at most 60% density.
set east_region        70.0          ;# um, from slice 7's east edge to the die's east edge
set east_port_strip    2.16          ;# um, unfenced strip at the core's east edge for the east ports' buffers
set lane_band_share    0.75          ;# share of the slices' height, from their south edge, that the lanes' stage bands take in a channel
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
set pin_min_tracks     2
set pin_sides {
    mesh      north
    hbm       south
    slow      east
    axil_     east
    clk       south
    axi_clk   south
    rst_n     south
    axi_rst_n south
    scan_en   west
    scan_in   south
    scan_out  south
    scan_in[8]  east
    scan_out[8] east
    scan_in[9]  east
    scan_out[9] east
}

# POWER GRID
set rail_width        0.018
set channel_strap_width   0.12
set channel_strap_spacing 0.072
set channel_strap_pitch   5.4
set mesh_strap_spacing 1.0
set m8_strap_width     1.0           ;# narrow, because its stacked vias to M5 block the M6 tracks below it
set m8_strap_pitch     10.8
set m9_strap_width     2.0
set m9_strap_pitch     21.6

# PLACEMENT
set place_corners  {SS_restricted}
set place_density  0.60
# Global placement's own repair skips the scan enable: on top 18 it stopped twice on the enable's
# port buffer (RSZ-2008, wire step options empty), with its buffers kept and with them virtual.
set place_hold_scan_enable 1
set func_sdc       constraints/remap_engine_func.sdc
set setup_margin   0.0
set place_route_repair 0
set place_route_iterations 10
set stop_on_unconstrained 0  ;# the top's open endpoints are written to place/check_setup.rpt

# SCAN
# The top's chains run by clock group with a lock-up latch between groups, so that hold in shift
# need not be padded across trees.
set scan_clock_groups  1
set scan_run_gap       20.0          ;# um, wider than a channel and narrower than a slice
set scan_lockup_latch  DLLx1_ASAP7_75t_R

# CLOCK TREE
set route_corners      {SS_restricted FF_restricted}
set clock_wire_layer   M6
set clock_layers       M5-M7
set trunk_buffer       BUFx12_ASAP7_75t_L
set trunk_segment      90.0          ;# um, longest trunk wire between two buffers
set trunk_row_y        3.24          ;# um, row of the clk trunk in the south strip
set register_trunk_row_y 4.32        ;# um, row of the axi_clk trunk beside it
set east_branch_row_y   2.16          ;# um, row of the clk branch to the east region
set tap_row_y          8.64          ;# um, row of the taps under each slice's clock pin
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The link and cfg stages' groups lie along channels 10 um wide and up to 174 um tall, where the tree
# stops dividing at the cluster size: with 16, a leaf of 14 sinks spanned 123 um of channel 1 and the
# clock slew at TT reached 197.4 ps on placement estimates (144 pins over 60 ps, top clock tree 12).
set clock_cluster_size 8
set lockup_move_distance 100.0       ;# um from a lock-up latch to the next flop, beyond which it moves there
set clock_band         40.0          ;# um, height of a band of a tap's flops along a channel, each a group of its own
set clock_cluster_diameter 25        ;# um, short leaf wires, because scan neighbours sit in different trees
set slice_clock_buffer BUFx24_ASAP7_75t_L   ;# the placed slice's view shows its bare clock net, 1.6 pF
set slice_ideal_clock_capacitance 100.0      ;# fF on the slice's clk pin, above which its view has no tree
set delay_buffer       BUFx2_ASAP7_75t_L
set delay_step_estimate 15.0         ;# ps at SS, until the first round measures it
set delay_first_share  0.7
set delay_rounds       4
# Every scan input takes the previous flop's QN directly, and the scan neighbours of the crossbar sit in
# different trees, so hold padding goes mostly there. At a 20 ps margin it took 28,000 buffers, and the
# strips beside the crossbar could not place them (DPL-0036), so the margin is small and the count capped.
# The cap was raised from 20% when top clock tree 11 stopped at it (12,671 buffers, RSZ-0060), but
# that tree read a slice FF view without arcs, which made 4,700 port-to-slice feedthroughs miss hold;
# with a whole view, top clock tree 13 needed 3,849 (769 endpoints), well inside either cap.
set hold_margin        5             ;# ps
set hold_buffer_percent 35
set route_setup_margin 10            ;# ps
set shift_sdc          constraints/remap_engine_shift.sdc
set shift_hold_buffer_percent 5      ;# beside hold_buffer_percent; the shift pass took 571 on top clock tree 7
set east_buffer_padding 4            ;# sites on each side of a hold or port buffer east of the slices (flow/top/cts_repair.tcl)

# ROUTING
# Over the slices M6 and M7 are the only free layers, and their wide pitch needs no room for pin
# access, so global routing holds back only 5% there and 15% below. On the placed top that cut the
# overflow from 24,619 to 9,183 against 25% everywhere.
set route_adjustment   0.15
set upper_route_layers M6-M7
set upper_route_adjustment 0.05
set slice_transition_layer M6     ;# the router halves it over the slices' M5 obstruction
set route_iterations   10
# The links' repeaters were spaced by the estimate's average wire (32 ohm/um), but the router took the
# long runs along the strips and across the channels on M2 (46 ohm/um): top route 14 showed 578 pins over
# the slew limit, up to 545.8 ps at the end of 160 um of M2 in a strip. The repair before the route
# spaces repeaters at 150 um, the length at which the resizer finds a repeater's delay lowest (RSZ-0065),
# the router weighs each layer's resistance for the timing-critical nets, and the strips over the slices
# keep 40% of M2 for their cells' own wiring, so that long runs there climb to M4 and M6
# (runs/top_17_route_slew.rst).
set route_max_wire_length 150        ;# um
set route_resistance_aware 1
set strip_lower_layer  M2
set strip_lower_adjustment 0.6
set route_repair       1             ;# slew, capacitance and timing on global-route parasitics
set route_wns_limit    25            ;# ps, setup WNS at global route that detailed routing starts from
set detail_route_iterations 30       ;# as the slice's; the router stops early once it has no violation
set detail_route_first_iterations 9 ;# passes of the detailed route's first session (top route 15: 607 violations left, about 5 h with four workers)
set antenna_iterations 5

# FINISH
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ECO ON THE ROUTED TOP
set eco_repair_passes  4          ;# repair passes a round, each judged on the kept wires' extracted parasitics
set clock_slew_corner  TT_restricted
set clock_slew_limit   60         ;# ps, sign-off's clock slew limit at the typical corner
set eco_clock_slew_margin 3       ;# ps below that limit at which the ECO makes a clock driver stronger
set eco_clock_leaf_distance 25    ;# um from its registers' centre beyond which a listed leaf driver moves
set slew_split_buffer BUFx4_ASAP7_75t_R ;# buffer for a slew miss whose driver has no wider cell
