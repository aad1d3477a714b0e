Runs
====

Placement runs were made with ``make place-slice`` or ``make place-top`` (flow/place.tcl and the floorplan and grid scripts of its level), at four threads and SS_restricted with ideal clocks; clock-tree and route runs with the stages of mk/route.mk and mk/top.mk, the slice's detailed route at eight threads.
Slice runs 1 to 5 used the 16-entry slice netlist (``MISS_ENTRIES`` 16, 45,253 cells) and later runs the 12-entry one (37,706 cells); the top netlist has the slices as black boxes.
WNS and TNS are setup figures on placement parasitics, and, where a global route was run after the checkpoint, on global-route parasitics as well.
Area is the placed standard-cell area with the taps left out, and utilization counts cells, taps and macros over the core.
Slice route 4 and top route 2 reached extraction; their extracted figures come from the finish stage's own timing on the extracted SPEF. Every figure of a level that contains the SRAM macros rests on their typical-only model, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS placed (ps)
     - WNS routed estimate (ps)
     - TNS placed (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2), utilization
   * - slice 1
     - slice_01_scan_enable
     - placed
     - +5.9
     - not run
     - 0
     - not run
     - not run
     - not run
     - 7,360, 50.91%
   * - slice 2
     - slice_01_scan_enable
     - placed
     - +2.7
     - not run
     - 0
     - not run
     - not run
     - not run
     - 7,377, 50.98%
   * - slice 3
     - slice_02_core_shape
     - placed
     - +12.0
     - -460.9 (route run afterwards)
     - 0
     - not run
     - 470
     - not run
     - 7,375, 50.99%
   * - slice 4
     - slice_03_routing_estimate
     - placed, global route
     - +12.0
     - -724.9
     - 0
     - not run
     - 740
     - not run
     - 7,375, 50.99%
   * - slice 5
     - slice_03_routing_estimate
     - placed, global route
     - +18.1
     - -6.9
     - 0
     - not run
     - 649
     - not run
     - 7,390, 51.04%
   * - top 1
     - top_01_unconstrained
     - failed in place (check_setup)
     - none
     - none
     - none
     - not run
     - not run
     - not run
     - none
   * - top 2
     - top_02_first_placement
     - placed
     - +1.9
     - not run
     - 0
     - not run
     - not run
     - not run
     - 7,764, 86.38%
   * - top 3
     - top_02_first_placement
     - placed, global route stopped
     - -21.7
     - -352.3 (route run afterwards)
     - -77.3
     - not run
     - 126,476
     - not run
     - 8,165, 86.53%
   * - top 4
     - top_03_crossbar_congestion
     - placed, global route
     - -466.0
     - -853.3
     - -180,004
     - not run
     - 265,179
     - not run
     - 8,240, 86.56%
   * - top 5
     - top_03_crossbar_congestion
     - placed, global route
     - +4.1
     - -270.0
     - 0
     - not run
     - 114,302
     - not run
     - 7,750, 86.37%
   * - top 6
     - top_03_crossbar_congestion
     - placed, global route
     - -519.9
     - -953.5
     - -146,367
     - not run
     - 377,490
     - not run
     - 8,475, 86.65%
   * - top 7
     - top_03_crossbar_congestion
     - placed, global route
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - not run
     - not recorded
   * - top 8
     - top_04_placement_and_route_estimate
     - placed, global route
     - +12.9
     - -284.9
     - 0
     - not run
     - 24,619
     - not run
     - 7,589, 86.09%
   * - top clock tree 1
     - top_05_clock_tree
     - failed in clock tree (hold buffer limit)
     - none
     - none
     - none
     - -165.3
     - not run
     - not run
     - none
   * - top clock tree 2
     - top_05_clock_tree
     - failed in clock tree (hold buffer limit)
     - none
     - none
     - none
     - -51.2
     - not run
     - not run
     - none
   * - top clock tree 3
     - top_05_clock_tree
     - failed in clock tree (legalization)
     - none
     - none
     - none
     - +10.0
     - not run
     - not run
     - none
   * - top clock tree 4
     - top_05_clock_tree
     - clock tree
     - -567.8
     - not run
     - -1,101.1
     - -91.1
     - not run
     - not run
     - 9,099, 86.71%
   * - top route 1
     - top_06_route
     - global route, detailed route stopped in its second pass
     - -567.8
     - -724.4
     - -1,101.1
     - -307.2 (routed estimate)
     - 31,167
     - 165,786 after the first pass
     - 9,109, 86.71%
   * - slice clock tree 1
     - slice_route_01_clock_tree
     - clock tree
     - 0.0
     - not run
     - 0
     - -29.6
     - not run
     - not run
     - 8,485, 55.10%
   * - slice clock tree 2
     - slice_route_01_clock_tree
     - failed in clock tree (repair_design)
     - none
     - none
     - none
     - none
     - not run
     - not run
     - none
   * - slice clock tree 3
     - slice_route_01_clock_tree
     - clock tree
     - +0.1
     - not run
     - 0
     - +17.8
     - not run
     - not run
     - 8,892, 56.62%
   * - slice route 1
     - slice_route_02_global_route
     - global route, stopped in repair
     - 0.0
     - -477.7
     - 0
     - -36.3 (routed estimate)
     - 1,475
     - not run
     - 8,485, 55.10%
   * - slice route 2
     - slice_route_02_global_route
     - global route, rejected (overflow)
     - +0.1
     - -160.9
     - 0
     - +18.5 (routed estimate)
     - 1,465
     - not run
     - 8,945, 56.81%
   * - slice 6
     - slice_04_bank_channel
     - placed, global route
     - +42.1
     - +4.5
     - 0
     - not run
     - 3
     - not run
     - 6,560, 51.21%
   * - slice clock tree 4
     - slice_route_03_gated_branches
     - failed in hold repair (RSZ-0060)
     - none
     - none
     - none
     - -43.9 before repair
     - not run
     - not run
     - none
   * - slice clock tree 5
     - slice_route_03_gated_branches
     - clock tree
     - +7.5
     - not run
     - 0
     - +8.0
     - not run
     - not run
     - 7,564, 55.19%
   * - slice route 3
     - slice_route_03_gated_branches, slice_route_04_detailed_route
     - global route; detailed route stopped at iteration 24
     - +7.5
     - +1.4
     - 0
     - +1.1 (routed estimate)
     - 0
     - 89 (router's count at iteration 23)
     - 7,564, 55.19% (clock tree 5)
   * - slice 7
     - slice_route_04_detailed_route
     - global placement (scratch build)
     - +30.6 (global placement)
     - not run
     - 0
     - not run
     - not run
     - not run
     - 6,558, 51.20%
   * - slice 8
     - slice_route_05_first_gds
     - placed, global route estimate
     - +55.0
     - -11.7
     - -28.7 (routed estimate)
     - not run
     - 0
     - not run
     - 6,554, 51.18%
   * - slice clock tree 6
     - slice_route_05_first_gds
     - clock tree
     - +11.0
     - not run
     - 0
     - +7.3
     - not run
     - not run
     - 7,551, 55.14%
   * - slice route 4
     - slice_route_05_first_gds
     - detailed route, fill, extraction, GDS; full sign-off run
     - +7.4 (global route)
     - -26.9 (extracted)
     - -288.0 (extracted)
     - -1.5 (extracted, FF)
     - 0
     - 0 (router, iteration 29)
     - 7,623, 55.42%
   * - top 9
     - top_07_first_gds
     - placed, global route estimate
     - -438.3
     - -639.9
     - -1,441.0
     - not run
     - 22,009
     - not run
     - 7,596, 86.10%
   * - top clock tree 5
     - top_07_first_gds
     - clock tree
     - -435.9
     - not run
     - -5,929.0
     - -144.8
     - not run
     - not run
     - 9,136, 86.72%
   * - top route 2
     - top_07_first_gds
     - global route taken with overflow, detailed route first pass, fill, extraction, GDS; full sign-off run
     - -532.8 (global route)
     - -722.0 (extracted)
     - -380,653.4 (extracted)
     - -481.7 (extracted, FF)
     - 28,740 (10,005 edges)
     - 156,746 (router, first pass)
     - 9,136, 86.72%
   * - top clock tree 6
     - top_08_clone_fix_route
     - failed in the repair after the tree (DPL-0036 after two hold passes)
     - -432.9
     - not run
     - not reported
     - -147.3
     - not run
     - not run
     - not reported
   * - top clock tree 7
     - top_08_clone_fix_route
     - clock tree
     - -437.8
     - not run
     - -10,933.8
     - -215.8
     - not run
     - not run
     - 9,101, 86.71%
   * - top route 3
     - top_08_clone_fix_route
     - global route taken with overflow, detailed route first pass, fill, extraction, GDS; full sign-off run
     - -654.0 (global route)
     - -691.4 (extracted)
     - -318,018.5 (extracted)
     - -739.1 (extracted, SS)
     - 28,657 (10,005 edges)
     - 140,049 (router, first pass)
     - 9,101, 86.71%
   * - slice ECO 1
     - slice_route_06_eco
     - edits on slice route 4; detailed route stopped in its first iteration
     - +6.6 (ECO's timing after the edits)
     - not run
     - 0
     - +5.0
     - not run
     - 8,160 (router, 60% of the first iteration)
     - not measured
   * - top lanes 1
     - top_09_crossbar_lanes
     - placed; stopped in its routing estimate (lanes far from their channels)
     - -388.1
     - not run
     - -1,348.3
     - not run
     - not run
     - not run
     - 8,081, 85.86%
   * - top lanes 2
     - top_09_crossbar_lanes
     - failed in global placement (timing-driven repair stalled with the fences in)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - top lanes 3
     - top_09_crossbar_lanes
     - failed in placement repair (repair_design stalled on the scan enable; channels 12.26 um)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - top lanes 4
     - top_09_crossbar_lanes
     - placed, global route estimate
     - -2,468.5
     - -1,708.2
     - -7,216.7
     - not run
     - 109,120 (25% adjustment)
     - not run
     - 11,612, 87.37%
   * - top lanes clock tree 1
     - top_09_crossbar_lanes
     - failed in clock tree (legalization, DPL-0036)
     - none
     - none
     - none
     - -10.0 (before legalization)
     - not run
     - not run
     - none
   * - top lanes clock tree 2
     - top_09_crossbar_lanes
     - clock tree
     - -2,529.9
     - not run
     - -13,415.6
     - -5.1
     - not run
     - not run
     - 13,192, 88.01%
   * - top lanes route 1
     - top_09_crossbar_lanes
     - global route, rejected (16,006 overflowing edges)
     - -2,529.9
     - -2,346.5
     - -169,865.5
     - -5.1
     - 16,006 edges, 103,506 in all
     - not run
     - 13,192, 88.01%
   * - slice ECO 2
     - slice_route_07_eco_route
     - ECO on slice route 4 (36 cells, 151 nets rerouted), detailed route, fill, extraction, GDS, views
     - +6.6 (ECO's timing after the edits)
     - +1.6 (extracted)
     - 0 (extracted)
     - +3.5 (extracted, FF)
     - not run
     - 0 (router, iteration 6)
     - 7,626
   * - slice 9
     - slice_route_08_pins_off_straps
     - placed, global route estimate (pins kept off the M5 straps)
     - +59.0
     - +11.2
     - 0
     - not run
     - not run
     - not run
     - 6,560, 51.21%
   * - slice clock tree 7
     - slice_route_08_pins_off_straps
     - clock tree
     - +19.2
     - not run
     - 0
     - not run
     - not run
     - not run
     - 7,619, 55.40%
   * - slice route 5
     - slice_route_08_pins_off_straps
     - global and detailed route
     - +19.2
     - +3.9 (global route)
     - 0
     - -0.1 (global route)
     - 0
     - 0 (router, iteration 22)
     - 7,660, 55.57%
   * - slice ECO 3
     - slice_route_08_pins_off_straps
     - ECO in two rounds on slice route 5 (94 and 10 cells, 267 and 64 nets rerouted), detailed route, fill, extraction, GDS, views
     - +6.3 (second round's timing after the edits)
     - -23.1 (extracted)
     - -253.2 (extracted)
     - +4.9 (extracted, FF)
     - not run
     - 0 (router); sign-off DRC without M5.S.1 markers
     - 7,668, 55.60%
   * - top 10
     - top_10_scan_groups
     - placed, global route estimate (against the placed slice 9's views)
     - +7.8
     - -544.3
     - 0
     - not run
     - 22,797 in all
     - not run
     - 7,623, 86.11%
   * - top clock tree 8
     - top_10_scan_groups
     - clock tree (chain 8 in clock-group runs)
     - -2,531.1
     - not run
     - -108,895.6
     - -180.1
     - not run
     - not run
     - 9,307, 86.79%
   * - top global route 4
     - top_10_scan_groups
     - global route of clock tree 8, rejected
     - -2,531.1
     - -2,211.9
     - -431,081.0
     - -280.2
     - 11,244 edges, 132,272 in all
     - not run
     - 9,308, 86.79%
   * - top clock tree 9
     - top_10_scan_groups
     - clock tree (chain 8 by location)
     - -2,438.6
     - not run
     - -8,291.9
     - -199.8
     - not run
     - not run
     - 9,398, 86.83%
   * - top global route 5
     - top_10_scan_groups
     - global route of clock tree 9, rejected
     - -2,438.6
     - -4,142.3
     - -287,368.7
     - -515.1
     - 10,007 edges, 30,486 in all
     - not run
     - 9,398, 86.83%
   * - slice ECO 4
     - slice_route_09_eco_rounds
     - third ECO round on slice ECO 3 (31 cells, 60 nets rerouted), detailed route, fill, extraction, GDS, views
     - +5.9 (third round's timing on kept wires)
     - -0.6 (extracted)
     - -0.6 (extracted)
     - +4.8 (extracted, FF)
     - not run
     - 0 (router)
     - 7,668, 55.60%
   * - slice ECO 5
     - slice_route_09_eco_rounds
     - fourth ECO round on slice ECO 4 (8 cells, 45 nets rerouted), detailed route, fill, extraction, GDS, views
     - +10.8 (fourth round's timing on kept wires)
     - +12.5 (extracted)
     - 0 (extracted)
     - +4.4 (extracted, FF)
     - not run
     - 0 (router)
     - 7,668, 55.60%
   * - top route 4
     - top_11_route
     - global route of clock tree 9 taken with overflow, one detailed-route pass, fill, extraction, GDS (with slice ECO 4)
     - -2,438.6
     - -3,480.2 (global route), -1,885.5 (extracted)
     - -725,234.0 (extracted)
     - -517.1 (extracted)
     - 10,005 edges, 30,451 in all
     - 161,922 (router, one pass)
     - 9,400, 86.83%
   * - slice 10
     - slice_route_10_outline
     - placement on the outline of 645 rows (153.2 x 174.15 um)
     - +54.9
     - not run
     - 0
     -
     -
     -
     - 6,563, 49.11%
   * - slice clock tree 8
     - slice_route_10_outline
     - clock tree (16 sinks within 30 um a cluster), hold repair
     - +17.7
     - not run
     - 0
     -
     -
     -
     - 7,614, 53.10%
   * - slice route 6
     - slice_route_10_outline
     - global route, repaired on the full route and routed again (by hand from the rejected route), detailed route
     -
     - -38.8 (first full route), +9.6 (second)
     - 0
     - -5.1 (global route)
     - 0
     - 1 (router, after 30 iterations)
     - 7,663, 53.28%
   * - slice ECO 6
     - slice_route_10_outline
     - ECO in four rounds (128 cells and 294 nets; ten pins moved and 55 nets; two rounds without change), fill, extraction, GDS, views
     - +17.0 (first round's timing on kept wires)
     - +14.3 (extracted)
     - 0 (extracted)
     - +4.1 (extracted, FF)
     - not run
     - 0 (router)
     - 7,672, 53.32%
   * - top 11
     - top_12_east_region
     - placement with the 70 um east region and fences
     - -588.2
     - not run
     - -243,716.6
     -
     -
     -
     - 10,048, 83.54%
   * - top clock tree 10
     - top_12_east_region
     - clock tree with the east branch, hold repair (9,083 buffers)
     - -418.6
     - not run
     - -251,492.6
     - -1.4
     -
     -
     - 11,247, 83.99%
   * - top route 5
     - top_12_east_region
     - global route of clock tree 10, stopped after 2 h 33 min in its congestion iterations
     -
     - not reached
     -
     -
     - not reported
     -
     - 11,247, 83.99%
   * - slice 11
     - slice_route_11_clean_make
     - clean make of the slice: placement, clock tree, global route (no overflow), detailed route (0 violations), first ECO round under way
     - +70.8
     - +9.3
     - 0
     - -1.2 (route), -0.9 (extracted)
     - 0
     - 0 (router)
     - 7,702, 53.43% (route)
   * - top 12
     - top_13_cell_homes
     - placement, logic between fences in the east region when any neighbour is there, port strip
     - -137.0
     - -391.0
     - -612.0
     -
     - 10,534 (estimate)
     -
     - 8,024, 82.78%
   * - top clock tree 11
     - top_13_cell_homes
     - clock tree of top 12, hold repair stopped at the cap (12,671 buffers)
     - -73.4
     - not run
     - -508.7
     - -40.8
     -
     -
     - 9,596, 83.37%
   * - top route 6
     - top_13_cell_homes
     - first global route of clock tree 11; stopped in repair_design on the route after 35 min
     -
     - -641.7 (before repair)
     - -24,111.6 (before repair)
     - -49.3 (before repair)
     - 4,916
     -
     - 9,597, 83.37%
   * - top 13
     - top_13_cell_homes
     - placement, logic between fences in the fence of its loads
     - +8.9
     - -342.1
     - 0
     -
     - 52,677 (estimate)
     -
     - 8,322, 82.89%
   * - top 14
     - top_13_cell_homes
     - placement, logic between fences in the fence of most of its nets
     - +13.3
     - -595.9
     - 0
     -
     - 6,876 (estimate)
     -
     - 7,700, 82.66%
   * - top clock tree 12
     - top_13_cell_homes
     - clock tree of top 14 on a slice FF view without arcs, hold repair (14,131 and 1,189 in shift)
     - -129.7
     - not run
     - -205.4
     - -0.0
     -
     -
     - 9,277, 83.25%
   * - top clock tree 13
     - top_13_cell_homes
     - clock tree of top 14 on whole views, clusters of 8, hold repair (3,849 and 37 in shift)
     - -102.1
     - not run
     - -206.9
     - +5.0
     -
     -
     - 8,516, 82.97%
   * - top route 7
     - top_13_cell_homes
     - first global route of clock tree 13; setup repair on the route stopped after 30 min in its first iteration
     -
     - -779.1 (before repair)
     - -36,952.6 (before repair)
     - -7.5 (before repair)
     - 2,169
     -
     - 8,516, 82.97%
   * - top clock tree 14
     - top_13_cell_homes
     - clock tree of top 14 with long clock wires cut by repair_clock_nets (dropped: insertion 1,153.7 ps at SS)
     - -124.3
     - not run
     - -287.5
     - +0.7
     -
     -
     -
   * - top clock tree 15
     - top_13_cell_homes
     - clock tree of top 14 with the taps' flops cut into 40 um bands; TT clock slew 53.3 ps on placement estimates
     - -101.7
     - not run
     - -221.2
     - +5.0
     -
     -
     -
   * - top clock tree 16
     - top_13_cell_homes
     - clock tree 15 with eight lock-up latches moved beside the flop after them
     - -27.9
     - not run
     - -27.9
     - +5.0
     -
     -
     -
   * - top route 8
     - top_13_cell_homes
     - first global route of clock tree 16; cut off with its build folder when the machine was shut down, no figure kept
     -
     -
     -
     -
     -
     -
     -
   * - slice 12
     - slice_route_12_link_pins
     - clean make with the link pins spread over the east edge: placed, tree, global route without overflow, detailed route running
     - +78.6
     - +0.2 (after repair; -30.1 before)
     - 0
     - -0.8 (after repair)
     - 0
     -
     - 6,551, 49.06% placed; 53.17% routed
   * - top 15
     - top_14_link_repeaters
     - placement against the placed slice 12 (link pins spread)
     - -13.2
     -
     - -26.1
     -
     - 27,135 (estimate)
     -
     - 8,221, 82.86%
   * - top clock tree 17
     - top_14_link_repeaters
     - clock tree of top 15, hold repair (6,556 and 1,654 in shift)
     - +7.4
     - not run
     - 0
     - +1.3
     -
     -
     - 9,369, 83.28%
   * - top route 9
     - top_14_link_repeaters
     - first global route of clock tree 17; stopped in its repair
     -
     - -472.9 (before repair)
     - -62,192.0 (before repair)
     - -8.5 (before repair)
     - 13,633
     -
     - 9,369, 83.28%
   * - top clock tree 18
     - top_14_link_repeaters
     - clock tree 17 again, link repeaters moved out of the strips, not repaired after the second move
     - -95.6
     - not run
     - -282.5
     - -11.9
     -
     -
     - 9,425, 83.31%
   * - top route 10
     - top_14_link_repeaters
     - first global route of clock tree 18, repeaters moved out of the strips once more; stopped in its repair
     -
     - -847.6 (before repair)
     - -112,523.3 (before repair)
     - -18.6 (before repair)
     - 16,236
     -
     - 9,425, 83.31%
   * - top clock tree 19
     - top_14_link_repeaters
     - clock tree 18 with the paths through moved repeaters repaired once more
     - -18.5
     - not run
     - -24.0
     - -11.9
     -
     -
     - 9,425, 83.31%
   * - top 16
     - top_14_link_repeaters
     - placement with each lane's stage in a band of its own in its channel
     - -0.3
     - -377.8
     - -0.3
     -
     - 4,539 (estimate)
     -
     - 8,269, 82.87%
   * - top clock tree 20
     - top_14_link_repeaters
     - clock tree of top 16, hold repair (11,553 and 1 in shift); its global route (top route 11) unfinished
     - -46.2
     - not run
     - -111.6
     - +3.3
     -
     -
     - 9,712, 83.41%
   * - slice 13
     - slice_route_12_link_pins
     - slice 12's clean make again, with the same figures to detailed route (0 violations, 1 h 49 min at ten threads), then four ECO rounds (the first changed 50 cells, the others nothing) and finish; SIGNOFF PASS (signoff_07_slice13), and again with the IR check fed at the top's vias (signoff_08_slice13_feeds)
     - +78.6
     - +0.2 at global route; +9.7 extracted
     - 0
     - +1.1 extracted
     - 0
     - 0 after detailed route and ECO
     - 6,551, 49.06% placed; 7,636.7, 53.18% at final
   * - top 17
     - top_15_fence_buffers
     - top 16 placed again against the placed slice 13
     - +9.7
     - -570.9
     - 0
     -
     - 2,632 (estimate)
     -
     - 8,248, 82.87%
   * - top 18
     - top_15_fence_buffers
     - placer's buffers moved into the fences they serve, cfg bits and reset leaves in their channels
     - +75.6
     - -224.9
     - 0
     -
     - 703 (estimate)
     -
     - 8,248, 82.88%
   * - top clock tree 21
     - top_15_fence_buffers
     - clock tree of top 18 built by mistake against the placed slice's views (no tree in them): slices' registers 329.4 ps later than the top's, not used further
     - +12.8
     - not run
     - 0
     - +5.1
     -
     -
     - 9,175, 83.21%
   * - top clock tree 22
     - top_15_fence_buffers
     - clock tree of top 18 against slice clock tree 11's views (the tree of slice 13), hold repair (11,732 and 0 in shift)
     - +10.7
     - not run
     - 0
     - +5.1
     -
     -
     - 9,712, 83.41%
   * - top clock tree 23
     - top_15_fence_buffers
     - clock tree 22's tree, its repairs again with the SDC read once more on the wires' parasitics (10,974 hold buffers, 0 in shift)
     - +11.2
     - not run
     - 0
     - +4.7
     -
     -
     - 83.39%
   * - top route 12
     - top_15_fence_buffers
     - first global route of clock tree 22; still in the router's extra iterations, in a third round, when this round ended (78 min), no figure
     -
     -
     -
     -
     -
     -
     -
   * - top 19
     - top_15_fence_buffers
     - top 18 with a cell tied between two fences joining the one nearest its slice pins
     - +47.9
     - -107.6
     - 0
     -
     - 468 (estimate)
     -
     - 82.85%
   * - top clock tree 24
     - top_16_route_capacity
     - clock tree of top 19 against the finished slice 13's views, hold repair (3,506 and 0 in shift)
     - +20.0
     - not run
     - 0
     - +5.1
     -
     -
     - 9,012, 83.15%
   * - top route 13
     - top_16_route_capacity
     - global route of clock tree 24; its setup repair made no progress in 10 minutes and was stopped
     -
     - -220.1 (before repair)
     - -9,015.0 (before repair)
     - -8.4 (before repair)
     - 394 (M6 364)
     -
     - 83.15%
   * - top route 14
     - top_16_route_capacity
     - global route of clock tree 24 with M6 restored over the slices, accepted; detailed route stopped in its third pass, and again at 80% of its first (20,898 violations, as the first time), for its 578 slew misses
     -
     - +14.2 (-69.8 before repair)
     - 0
     - +4.8
     - 0
     - 32,367 after the first pass, 9,258 after the second
     - 9,017, 83.15%
   * - top route 15
     - top_17_route_slew
     - global route of clock tree 24 with repeaters at 150 um, the resistance-aware router and 40% of M2 in the strips over the slices, accepted (5 slew misses, worst 340.3 ps); detailed route at twelve threads stopped in its third pass, and again at fourteen threads in its tenth (top_18_route_density)
     -
     - +26.7 (+26.7 before repair)
     - 0
     - +5.3
     - 0
     - 37,404 after the first pass, 12,829 after the second, 607 after the ninth
     - 10,280, 83.63%
   * - top 20
     - top_18_route_density
     - top 19 with one site of padding on each side of every cell, in both global placements and every legalization (scratch, not in the flow)
     - +8.7
     - not run
     - 0
     -
     -
     -
     - 8,125, 82.82%
   * - top clock tree 25
     - top_18_route_density
     - clock tree of top 20, padded, hold repair (3,579)
     - +11.7
     - not run
     - 0
     - +5.1
     -
     -
     - 8,967, 83.14%
   * - top route 16
     - top_18_route_density
     - global route of clock tree 25 with the route stage of ``fa41056``, padded; 20 slew misses (worst 428.9 ps); no detailed route
     -
     - +15.3 (+6.2 before repair)
     - 0
     - +5.3
     - 0
     -
     - 10,242, 83.61%
   * - slice 14
     - slice_route_13_repairs
     - the repaired RTL of ``1a00b6f``, a clean make: placement, tree, global route with repair; detailed route at twelve threads stopped in its sixth pass (16,049, 3,924, 3,288, 232 and 75 violations after the first five)
     - +56.6
     - +8.6 at global route (-52.2 before repair)
     - 0
     - -3.5 at global route
     - 0
     - 75 after the fifth pass (stopped)
     - 6,565, 49.04% placed; 7,693.1, 53.32% at global route
   * - top 21
     - slice_route_13_repairs
     - the top with the window between ``clk`` and ``axi_clk``, placed against slice 14's tree-stage views
     - +87.5
     - -116.9
     - 0
     -
     - 477 (estimate, M6 388)
     -
     - 8,277, 82.80%
   * - top clock tree 26
     - slice_route_13_repairs
     - clock tree of top 21 against slice 14's tree-stage views, hold repair (10,872 and 0 in shift); the crossings between the clocks +5.1 ps of hold at FF
     - +11.5
     - not run
     - 0
     - +4.8
     -
     -
     - 9,627, 83.30%
   * - top route 17
     - slice_route_13_repairs
     - global route of clock tree 26 with the route stage of ``fa41056`` (4,765 repeaters at 150 um); its first route was still in its fourth round of ten extra iterations after 81 minutes and was stopped
     -
     - not reached
     -
     -
     - not reached
     -
     - 83.30%
   * - slice 15
     - slice_route_14_threads
     - the repaired RTL, a clean make of ``e0d73cb``: placement, tree, global route, detailed route (four workers) clean after 2 h 30 min, four ECO rounds with twelve (hold -11.5 ps extracted before round 4), finish: +10.6 ps, hold +2.9 ps extracted; no sign-off run yet
     - +56.6
     - +8.6 at global route; extracted -13.5 before ECO round 1, -0.3 before round 2, +6.7 before round 3, +10.6 at finish
     - 0
     - +2.9 extracted at finish
     - 0
     - 0 after the detailed route and every ECO round
     - 6,565, 49.04% placed; 7,693.1, 53.32% at global route; 7,704.5 at finish
   * - top 22
     - slice_route_14_threads
     - the top with the repaired slice, placed against the placed slice 15's views
     - +15.0
     - -174.0
     - 0
     -
     - 422 (estimate, M6 278)
     -
     - 8,267, 82.79%
   * - top clock tree 27
     - slice_route_14_threads
     - trial: clock tree of top 22 against the placed slice 15's ideal-clock views, hold into the slices left out of repair (4,406 hold buffers)
     - +13.7
     - not run
     - 0
     - +5.4
     -
     -
     - 9,162, 83.12%
   * - top route 18
     - slice_route_14_threads
     - trial: global route of clock tree 27 (route stage of ``e0d73cb``), detailed route with eight workers stopped in its second pass (41,550 violations after the first, 39 min 45 s)
     -
     - +10.8 at global route
     - 0
     - +5.0 at global route
     - 0
     - 41,550 after the first pass (stopped)
     - 10,449, 83.60%
   * - slice 15, ECO rounds 5 and 6
     - signoff_09_slice15
     - fifth and sixth ECO rounds on the finish of round 4 (ECO script of ``c83e4eb`` and ``c96a39e``, six workers): two drivers without a wider cell buffered in round 5, the new buffer swapped to SLVT and two hold buffers in round 6; signed off (sign-off 9)
     -
     - extracted -12.3 after round 5, +10.7 at finish after round 6; +8.6 in sign-off
     - 0
     - +4.5 extracted and in sign-off
     - 0
     - 0 after both rounds
     - 7,704.8, 53.37% at finish
   * - top clock tree 28
     - top_19_route_final_views
     - clock tree of top 22 against the views of slice 15 as finished after round 4, with the scripts of ``6d5b22f``; 3,702 hold buffers
     - +12.0
     - not run
     - 0
     - +4.9
     -
     -
     - 9,110.4, 83.11%
   * - top route 19
     - top_19_route_final_views
     - global route of clock tree 28 (route stage of ``702e70d``), detailed route at twelve workers: 748 violations after the first session's 9 passes (1 h 57 min); the second session (route stage of ``2a208ea``) stopped in its 23rd pass at 162, 150 of them beside the slow-tier response pins, and again in its first pass when started anew
     -
     - +0.4 at global route before repair, +12.0 after
     - 0
     - +5.2 at global route
     - 0
     - 748 after the first session, 162 when stopped
     - 10,375.1, 83.58% at global route
   * - top clock tree 29
     - top_19_route_final_views
     - clock tree 28 again on top 22's placement with the tree stage of ``a1c2ff8`` (east hold and port buffers legalized with two empty sites on each side), against slice 15's views after round 6; 3,699 hold buffers
     - +12.0
     - not run
     - 0
     - +4.9
     -
     -
     - 9,110.2, 83.11%
   * - top route 20
     - top_19_route_final_views
     - global route of clock tree 29, detailed route at twelve workers: 1,069 violations after the first session's 9 passes (1 h 51 min), 741 of them beside the slow-tier response pins; second session stopped after its first pass (1,897)
     -
     - +6.0 at global route before repair, +12.0 after
     - 0
     - +5.1 at global route
     - 0
     - 1,069 after the first session
     - 10,374.8, 83.58% at global route
   * - top clock tree 30
     - top_19_route_final_views
     - clock tree 29 with four empty sites on each side of the east hold and port buffers; densest box beside the pins 20.1 signal pins/um2 against 27.3
     - +3.0
     - not run
     - 0
     - +4.9
     - 
     - 
     - 9,110.2, 83.11%
   * - top route 21
     - top_19_route_final_views
     - global route of clock tree 30 (route stage of ``75aabfc``), 15 min 36 s; detailed route at twelve workers: 362 violations after the first session (1 h 35 min), 28 of them at the east edge and 333 in the crossbar core; second session not run
     -
     - -4.8 at global route before repair, +16.3 after
     - 0
     - +5.1 at global route
     - 0
     - 362 after the first session
     - 10,374.7, 83.58% at global route

The top lanes runs were made with the crossbar-lanes RTL and flow of branch ``crossbar-lanes-routed`` (top_09), which is not in this line's RTL.

For top clock trees 1 to 4 and top route 1, hold is the FF figure with the slice inputs left out (top_05), and every top figure rests on the placed slice's ideal-clock view. Top 9, top clock tree 5 and top route 2 were built against the views of slice clock tree 6 (``SLICE_VIEW_STAGE=cts``), and top route 2 was finished with the views and GDS of slice route 4.
Slice 8, clock tree 6 and route 4 ran the flow scripts of commit ``873d714`` (the views written from them used ``flow/views.tcl`` of ``5fd7b76``), and top 9, clock tree 5 and route 2 those of ``5fd7b76``. The top's finish was run with its recipe's command directly, so that make would not rebuild the top against the slice's newer views.
Top 10 was placed against the views of the placed slice 9 and its clock trees 8 and 9 built against those of slice clock tree 7 (``SLICE_VIEW_STAGE=cts``), at six threads, from the synthesized netlist of top 9 (``-o``); both ran the scripts of branch ``top-s6`` (commit ``c80a962``, whose tree scripts are those of ``9ae99bb`` on this line), clock tree 8 with ``scan_clock_groups`` set to 1 and clock tree 9 with 0 as committed.
Slice ECO 4 kept the first two ECO rounds of slice ECO 3 and ran its third with the scripts of ``b3f616c``; slice ECO 5 kept those three and ran its fourth with the scripts of ``1d2f207`` (``make -o`` on the round before; slice_route_09).
Top route 4 was routed from top clock tree 9 with the scripts of ``a8c55e7`` at eight threads, in a build folder of its own, and finished with the views and GDS of slice ECO 4 (top_11_route).
Top clock trees 6 and 7 and top route 3 started from the stitched top 9 with the tree scripts of ``bed7058`` (one hold pass) against the views and GDS of slice route 4, at eight threads; make ran them with the slice's views and the lost placement checkpoint marked old (``-o``).

Slice run 5 was made twice from the floorplan on, and gave the same figures both times.
The top's utilization includes the eight slices, which take 83% of its core.
Slice 10 to slice ECO 6 ran in the main build folder from the synthesized netlist of the first pass (``-o``), at four threads and eight for detailed routing (slice_route_10_outline).
Top 11, top clock tree 10 and top route 5 ran in a build folder of their own from the synthesized netlist of top 9 (``-o``), against the views of the placed slice 10 (placement) and of slice clock tree 8 (``SLICE_VIEW_STAGE=cts``, the tree), at four threads, with the flow of ``a1ee5d7`` before its commit; clock tree 10's scan stage was the location-order one, before ``0122527`` (top_12_east_region).
Slice 11 ran ``make final-slice`` in a clean clone from an empty build folder with the scripts of ``1a09a0d`` (the first attempt, at ``f9ac07f``, stopped at the global route), at four threads and eight for detailed routing (slice_route_11_clean_make).
Tops 12 to 14, top clock trees 11 to 13 and top routes 6 and 7 ran in build folders of their own from the synthesized netlist of top 9 (``-o``), against the views of slice ECO 6 (up to clock tree 12 with the FF view that had no arcs, from clock tree 13 on with the views written again and checked), at four threads, with the flow of ``f9ac07f`` and the floorplan and settings of ``4868df9`` before its commit (top 12 and 13 with that commit's earlier rules, top route 6 with the route stage of ``1a09a0d``); their estimates' overflow is that of the placement's routing estimate, which derates every layer by 25% (top_13_cell_homes).
Top clock trees 14 to 16 and top route 8 ran the same way, with the tree script of ``4a42299`` and the changes that ``6a4b413`` (clock trees 15 and 16) and ``0926244`` (clock tree 16) then committed; top route 8 and slice 11's first ECO round were cut off when the machine was shut down, and their build folders were lost with it.
Slice 12 ran ``make final-slice`` in a clean clone from an empty build folder with the scripts of ``6f4a3f7`` (the first attempt, at ``fe28815``, stopped at placement), at four threads and ten for detailed routing (slice_route_12_link_pins).
Top 15, top clock trees 17 to 19 and top routes 9 and 10 ran in build folders of their own from a top netlist synthesized in the same session, against the views of the placed slice 12 (placement) and of its clock tree (the trees), at four threads, with the scripts of ``6f4a3f7``, clock tree 18 and route 10 with those of ``9e6aab4`` and clock tree 19 with those of ``bf39863``, and top 16 and its clock tree 20 with those of ``27336a0`` from the same netlist and views (top_14_link_repeaters).
Slice 13 ran ``make final-slice`` in a clean clone from an empty build folder with the scripts of ``937833f``, at four threads and ten for detailed routing, after the machine had been replaced; it repeats slice 12 figure for figure to its first ECO round (slice_route_12_link_pins).
Tops 17 to 19 and top clock trees 21 and 22 ran in build folders of their own from a top netlist synthesized in the same session, against the views of the placed slice 13 (placement) and of slice clock tree 11, slice 13's tree (clock tree 22), at four threads: top 17 with the scripts of ``937833f``, top 18 and its trees with those of ``2ce612a`` (its placement with the scan enable's case analysis unconditional, the same for the top), and top 19 with those of ``3923dab``; top clock tree 23 reran clock tree 22's repair stage with the scripts of ``37ee0dc`` (top_15_fence_buffers).
Top clock tree 24 and top routes 13 and 14 ran in a build folder of their own on top 19's placement, against the views of the finished slice 13 (``make views-slice`` in slice 13's build folder), at four threads, the tree with the scripts of ``b2e3831`` and the global routes with the route stage of ``b2e3831`` (top route 13) and of ``05b6761`` before its commit (top route 14), whose detailed route ran at twelve threads with ``make route-top``; the other global routes in top_16_route_capacity ran a copy of the route stage without its repair (top_16_route_capacity).
Top route 15 ran in the same build folder with the route stage of ``fa41056`` (``make route-top`` with the tree and earlier stages marked old, ``-o``), its global route at four threads and its detailed route at twelve; the other global routes in top_17_route_slew ran a copy of the route stage up to its repair at two threads (top_17_route_slew).
Top route 15's detailed route ran a second time from its saved global route at fourteen threads, and top 20, top clock tree 25 and top route 16 ran a scratch copy of the scripts of ``fa41056`` with cell padding added, from top 19's floorplan and power grid, at four threads beside it (top_18_route_density).
Slice 14 ran ``make final-slice DR_THREADS=12`` in a clean clone of ``1a00b6f`` from an empty build folder, at four threads and twelve for detailed routing, after the machine had been replaced; top 21, top clock tree 26 and top route 17 ran in a clone of ``e3327f4`` with the slice's build folder linked in and its stages marked old (``-o``), against the views of slice 14's tree (``SLICE_VIEW_STAGE=cts``), at four threads and low priority beside it (slice_route_13_repairs).
Slice 15 ran ``make final-slice DR_THREADS=12`` in a clean clone of ``e0d73cb`` from an empty build folder, at four threads, after the machine had been replaced; its make was started again after the detailed route with the makefile of ``702e70d``, so its ECO routes ran twelve workers, and its ECO rounds 3 and 4 ran the ECO script of ``7896ed7`` and ``8c56c95`` (slice_route_14_threads). Top 22 ran in a clone of ``e0d73cb`` with the placed slice 15 linked in (``-o``), against its views (``SLICE_VIEW_STAGE=place``), at four threads; top clock tree 27 and top route 18 ran on a copy of top 22's build folder with the scripts of ``e0d73cb``, the route's global stage with ``ACCEPT_GLOBAL_ROUTE=1`` and its detailed route (``route_partial``) with the makefile of ``702e70d`` at eight workers.
Slice 15's ECO rounds 5 and 6 ran ``make`` in slice 15's clone with the rounds before marked old (``-o``), at six workers beside the top's detailed route (signoff_09_slice15). Top clock tree 28 and top route 19 ran in a clone of ``6d5b22f`` (whose top stages are those of ``702e70d``) with top 22's build folder linked in and its earlier stages marked old (``-o``), against the views of slice 15 as finished after its fourth ECO round (``make views-slice`` in slice 15's build folder), at four threads and twelve workers for the detailed route, whose second session ran the route stage of ``2a208ea``; the slice's final views and GDS were then copied into that build folder for the top's ECO rounds and finish (top_19_route_final_views).
Top clock tree 29 and top route 20 ran in a build folder of their own with top 22's synthesis, floorplan, grid, placement and scan stage copied in (``-o``), against slice 15's views after round 6, in a clone of ``e3bfdbb`` with the tree stage of ``a1c2ff8`` before its commit (the same content), at four threads and twelve workers for the detailed route; top clock tree 30 and top route 21 the same way from the same copied stages, in a clone of ``75aabfc`` with ``east_buffer_padding`` set to 4 (top_19_route_final_views).
Every detailed route and ECO route before ``702e70d`` ran with four workers, whatever thread count the runs and records give for it, since ``flow/common.tcl`` set the session's threads from ``THREADS`` (4) after the command line's ``-threads``.
The pictures runs/remap_slice_place.png and runs/remap_engine_place.png show slice 10 and top 16, runs/remap_slice_route.png the finished slice 15, and runs/remap_engine_route.png the finished top route 4, drawn by scripts/layout_picture.py from their DEFs.
Cells with a unit name are coloured by unit, and gates without one are grey.
