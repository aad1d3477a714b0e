# Memory-tier remap engine

The remap engine makes each HBM3 channel of a server processor a 4-way set-associative cache of 64-byte lines in front of the DDR5 slow tier.
One block serves eight channels: eight identical hardened slices (`remap_slice`, one per channel, with a tag cache, way predictor, miss-status table and fill and victim buffers on five SRAM macros) in one row under the top level `remap_engine`, which holds the crossbar to two 256-bit slow-tier ports, the AXI4-Lite register port and the reset distribution.
It is built on ASAP7 with the restricted, yield-approved cell list at 800 MHz.

![Placed top](runs/remap_engine_place.png)

The picture is the placed top of run top 16 in `runs/runs.rst`, drawn by `scripts/layout_picture.py` (`make pictures`) at commit `27336a0`: the eight slices (grey) in one row, the crossbar core in the 70 um east region, and the link stages in channels 1, 3 and 5, each lane's stage in a band of its own. The finished slice 13 is in `runs/remap_slice_route.png` (drawn from its final DEF at commit `626f02f`), and the last routed top (top route 4, on the first pass's floorplan) in `runs/remap_engine_route.png`.

**Status: slice 15, built from the repaired RTL of `1a00b6f`, is signed off: SIGNOFF PASS in its whole run with `--record` after ECO rounds 5 and 6 (setup +8.6 ps, hold +4.5 ps, clock slew 52.9 ps at TT, IR drop 0.33%, runs/signoff_09_slice15.rst). Its first sign-off run, after four rounds, failed electrical on two drivers without a wider cell (an OAI22x1 40 um from its load, a BUFx24 30 to 37 um from its far loads; up to 346.6 ps of slew against 320); the ECO stage now buffers such a driver halfway to its listed loads, and a sixth round repairs the new buffers on their own routes. The picture runs/remap_slice_route.png is now the finished slice 15. The top is not signed off: top clock tree 28 and top route 19 were built on top 22's placement against the finished slice 15's views (after the tree +12.0 ps, hold +4.9 ps; global route without overflow, +12.0 ps and hold +5.2 ps after repair), and its detailed route at twelve workers left 748 violations after its first session of 9 passes (1 h 57 min). Its second session stopped at once with DRT-1231 on a pin met on a gcell edge; since `2a208ea` it reroutes those nets (188) first, and it had reached 162 violations in its 23rd pass when this round ended, so the top has no finished route, ECO, GDS or sign-off yet. Slice 13, built from the RTL before the repairs, was signed off too (runs/signoff_07_slice13.rst, runs/signoff_08_slice13_feeds.rst).**

The repairs (runs/slice_route_13_repairs.rst): a request directly behind a recency-only update of its own set now takes the new recency order instead of writing the stale one over it; admission to a tag bank reserves a write-back buffer row for each request in flight to it, so no recency update is dropped at a full buffer; every row change, recency alone included, marks the tag-cache slot dirty, so the order reaches HBM3; and a partner's two-beat message (HBM3 read data for the mesh, a mesh write for HBM3) is passed on only once both beats are in, so a partner that enters its reset between the beats cannot put a stale beat on the other partner's pins. The bench run `recency_and_cut_messages` fails on the RTL before `1a00b6f` in all six of its checks and passes on it. The top's constraints now bound the skew between the `clk` and `axi_clk` pins to 25 ps either way at SS and FF (doc/integration.rst, Clocks), as uncertainty between the two clocks, held by `make axi-clock-window`; on top clock tree 26 (top 21's tree, against slice 14's tree-stage views, placement parasitics) the crossings meet hold with +5.1 ps at FF after repair.

Of the RTL before the repairs: slice 13 is a clean `make final-slice` (scripts of `937833f`, the slice's of `6f4a3f7`) from an empty build folder: placed +78.6 ps, tree +11.9 ps, global route without overflow, detailed route with 0 violations, and after its first ECO round +9.7 ps of setup and +1.1 ps of hold on the extracted parasitics, with no change in rounds 2 to 4, 53.18% utilization at final and its port registers within 24.3 ps of its mean at SS (runs/slice_route_12_link_pins.rst). The top now routes globally without overflow and with 5 slew misses left (top route 15, runs/top_17_route_slew.rst). Its global routes had overflowed over slices 5 to 7 on every floorplan, because the global router halves M6 wherever M5 below it is obstructed, which is all of every slice, and M6 is the only horizontal layer there; the route stage now gives M6 its room back over the slices, and the same tree's route went from 394 overflowing edges and -220.1 ps before repair in 15 minutes to none and -69.8 ps in 3 minutes, +14.2 ps of setup and +4.8 ps of hold after repair. That route still had 578 pins over the slew limit, long link runs that the router took on M2 along the strips; with repeaters at 150 um before the route, the router weighing each layer's resistance and 40% of M2 kept in the strips over the slices (`fa41056`), the same tree's route (top route 15) has 5 such pins (worst 340.3 ps), +26.7 ps of setup before any repair and +5.3 ps of hold after 7 hold buffers. The tree under it (top clock tree 24, top 19's placement) is the first built against the finished slice's views: the tree-stage views had put the slices' registers 20.7 ps later at SS than the finished slice, and hold padding fell from 10,974 buffers to 3,506. Top route 15's detailed route ran again from its saved global route, at fourteen threads: 37,404 violations after the first pass, 12,829 after the second (1 h 38 min each), 3,259 after the fourth, 607 after the ninth (4 h 56 min in) and 347 after the twelfth, most on M2 to M4 among the cells; it was stopped in its thirteenth pass when this round ended, so the top has no finished route and no extracted figure yet. Carried on at that rate it would need about six and a half hours, more than a run can have before it must stop, so the route stage now runs the top's detailed route in two sessions, each a make stage with its own database (`90f269b`, runs/top_18_route_density.rst). The top's last whole sign-off run is that of top route 4 on the first pass's floorplan (SIGNOFF FAIL, runs/signoff_05_eco_rounds.rst), and every miss of it stands in `signoff/pending`.

**RTL freeze** was declared at commit `e8abfa0`. The RTL changed once after it, at `1a00b6f`, for the three faults above, each shown by a bench case that fails before the change. Coverage runs in CI, and a later RTL change needs a reason from a report, a review or a failing test. A crossbar-only bench that reported 21 errors on slice 0's streamed reads was itself wrong, not the crossbar (doc/testbench.rst), so the RTL did not change. The crossbar lanes, weighed against the routed top's overflow, were judged at global route and stayed off the RTL (runs/top_09_crossbar_lanes.rst).

## Targets and measured results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS_restricted, slice | 1.25 ns | +9.7 ps in sign-off and in the flow's extraction | slice 13, sign-off 7 (RTL before `1a00b6f`) | met before the repairs; open for slice 15 |
| core clock at SS_restricted, top | 1.25 ns | +26.7 ps on the global route before and after its repair (top route 14: -69.8 ps before repair, +14.2 ps after), +20.0 ps after the tree and hold repair on placement parasitics; top 19 placed at +47.9 ps; -1,807.8 ps in the last sign-off run | top route 15, top route 14, top clock tree 24, top 19; top route 4 | open |
| hold at FF_restricted, slice | no violation | +1.1 ps in sign-off and extracted | slice 13, sign-off 7 (RTL before `1a00b6f`) | met before the repairs; open for slice 15 |
| hold, top | no violation | +5.3 ps on the global route (7 buffers added there), +5.1 ps in both modes after the tree (3,506 buffers); -494.5 ps at SS, -517.1 ps at FF in the last sign-off run | top route 15, top clock tree 24; top route 4 | open |
| routing, slice | no DRC beyond a stock block's | 0 router violations; sign-off LVS, routing and DRC pass | slice 13, sign-off 7 (RTL before `1a00b6f`) | met before the repairs; open for slice 15 |
| routing, top | no DRC beyond a stock block's | global route without overflow (394 overflowing edges, 364 on M6, before M6 was given back over the slices); detailed route 607 router violations after 9 of its 30 passes (4 h 56 min) and 347 after 12, stopped there; 161,922 router violations and 1,437 LVS shorts in the last sign-off run | top route 15; top route 13; top route 4 | open |
| clock slew at TT, slice | 60 ps | 41.1 ps from the tree (no clock driver changed by the ECO rounds) | slice 13, sign-off 7 (RTL before `1a00b6f`) | met before the repairs; open for slice 15 |
| slice port registers | within 45 ps of the slice's mean (plan), 62.5 ps (sign-off) | 24.3 ps at SS, 13.6 ps at FF (`make clock-report-slice`); 24.3 ps port skew in sign-off | slice 13, sign-off 7 (RTL before `1a00b6f`) | met before the repairs; open for slice 15 |
| top clock | slices' pins within 10 ps, top's register mean within 10 ps of the slices', at SS and FF; about 600 ps to a slice pin; 60 ps slew at TT | on placement parasitics (`scripts/clock_report.py`, which counts them as missed until extracted): slices' pins within 1.2 ps (SS) and 1.1 ps (FF) of their mean, the slices' registers 0.7 ps after (SS) and 8.3 ps before (FF) the top's mean, 448.6 ps to a slice pin, clock slew at most 61.3 ps at TT (one pin over 60 ps); extracted figures need a routed top | top clock tree 24 | open |
| slice clock insertion delay |  | 311.0 ps SS, 180.6 ps FF (extracted) | slice 13 | measured |
| top clock insertion delay |  | 757.7 ps SS, 461.4 ps FF after the tree on placement parasitics | top clock tree 24 | measured |
| hit throughput, one slice | at least 25.6 GB/s | 25.6 GB/s (`bench_hit_gbps`) | CI of `d866dd7` | met |
| hit issue latency | at most 4 cycles | 3 cycles (`bench_hit_issue_cycles`) | CI of `d866dd7` | met |
| `clk` to `axi_clk` pin skew | 25 ps either way at SS and FF (integration notes) | every crossing check carries the window (`make axi-clock-window` on the synthesized top); after the tree, crossings' hold +5.1 ps (FF) and +53.1 ps (SS), setup +287.5 ps or more, on placement parasitics | top clock tree 26 | open until the top is signed off |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 30/30 and 19/20; top 29/30 and 18/20 (RTL of `1a00b6f`) | CI of `d866dd7` | met |
| coverage | 90% of lines and branches | slice 900/900 lines and 361/361 branches; top 1196/1196 lines, 483/483 branches (RTL of `1a00b6f`) | CI of `d866dd7` | met |
| withdrawn cells | none at either level | 0 in slice 13's netlists and DEFs from synthesis to final; 0 in every netlist of top route 4 | `scripts/cell_report.py` | met |
| SLVT share | at most 28% at each level | slice 3.2% (slice 13), top 1.9% (top route 4) | `scripts/cell_report.py` | met |
| partition utilization | 53% | 53.18% at final | slice 13, `check_floorplan.py --stage final` | met |
| slice die area (goal) | 26,600 to 28,000 um2 | 26,679 um2 (153.198 x 174.15 um) | slice 13, sign-off goals | met |
| top channels | at most 12 um between and along the slices | 11.66 um widest (west channel), 10.10 um between slices, 10.80 um strips; east region 69.98 um, read as the top's logic area and not a channel | top 14, `check_floorplan.py` | met on the placed top |
| east region density | at most 60% | 42.7% placed, 47.9% after the tree and hold repair | top 14, top clock tree 13 | met so far |
| static IR drop | 1% slice, 2% top | slice 0.33% (2.28 mV) fed where the top's vias land (0.31% fed over its whole pins in sign-off 7); top VSS 30.6% in top route 4 | slice 13, sign-off 8; top route 4 | slice met, top open |
| slice size (estimate) | about 25,000 cells | 37,910 synthesized at `MISS_ENTRIES` 12 after the repairs (37,706 before them, 34,290 logic cells by the size check, whose bar is 75,000) | `make synth` | estimate exceeded, see below |
| top size (estimate) | about 16,000 cells | 28,733 synthesized after the repairs (28,725 before them, 25,549 logic cells by the size check, bar 48,000) | `make synth` | estimate exceeded, see below |

Slice figures come from slice 13, a clean `make final-slice` at commit `937833f` (the slice's scripts are those of `6f4a3f7`; the later commits change only the top's branches of the shared scripts), and its whole sign-off runs with `--record` in the same clone, at `937833f` and, with the IR check fed at the top's vias, at `77024cc` (runs/slice_route_12_link_pins.rst, runs/signoff_07_slice13.rst, runs/signoff_08_slice13_feeds.rst). Top figures come from top 19 (placed against the views of the placed slice 13, runs/top_15_fence_buffers.rst), top clock tree 24 and top routes 13 to 15, built against the views of the finished slice 13 (runs/top_16_route_capacity.rst, runs/top_17_route_slew.rst, runs/top_18_route_density.rst), at the commits that runs/runs.rst gives for each; the top's sign-off figures are still those of its whole run on top route 4 at commit `1d2f207` (runs/signoff_05_eco_rounds.rst). Mutant, coverage and bench figures come from the CI run of commit `d866dd7` (RTL of `1a00b6f`). Slice 14, top 21 and top clock tree 26 (runs/slice_route_13_repairs.rst), and slice 15 and top 22 (runs/slice_route_14_threads.rst) are the repaired RTL's layouts so far; every other layout figure here is of the RTL before the repairs. Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## Closed and open

Closed:

- Specification (`doc/specification.rst`, with the slice outline rederived for 53% on the finished area, the top's east region and the reading of the 12 um channel limit), interface (`doc/interface.rst`, with what every output register does while valid is low and during reset), integration notes as the hand-off document (`doc/integration.rst`, figures of the top still to come from its signed-off run) and the review table (`doc/design_review.rst`: every finding DR-1 to DR-18 with its test or run, where DR-16 and DR-17 wait for a routed top on the new floorplan, the lesser faults and the six second-review cases).
- Two Murphi models (`make model`, outside CI), which found CE-1 to CE-5; each is a rule in the specification and a bench case.
- Full-size RTL of both levels, frozen; the self-checking testbench with the reference model, every run passing at both levels, mutants and coverage over their bars, all in CI. The crossbar-only bench's 21 errors on slice 0 are settled: that bench kept a read open until its fill reached the slice, which the specification does not do (doc/testbench.rst).
- The slice, signed off as the current scripts build it: SIGNOFF PASS on slice 13, a clean `make final-slice` with every ECO round, in its whole sign-off run with `--record` (runs/signoff_07_slice13.rst), every check of both modes at all three corners, the die-area goal included: setup +9.7 ps, hold +1.1 ps, clock slew 41.1 ps at TT, IR drop 0.31%. Its whole sign-off ran again at `77024cc` with the IR check fed only where the top's stacked vias land on its M5 supply pins (464 points a net, every 10.8 um along each strap, generated from the top's grid by `scripts/slice_feed_points.tcl` and held to it by `make slice-feeds-check`), so that the drop along the straps counts (review finding L-2): SIGNOFF PASS again, 0.33% (runs/signoff_08_slice13_feeds.rst). The outline of 645 rows is sized from the scan netlist with the measured 19% growth, every slice budget holds the 20 ps gap of the two means, clock clusters of 16 sinks within 30 um give the clock slew from the tree, the global route repairs on the full route, and an ECO round that starts inside its targets keeps the routed database (runs/slice_route_10_outline.rst). The earlier pass, slice ECO 6 on the previous pin placement, read SIGNOFF PASS too (runs/signoff_06_new_outline.rst).
- Pins on the slice's M5 edges keep the wide-metal spacing from every strap; each ECO round moves a pin that does not (ten on slice route 6).
- The top's floorplan: a 70 um east region fenced for the crossbar core, register block and bridge, link and `cfg` stages fenced in their channels, scan ports beside the logic they thread, clocks between slices 3 and 4, an H-tree with a branch to the east region and a double-width rule on its trunk (runs/top_12_east_region.rst), judged at placement and after the tree.
- The top's logic between fences joins the fence that most of its nets reach, and the east ports' buffers have a strip beside their pins (top 14): placed setup went from -1,265.7 ps to +13.3 ps and the routing estimate's overflow from 646,881 to 6,876, judged against two other rules (runs/top_13_cell_homes.rst). The hold padding after the tree fell to 3,849 buffers on whole slice views.
- The top's scan chains in runs by clock group with lock-up latches, checked by the scan shift check on the placed top, and hold repair in shift at the tree stage (flow/scan.tcl, flow/top/shift_hold.tcl).
- Restricted library script, synthesis, SDC by level and mode, floorplan, power grid, placement, scan stitching, clock trees, routing, fill, extraction and GDS of both levels, and the views of the slice for the top, written one corner a session, with the slice's mean register arrival beside them.
- The hand-off views of the slice remade from slice 13 (`make handoff-slice` in slice 13's clone of `937833f`: GDS, database, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes, cell report, restricted-library script and its list of withdrawn cells) in `build/handoff/remap_slice`; the top's are still those of top route 3 and were lost with their build folder. No hand-off view is committed.
- The project's own checks, each seen to fail on a bad input in `make script-tests` (60 cases): the four-state reset check now also runs with the reset tree asserted at start, so a flop whose only reset comes through the distributed reset is seen; the flow's stop checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an open supply) each fail on a small bad case; the floorplan check holds the channels and reports the east region; the clock report holds the block-wide clock targets; the scan shift check simulates lock-up latches; every partition view is read back as it is written and must carry timing arcs, and clock tree arcs after the tree (`scripts/check_view.py`).
- The project's scripts on slice 13's final databases: floorplan check at final (passes, 53.18%), cell report (0 withdrawn, SLVT 3.2%), clock report (port registers within 24.3 ps of the mean at SS and 13.6 ps at FF, against the plan's 45 ps: met).
- Make stages rerun when the content of their sources changes, not their dates (`mk/content.mk`).
- The three RTL repairs of `1a00b6f` with the bench run `recency_and_cut_messages`, whose six checks fail before them; the specification's admission, write-back buffer, wait-reason and HBM3 response paragraphs state the repaired design. Mutants and coverage ran again on the repaired RTL (CI of `d866dd7`): 30/30 and 19/20 on the slice, 29/30 and 18/20 on the top, every line and branch covered. A branch that the new timing no longer reached (a victim read waiting for an HBM3 request credit) has its own case at the end of the `credits` run.
- The window for the skew between the `clk` and `axi_clk` pins: 25 ps either way at SS and FF, derived in doc/integration.rst, carried in both modes' SDC as uncertainty between the two clocks, and held by `make axi-clock-window` (`scripts/axi_clock_window.tcl`, a sign-off step and four cases of `make script-tests`).
- Seven open points of the interface specification and the specification settled (a dropped register write, unused write bits, `IDLE` during a clear, the bridge's one transfer and its choice between a read and a write, the tag field of a write-back, merged reads of an entry).

Open:

- Slice 15, the repaired RTL's slice (runs/slice_route_14_threads.rst), a clean `make final-slice` of `e0d73cb`: it repeated slice 14 to the global route (placed +56.6 ps, tree +14.5 ps, global route without overflow, +8.6 ps and hold -3.5 ps after repair), and its detailed route ended with no violation after 2 h 30 min with four workers. Its ECO rounds ran with twelve: extracted -13.5 ps before round 1, -0.3 ps before round 2 and +6.7 ps (hold +4.1 ps) before round 3. Sixteen flops of two predictor buffer entries read 64.0 to 65.0 ps of clock slew at TT in every round, against 60 ps, because the tree left their leaf drivers 74 um away; two sizing steps did not help, and since `7896ed7` and `8c56c95` the ECO stage moves such a driver to its flops instead. Round 3 moved one of the two, whose flops then read under 57 ps, and round 4 the other, with hold repaired from -11.5 ps extracted to +3.4 ps on kept wires; round 4 routed clean, and the finish reads +10.6 ps of setup and +2.9 ps of hold on its own extraction. The slice's sign-off run had not been made when this round ended, so the slice figures in the table are still slice 13's. Slice 14's slow detailed route (61 and 84 minutes for its first two passes) was four workers on a busier machine, not the netlist.
- The top with the repaired slice: top 22 is placed against the placed slice 15's views (+15.0 ps; the placement's routing estimate -174.0 ps with 422 overflowing edges, the estimate without the route stage's M6 correction). Its tree waits for the finished slice's views: tree-stage views had given top clock tree 26 10,872 hold buffers and a global route (top route 17) that did not converge. Top clock tree 27 and top route 18 were a trial on the same placement against the placed slice's views, with hold into the slices left out of repair as for any ideal-clock view: global route without overflow, +10.8 ps and hold +5.0 ps, and a detailed route with eight workers whose first pass left 41,550 violations in 39 min 45 s; it was stopped in its second pass, since its memory (22.6 GB) and the slice's ECO route together left under 5 GB free. Every other top figure below is of the RTL before the repairs. The `clk` to `axi_clk` window is therefore met on placement parasitics only (top clock tree 26) and is not signed off.
- A mesh write cut between its flits can reach the HBM3 pins before the block's reset only if the mesh stop enters its reset at least three cycles before `rst_n` falls, since a write's second beat leaves seven cycles after its first arrives; the integration notes bound a partner's reset entry only from above, so the case (and the repair) covers that early entry.

- The top's detailed route on the new floorplan: top route 15, from a global route without overflow, went from 37,404 violations after the first pass to 12,829 after the second (7,334 on M2 and M3 and 3,468 on M4, most of them end-of-line keep-outs, shorts and spacing among the cells, 361 on M6), 3,259 after the fourth, 607 after the ninth and 347 after the twelfth, with four workers (it was started at fourteen threads, which the flow then overrode), and was stopped in its thirteenth pass, 5 h 41 min in, so that this round could end; its database is lost and the stage must run again from the saved global route (runs/top_18_route_density.rst). Each pass from the eighth on takes 5 to 16 minutes for 13 to 24% of what is left, so the whole route needed six and a half hours or more with four workers; with eight, top route 18's first pass took 39 min 45 s against that route's 1 h 38 min. The route stage therefore routes 9 passes in a first session, saves `route_partial.odb` with the router's markers after each pass, and continues from it in a second (`90f269b`); the second session has not run, and whether it keeps the first's routes and works mostly on what is left, as the router appears to do in the slice's ECO rounds, is not known. An ECO round's route also goes over the whole die, so each top ECO round will take hours.
- Where the router spends its time: its first pass took 7 to 19 minutes on each tenth of its workers that brought thousands of violations and 3 to 10 on the others; where the violations stand was not written (the first session of the new stage writes the markers after each pass). The cells crowd in the lane bands of the link-stage channels (a 5 um tile at 1.04 of its area after the tree), in the east region (52 tiles over 70% after the tree, up to 21 signal pins per um2) and, after the route stage's repair, in the strips, where 3,698 of its 4,693 BUFx12f and BUFx16f repeaters stand in clusters of 300 to 400 half-way across each slice; those repeaters split the links and brought the slew misses down, and `move_strip_repeaters` does not move them, since they stand over the slices when it looks (runs/top_18_route_density.rst, `scripts/tile_density.tcl`). One site of cell padding in placement and every legalization (top 20, top clock tree 25, top route 16) halved the east region's tiles over 80% and emptied the strips' but cost 11 ps of setup and 15 more slew misses at global route; its effect on the router was not run, so it is not in the flow.
- Earlier: top route 14 had gone from 32,367 to 9,258 before it was stopped the same way (runs/top_17_route_slew.rst). Every global route of the top before top route 14 overflowed over slices 5 to 7 (2,169 edges on top route 7, 16,236 on top route 10, 394 on top route 13), and the placement's routing estimate showed the same. The cause was the global router's own model: it halves a layer's capacity wherever the layer below is obstructed and the layer's vias are wide, and M6 meets that rule over the slices' M5 obstruction, so over every slice it counted half of the only horizontal layer, although no signal via goes below M6 there. Since `05b6761` the route stage raises M6 by 0.9 and cuts it by half again outside the slices (runs/top_16_route_capacity.rst). The placement's estimate (`flow/place.tcl`) still routes without that correction, so the overflow figures of tops 14 to 19 overstate their congestion. Three other ideas were judged on the same tree and did not help: CUGR (8,988 nets with overflow), slew and capacitance margins ahead of the route (467 edges, 4,437 more buffers), 50 router passes (cut off after 64 minutes), and removing every other M8 strap pair, whose via stacks take two M6 rows in every 10.8 um over a slice (281 edges against 384, 1.2% more M6).
- The top's slew and setup on the global route: top route 14's parasitics showed 578 pins over the 320 ps slew limit (up to 545.8 ps), link runs of 160 to 245 um that the router took on M2 along the strips instead of M6 over the slices, and -69.8 ps of setup before repair. Since `fa41056` the route stage spaces repeaters at 150 um before the route (4,693 repeaters on that tree), routes with `global_route -resistance_aware` and keeps 40% of M2 in the strips over the slices; top route 15, on the same tree, has 5 pins over the limit (worst 340.3 ps at `wire46825/A`) and +26.7 ps of setup before repair, at the cost of 16% more global-route wire and a router time of 22 minutes instead of 3 (runs/top_17_route_slew.rst). Each part alone was judged too and left more misses. The 5 pins are left to the ECO stage's driver sizing; the top's ECO stage (`make eco-top`) has not run on a routed top of this floorplan. The strip's M2 cut of 0.6 was the only value tried.
- The top's clock targets on extracted parasitics wait for a routed top. On placement parasitics after top clock tree 24 the slices' pins lie within 1.2 ps (SS) and 1.1 ps (FF) of their mean and the register means 0.7 ps (SS) and 8.3 ps (FF) apart, within their 10 ps; a slice pin is 448.6 ps from the clock port; one register clock pin of 11,962 reads 61.3 ps of clock slew at TT, over the 60 ps limit (`rsp_valid_out` of lane 0's stage 2). The top's own registers spread from 715.1 to 830.6 ps at SS, the late end being the port engines' beat registers behind their clock gate.
- The top holds the GDS of slice ECO 4 in top route 4, whose outline is no longer the slice's, so its levels check finds no passing slice run on its GDS.
- The slice's FF view written from slice ECO 6 had its 1,355 pins and no timing arc, in the build and in the hand-off, so the tops built on it (tops 12 to 14, top clock trees 11 and 12) saw no slice pin at FF, and hold misses that a whole view does not show appeared: on the same placement, 5,077 endpoints missed hold before repair on clock tree 12 and 685 on clock tree 13, and none of the 4,700 port-to-slice feedthroughs that missed on clock tree 11 misses on clock tree 13. Written again from the same database it carries all 2,012 arcs, and `flow/views.tcl` now stops on a view without arcs (`scripts/check_view.py`); why the first view came out empty was not found.
- The hold padding at the top's tree: built against the views of slice 13's tree stage (top clock trees 22 and 23), 4,479 to 5,028 endpoints were under the 5 ps margin before repair and 10,974 to 11,732 buffers were inserted; those views put the slices' registers 20.7 ps later at SS and 9.1 ps at FF than the finished slice does. Against the finished slice's views (top clock tree 24) 695 endpoints were under the margin and 3,506 buffers went in. Every die input has a zero minimum delay at the top's mean, so what is left is the 5% derate on the top's 750 ps of clock tree and the port engines' late beat registers (about -86 ps on the slow-tier response inputs on clock tree 22), which the tree does not yet balance to the mean.
- Slice ECO 6 ran its global route in two steps (the stage, then the rejected route rerouted by hand) and its first ECO round before the pin step was committed, and its build folder and those of slices 11 and 12 were lost when the machine was shut down or replaced. Slice 13 is the clean `make final-slice` of the current scripts with the link pins spread, to the end: its first ECO round took it from -39.2 ps extracted to +9.7 ps and +1.1 ps of hold, and rounds 2 to 4 changed nothing (runs/slice_route_12_link_pins.rst); its whole sign-off run is in runs/signoff_07_slice13.rst. Its views for the top (`make views-slice`, from the finished slice) were written at the end of this round, each read back with its 2,012 timing groups, in its build folder; no top has been built on them yet, and its hand-off views have not been made.
- Scan chain 8 runs by clock group with lock-up latches in every tree since top clock tree 11, and hold in shift is repaired at the tree (+5.0 ps in shift). Its order puts some group changes 170 to 365 um apart; since top clock tree 16 the tree script moves such a latch beside the flop after it and clocks it from that flop's clock, which closed the two latch paths (setup -27.9 ps left, on a `cfg` wire the last legalization lengthened), with the scan shift check passing on that tree's netlist. No route has been run from clock tree 16.
- Flat timing across the hierarchy, the project's scripts on the final databases of both levels, and the review findings DR-15 to DR-18 wait for a finished top; doc/design_review.rst lists them as planned.
- Three mutants survive in the top's draw and one in the slice's. New checks (output headers at reset and while valid is low, a held install, a write hit in a stream of hits) caught the others, among them the response turn held at reset and a wrong reset value of a slow-tier tag. The four left change no output by the reasoning in doc/testbench.rst (second fill lines 12 to 19 are never used with 12 entries, a transit compare whose result reaches nothing, a word rewritten before use) or need 2^31 write-backs; an output hash over every run agreed with the unmutated design for three of them, which supports but does not prove that reasoning.
- The kit's FF RVT Liberty gives XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 an unconditional arc per input that SS and TT lack, which OpenSTA dropped in two-corner sessions (STA-1111). `scripts/restricted_lib.py` drops such an arc where conditional arcs cover the same pins, so FF hold on these cells reads slightly less pessimistic than the kit file as shipped; only the FF RVT SIMPLE library changed.
- The sign-off DRC reads a sample of windows (54 of 270 on the slice, 512 of 2,560 on the top), so windows it did not read can hold markers.
- CI on a clean clone of commit `5a524ce`, whose code is that of this README's commit, passed in 21.5 minutes (9 steps passed), its function steps taking 803 s (slice) and 1,128 s (top), at low priority beside slice 15's ECO route; `702e70d` passed in 18.5 minutes (769 s and 1,019 s) the same way. `6e70d98` passed in 23.4 minutes (779 s and 1,011 s) beside slice 14's detailed route; `d866dd7` passed in 26.5 minutes (815 s and 1,080 s) beside it and top 21's placement; `b96e700`, before the credits run's victim read, passed in 23.2 minutes (752 s and 1,009 s), with one branch uncovered at each level. Earlier, `90f269b` passed in 34.2 minutes (1,964 s and 2,029 s) beside the top's detailed route; `77024cc` passed in 41.1 minutes (2,440 s and 2,352 s) the same way, and `fa41056` in 36.5 minutes (2,168 s and 2,156 s) beside the top's global route at four threads and the start of its detailed route at twelve; commit `364a9ea` passed in 30.6 minutes beside a detailed route, and commits `5f6dff6`, `37ee0dc` and `2ce612a` passed in 33.3, 32.1 and 26.3 minutes, and `c7391c9` in 18.4 minutes on an earlier machine. The 20-minute aim is met only when the machine is quiet, and nothing that the project may set brings the function steps down: each level's function step builds the whole engine's testbench with Verilator, and on a clean clone of `b2e3831`, with both levels' `--only bench` runs side by side and little else on the machine, that build took 1,547 s (top) and 1,529 s (slice) in one Verilator thread, and each step 27.4 and 27.2 minutes. `signoff` has no setting for the bench's compiler options or threads (`-j 14` gave the same Verilator command as `-j 6`), and between runs the same build ranged from 1,337 to 1,845 s of CPU with no change to its inputs, so the machine's speed sets it. Verilator spends most of that time in its gate optimization: the top's bench took 36 s with `-fno-gate`, and under 30 s with the HBM3 partner model, `response_router` or `miss_status` left out, but sign-off builds the bench with its own options.
- The slice is 1.5 times and the top 1.8 times the cell estimate. The excess in the slice is mostly the two 256-bit, eight-entry flop queues behind the mesh request and HBM3 response credits; at the top it is the per-slice request and unpack buffers of the crossbar. Every value of `MISS_ENTRIES` from 12 to 24 is far above the estimate, so it is set to 12, the nearest.
- doc/integration.rst now derives the neighbours' clock window from the zero minimum delays and the budgets instead of the earlier ±31 ps, and its insertion figures are those of top clock tree 24 on placement parasitics, not yet of a routed top.
- Release 1.0 (a clean `make signoff` and `signoff run --release` at both levels) has not been made, since the top is not signed off.

## Use

The tools come with the machine: `signoff` (the project's sign-off command, which the project needs and does not contain), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and `rumur` (for `make model`). The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; no kit file is in the repository.

| command | what it does |
|---|---|
| `make test` | the CI test: restricted library, `signoff run --only lock,design,bench,mutants,coverage` at both levels, synthesis, the slice through global placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make lib`, `make synth`, `make place` | restricted Liberty, synthesis and placement of both levels |
| `make scan-check`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make cts-slice`, `make route-slice`, `make final-slice` | the slice's scan stage and clock tree, global and detailed route, fill, extraction and GDS |
| `make eco-slice` | the ECO stage on the routed slice, ahead of finish |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | the same for the top, with its ECO stage |
| `make axi-clock-window` | every timing check between `clk` and `axi_clk` in both modes carries the pins' skew window of the integration notes (synthesized top) |
| `make workload-figures` | the workload's throughput and latency against the goals |
| `make views-slice` | the slice's LEF and Liberty for the top, one corner a session (`SLICE_VIEW_STAGE=cts` for early views from the clock tree stage) |
| `make flat-timing`, `make cell-reports`, `make floorplan-check-remap_slice` | flat timing across the hierarchy with each level's SPEF, withdrawn cells and SLVT share of every netlist, floorplan and scan targets at final |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), the cell report, and the restricted-library script with its list of withdrawn cells |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at both levels and the project's own scripts |

Sign-off is `signoff run signoff/remap_slice.toml` and then `signoff run signoff/remap_engine.toml`; only SIGNOFF PASS is signed off.
