# Memory-tier remap engine

The remap engine makes each HBM3 channel of a server processor a 4-way set-associative cache of 64-byte lines in front of the DDR5 slow tier.
One block serves eight channels: eight identical hardened slices (`remap_slice`, one per channel, with a tag cache, way predictor, miss-status table and fill and victim buffers on five SRAM macros) in one row under the top level `remap_engine`, which holds the crossbar to two 256-bit slow-tier ports, the AXI4-Lite register port and the reset distribution.
It is built on ASAP7 with the restricted, yield-approved cell list at 800 MHz.

![Placed top](runs/remap_engine_place.png)

The picture is the placed top of run top 16 in `runs/runs.rst`, drawn by `scripts/layout_picture.py` (`make pictures`) at commit `27336a0`: the eight slices (grey) in one row, the crossbar core in the 70 um east region, and the link stages in channels 1, 3 and 5, each lane's stage in a band of its own; top 22, on which the current top is built, has the same floorplan. The finished slice 15 is in `runs/remap_slice_route.png` (drawn from its final DEF), and the last finished top (top route 4, on the first pass's floorplan) in `runs/remap_engine_route.png`.

## Status

**The slice is signed off; the top is not.** Slice 15, built from the repaired RTL of `1a00b6f`, has SIGNOFF PASS in its whole sign-off run with `--record` (setup +8.6 ps, hold +4.5 ps, clock slew 52.9 ps at TT, IR drop 0.33%; runs/signoff_09_slice15.rst), and its picture is runs/remap_slice_route.png.

The top on it has no finished route yet. On top 22's placement its global route has no overflow and meets setup and hold after repair, but its detailed route stalls beside the slow-tier response pins on the east edge (runs/top_19_route_final_views.rst). Top route 19 stood at 162 violations after 23 passes, 150 of them in a 5 x 14 um patch there. The 512 slow-tier response inputs each take about 80 ps of hold padding at FF: they launch at the registers' mean arrival with no minimum delay, and the derates act on the whole 450 ps of clock at FF. Repair stacks those buffers with the pins and the port engines' beat registers.

Since `a1c2ff8` the tree stage legalizes the east end's hold and port buffers with empty sites on each side. With two sites (top clock tree 29, top route 20) the stall moved rather than went: 1,069 violations after the first session, 741 of them beside the pins. With four sites (top clock tree 30, the setting now committed), the densest box beside the pins falls from 27.3 to 20.1 signal pins per um2. Its global route (top route 21) has no overflow, +16.3 ps of setup and +5.1 ps of hold after repair and 61 slew misses (worst 367.2 ps); its detailed route's first session ended with 362 violations (top route 19: 748, top route 20: 1,069), only 28 of them at the east edge and 333 in the crossbar core, tiles that top route 19's later passes had nearly cleared. Its second session, ECO rounds and finish are next.

The top's ECO stage ran its edit for the first time, on top route 19's partial route, after a mend for a slice as the driver of a listed pin (`75aabfc`). The top has no ECO round, finish, GDS or sign-off on this floorplan yet. Its last whole sign-off run is that of top route 4 on the first pass's floorplan (SIGNOFF FAIL), and its misses stand in `signoff/pending`.

**RTL freeze** was declared at commit `e8abfa0`. The RTL changed once after it, at `1a00b6f`, for three faults each shown by a bench case that fails before the change (the bench run `recency_and_cut_messages`): a request directly behind a recency-only update of its own set takes the new recency order instead of writing the stale one over it; admission to a tag bank reserves a write-back buffer row for each request in flight to it, so no recency update is dropped at a full buffer; every row change, recency alone included, marks the tag-cache slot dirty; and a partner's two-beat message (HBM3 read data for the mesh, a mesh write for HBM3) is passed on only once both beats are in. The top's constraints bound the skew between the `clk` and `axi_clk` pins to 25 ps either way at SS and FF (doc/integration.rst, Clocks), as uncertainty between the two clocks, held by `make axi-clock-window`. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS_restricted, slice | 1.25 ns | +8.6 ps in sign-off, +10.7 ps in the flow's extraction | slice 15, sign-off 9 | met |
| core clock at SS_restricted, top | 1.25 ns | +12.0 ps on the global route after repair (+6.0 ps before), +12.0 ps after the tree and hold repair on placement parasitics; -1,807.8 ps in the last sign-off run | top route 20, top clock tree 29; top route 4 | open |
| hold at FF_restricted, slice | no violation | +4.5 ps in sign-off and extracted | slice 15, sign-off 9 | met |
| hold, top | no violation | +5.1 ps on the global route, +4.9 ps in both modes after the tree (3,699 buffers); -494.5 ps at SS, -517.1 ps at FF in the last sign-off run | top route 20, top clock tree 29; top route 4 | open |
| routing, slice | no DRC beyond a stock block's | 0 router violations after every ECO round; sign-off LVS, routing and DRC pass (DRC on 58 of 288 windows) | slice 15, sign-off 9 | met |
| routing, top | no DRC beyond a stock block's | global route without overflow; detailed route 362 router violations after its first session (top route 21; 28 at the east edge), against 1,069 (top route 20) and 748 (top route 19, 162 after 23 passes when stopped), most of those beside the slow-tier response pins; 161,922 router violations and 1,437 LVS shorts in the last sign-off run | top routes 19 to 21; top route 4 | open |
| clock slew at TT, slice | 60 ps | 52.9 ps | slice 15, sign-off 9 | met |
| slice port registers | within 45 ps of the slice's mean (plan), 62.5 ps (sign-off) | 36.6 ps at SS, 20.0 ps at FF (`make clock-report-slice`); 36.6 ps port skew in sign-off | slice 15, sign-off 9 | met |
| top clock | slices' pins within 10 ps, top's register mean within 10 ps of the slices', at SS and FF; about 600 ps to a slice pin; 60 ps slew at TT | on placement parasitics after the latency trim, the top's register groups and the slices (pin plus insertion) at 742.7 to 763.5 ps at SS and 439.5 to 463.4 ps at FF; extracted figures (`scripts/clock_report.py`) need a finished top | top clock tree 29 | open |
| slice clock insertion delay |  | 306.9 ps SS, 178.5 ps FF (extracted) | slice 15 | measured |
| top clock insertion delay |  | 752.5 ps SS, 458.1 ps FF after the tree on placement parasitics | top clock tree 29 | measured |
| hit throughput, one slice | at least 25.6 GB/s | 25.6 GB/s (`bench_hit_gbps`) | slice 15, sign-off 9 | met |
| hit issue latency | at most 4 cycles | 3 cycles (`bench_hit_issue_cycles`) | slice 15, sign-off 9 | met |
| `clk` to `axi_clk` pin skew | 25 ps either way at SS and FF (integration notes) | every crossing check carries the window (`make axi-clock-window` on the synthesized top); on global-route parasitics the crossings' hold is +10.8 ps (`clk` to `axi_clk`) and +12.3 ps (`axi_clk` to `clk`), setup +393.0 ps or more | top route 20 | open until the top is signed off |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 30/30 and 19/20 (sign-off 9); top 29/30 and 18/20 (RTL of `1a00b6f`) | slice 15, sign-off 9; CI of `d866dd7` | met |
| coverage | 90% of lines and branches | slice 900/900 lines and 361/361 branches (100% in sign-off 9); top 1196/1196 lines, 483/483 branches (RTL of `1a00b6f`) | CI of `d866dd7`; slice 15, sign-off 9 | met |
| withdrawn cells | none at either level | 0 in every netlist and DEF of slice 15 from synthesis to final; 0 in every netlist of top route 4 | `scripts/cell_report.py` | met |
| SLVT share | at most 28% at each level | slice 3.8% at final (9.9% synthesized), slice 15; top 1.9% (top route 4) | `scripts/cell_report.py` | met |
| partition utilization | 53% | 53.37% at final | slice 15, sign-off 9 | met |
| slice die area (goal) | 26,600 to 28,000 um2 | 26,717 um2 (153.414 x 174.15 um) | slice 15, sign-off 9 | met |
| top channels | at most 12 um between and along the slices | 11.66 um widest (west channel), 10.10 um between slices, 10.80 um strips; east region 69.98 um, read as the top's logic area and not a channel | top 14, `check_floorplan.py` | met on the placed top |
| east region density | at most 60% | 42.7% placed, 47.9% after the tree and hold repair | top 14, top clock tree 13 | met so far |
| static IR drop | 1% slice, 2% top | slice 0.331% VDD, 0.324% VSS fed where the top's vias land; top VSS 30.6% in top route 4 | slice 15, sign-off 9; top route 4 | slice met, top open |
| slice size (estimate) | about 25,000 cells | 37,905 synthesized at `MISS_ENTRIES` 12 (34,448 logic cells by the size check, whose bar is 75,000) | slice 15, sign-off 9 | estimate exceeded, see below |
| top size (estimate) | about 16,000 cells | 28,725 synthesized (the size check's bar is 48,000 logic cells) | top 22, `make synth` | estimate exceeded, see below |

Slice figures come from slice 15, a clean `make final-slice` of `e0d73cb` with ECO rounds 3 to 6 run with the ECO script of `7896ed7`, `8c56c95`, `c83e4eb` and `c96a39e` (runs/slice_route_14_threads.rst), and its whole sign-off run with `--record` in its clone at `c96a39e` (runs/signoff_09_slice15.rst, sign-off 9), which wrote the slice's rows of runs/signoff.csv. Top figures come from top 22's placement (runs/slice_route_14_threads.rst) and top clock trees 28 to 30 and top routes 19 to 21 on it (runs/top_19_route_final_views.rst), at the commits that runs/runs.rst gives for each; the top's sign-off figures are still those of its whole run on top route 4 at commit `1d2f207` (runs/signoff_05_eco_rounds.rst). Coverage and the top's mutant figures come from the CI run of commit `d866dd7` (RTL of `1a00b6f`, unchanged since). Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes as the hand-off document (`doc/integration.rst`, the top's figures still to come from its signed-off run) and the review table (`doc/design_review.rst`: every finding DR-1 to DR-18 with its test or run, where DR-15 to DR-18 wait for a finished top on the current floorplan, the lesser faults and the six second-review cases).
- Two Murphi models (`make model`, outside CI), which found CE-1 to CE-5; each is a rule in the specification and a bench case.
- Full-size RTL of both levels, frozen, with the three repairs of `1a00b6f`; the self-checking testbench with the reference model, every run passing at both levels, mutants and coverage over their bars, all in CI.
- The slice, signed off: SIGNOFF PASS on slice 15 in its whole sign-off run with `--record` (runs/signoff_09_slice15.rst), every check of both modes at all three corners, the die-area goal included, with the IR check fed only where the top's stacked vias land on its M5 supply pins (`signoff/remap_slice_feeds.toml`, held to the top's grid by `make slice-feeds-check`). It is a clean `make final-slice` with six ECO rounds: each round extracts the routed slice, repairs clock slew at TT (a far leaf driver moves to its registers), slew on routed wires (a driver is sized up, or buffered halfway to its far loads when it has no wider cell), setup and hold judged on the kept wires' extraction, and routes only what changed (runs/slice_route_14_threads.rst).
- The window for the skew between the `clk` and `axi_clk` pins: 25 ps either way at SS and FF, derived in doc/integration.rst, carried in both modes' SDC as uncertainty between the two clocks, and held by `make axi-clock-window` (a sign-off step and four cases of `make script-tests`).
- The top's floorplan: a 70 um east region fenced for the crossbar core, register block and bridge, link and `cfg` stages fenced in their channels, scan ports beside the logic they thread, clocks between slices 3 and 4, an H-tree with a branch to the east region, the slices' clock pins within 1.2 ps of their mean at SS on placement parasitics (top clock tree 24), and the top's register groups matched to the slices' register mean by delay chains (runs/top_12_east_region.rst to runs/top_15_fence_buffers.rst).
- The top's global route without overflow: M6 given back over the slices, where the global router halved it (runs/top_16_route_capacity.rst), repeaters every 150 um, a resistance-aware route and 40% of M2 kept in the strips (runs/top_17_route_slew.rst); the detailed route in two sessions, each a make stage with its own database (runs/top_18_route_density.rst).
- The top's scan chains in runs by clock group with lock-up latches, checked by the scan shift check, and hold repair in shift at the tree stage.
- Restricted library script, synthesis, SDC by level and mode, floorplan, power grid, placement, scan stitching, clock trees, routing, ECO rounds, fill, extraction and GDS of both levels, and the views of the slice for the top, written one corner a session and each read back with its timing arcs (`scripts/check_view.py`).
- The project's own checks, each seen to fail on a bad input in `make script-tests` (60 cases).
- The project's scripts on slice 15's final databases: cell report (0 withdrawn cells in every netlist and DEF, SLVT 3.8% at final), clock report (port registers within 36.6 ps of the mean at SS and 20.0 ps at FF, against the plan's 45 ps).
- Make stages rerun when the content of their sources changes, not their dates (`mk/content.mk`).

Open:

- The top's detailed route: top route 21's second session (`route_partial.odb` of its first is in its build folder, not in the repository). The densest cells beside the pins can be thinned at the tree stage only so far; the hold padding itself and the pins' crowding on the east edge (241 response data pins between y 20 and 40 um, the request pins spread over y 80 to 195 um) are set earlier, by the top's clock insertion and by the floorplan's pin placement, and neither was changed here.
- The top's ECO rounds (`make eco-top`), finish, GDS, sign-off and the `clk` to `axi_clk` window's sign-off. The global route leaves slew misses to the ECO stage: 104 pins over 320 ps on top route 20 (worst `wire45966/A` at 544.6 ps). The stage's route step has not run on the top; its edit took top route 19's partial route (748 violations) to +9.2 ps of setup and +5.0 ps of hold on kept wires, sizing 47 drivers and buffering 3.
- The top's clock targets on extracted parasitics, flat timing across the hierarchy, the project's scripts on the top's final databases, the top's hand-off views and the review findings DR-15 to DR-18 wait for a finished top.
- The top holds the GDS of slice ECO 4 in top route 4, the last finished top, on an outline that is no longer the slice's; its whole sign-off run (SIGNOFF FAIL, runs/signoff_05_eco_rounds.rst) is the top's last, and every miss of it stands in `signoff/pending`.
- Three mutants survive in the top's draw and one in the slice's. The four change no output by the reasoning in doc/testbench.rst or need 2^31 write-backs; an output hash over every run agreed with the unmutated design for three of them, which supports but does not prove that reasoning.
- A mesh write cut between its flits can reach the HBM3 pins before the block's reset only if the mesh stop enters its reset at least three cycles before `rst_n` falls; the integration notes bound a partner's reset entry only from above, so the case (and the repair) covers that early entry.
- The kit's FF RVT Liberty gives XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 an unconditional arc per input that SS and TT lack, which OpenSTA dropped in two-corner sessions (STA-1111). `scripts/restricted_lib.py` drops such an arc where conditional arcs cover the same pins, so FF hold on these cells reads slightly less pessimistic than the kit file as shipped.
- The sign-off DRC reads a sample of windows (58 of 288 on the slice, 512 of 2,560 on the top), so windows it did not read can hold markers.
- The slice is 1.5 times and the top 1.8 times the cell estimate. The excess in the slice is mostly the two 256-bit, eight-entry flop queues behind the mesh request and HBM3 response credits; at the top it is the per-slice request and unpack buffers of the crossbar. Every value of `MISS_ENTRIES` from 12 to 24 is far above the estimate, so it is set to 12, the nearest.
- The ECO round judges its start on Steiner estimates for nets it creates, which twice read +10.6 ps where the routed result was -26.2 and -12.3 ps (slice 15's fifth round); the round after repairs them on their routes, so the make runs six slice rounds.
- CI on a clean clone of `75aabfc` passed in 19.0 minutes (9 steps), its function steps taking 754 s (slice) and 1,080 s (top), beside top route 20's detailed route at twelve workers; the README's commit differs from it in records and in the top's `east_buffer_padding`, which no CI step reads. The 20-minute aim is met only when the machine is quiet: each level's function step builds the whole engine's testbench with Verilator in one thread, and `signoff` has no setting for the bench's compiler options or threads.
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
