# Memory-tier remap engine

The remap engine makes each HBM3 channel of a server processor a 4-way set-associative cache of 64-byte lines in front of the DDR5 slow tier.
One block serves eight channels: eight identical hardened slices (`remap_slice`, one per channel, with a tag cache, way predictor, miss-status table and fill and victim buffers on five SRAM macros) in one row under the top level `remap_engine`, which holds the crossbar to two 256-bit slow-tier ports, the AXI4-Lite register port and the reset distribution.
It is built on ASAP7 with the restricted, yield-approved cell list at 800 MHz.

![Routed slice](runs/remap_slice_route.png)

The picture is the routed slice of run slice route 4 in `runs/runs.rst` (cells coloured by unit, macros grey, M5 wires in yellow). The routed top is in `runs/remap_engine_route.png`.

**Status: not signed off.** Both levels have been taken to GDS once. The slice has had a whole sign-off run (SIGNOFF FAIL on drc, slack, electrical and record, all now listed as pending); the top's run was stopped before its DRC and timing audit had finished. The slice routes clean and misses setup by 26.9 ps, hold by 1.5 ps, two slews and one DRC rule. The top is a dirty first pass: its global route overflows over the crossbar core, its detailed route is one pass with 156,746 violations, and six cloned clock gates were left without a clock, which also breaks its logic checks against the RTL. The fix for the clones is in the tree script and has not been rebuilt.

**RTL freeze** is declared at commit `e8abfa0`, the last commit that changed `rtl/`. Coverage runs in CI, and a later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS_restricted, slice | 1.25 ns | -26.9 ps extracted (33 endpoints, TNS -288 ps); sign-off the same | slice route 4 | open |
| core clock at SS_restricted, top | 1.25 ns | -715.5 ps in sign-off (2,634 endpoints) | top route 2 | open |
| hold at FF_restricted, slice | no violation | -1.5 ps (2 endpoints) | slice route 4 | open |
| hold, top | no violation | -481.7 ps at SS, -427.3 ps at FF in sign-off | top route 2 | open |
| routing, slice | no DRC beyond a stock block's | 0 router violations; sign-off DRC 12 markers of M5.S.1 | slice route 4 | open |
| routing, top | no DRC beyond a stock block's | 10,005 overflowing edges at global route, 156,746 router violations, 1,336 shorts in sign-off LVS | top route 2 | open |
| slice clock insertion delay | | 303.6 ps SS, 176.4 ps FF (extracted) | slice route 4 | measured |
| top clock insertion delay | | 881 ps SS after the tree, 1,194 ps SS extracted | top clock tree 5, top route 2 | measured |
| hit throughput, one slice | at least 25.6 GB/s | 25.6 GB/s (`bench_hit_gbps`) | bench `test=workload`, `scripts/workload_figures.py` | met |
| hit issue latency | at most 4 cycles | 3 cycles (`bench_hit_issue_cycles`) | bench `test=workload` | met |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 29/30 and 17/20, top 28/30 and 17/20 | CI function steps | met |
| coverage | 90% of lines and branches | slice 898/898 lines, 359/359 branches; top 1194/1194, 481/481 | CI function steps | met |
| withdrawn cells | none at either level | 0 in every netlist and DEF of both levels, the finished ones included | `make cell-reports` on slice route 4 and top route 2 | met |
| SLVT share | at most 28% at each level | slice 3.2%, top 1.4% finished | `make cell-reports` | met |
| partition utilization | 53% | 51.18% placed, 55.42% finished (10,752 hold buffers) | slice 8, slice route 4 | open |
| top channels | at most 12 um | 11.99 um widest | top route 2, `check_floorplan.py --stage final` | met |
| static IR drop | 1% slice, 2% top | slice passes sign-off's IR check; top not measured (its workload fails on the final netlist) | slice route 4, top route 2 | open |
| slice size (estimate) | about 25,000 cells | 37,706 synthesized at `MISS_ENTRIES` 12 (34,290 logic cells by the size check, whose bar is 75,000) | `make synth` | estimate exceeded, see below |
| top size (estimate) | about 16,000 cells | 28,725 synthesized (25,549 logic cells, bar 48,000) | `make synth` | estimate exceeded, see below |

Slice figures come from slice 8, clock tree 6 and route 4 (flow scripts of commit `873d714`), top figures from top 9, clock tree 5 and route 2 (commit `5fd7b76`), and the sign-off figures from the whole sign-off runs of those databases (runs/signoff_01_first_full_runs.rst). The bench figures come from the CI run of commit `c59dbdd`. Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes and the review table (`doc/design_review.rst`, every finding DR-1 to DR-14, the lesser faults and the six second-review cases).
- Two Murphi models (`make model`, outside CI), which found CE-1 to CE-5; each is a rule in the specification and a bench case.
- Full-size RTL of both levels, frozen; the self-checking testbench with the reference model, every run passing at both levels, mutants and coverage over their bars, all in CI.
- Restricted library script, synthesis, SDC by level and mode, floorplan, power grid, placement, scan stitching, clock trees, routing, fill, extraction and GDS of both levels, and the views of the slice for the top, written one corner a session.
- A whole sign-off run of the slice (runs/signoff_01_first_full_runs.rst), with every miss in `signoff/pending`.
- The project's own scripts, run this session: cell reports on every netlist and DEF (0 withdrawn cells, SLVT 3.2% and 1.4% finished), the floorplan check at final (the slice fails on utilization only), flat timing across the hierarchy on the finished netlists and SPEFs (fails, as the top's timing does), the scan shift check through the slice's chain and the top's ten chains (passes, on stitched copies of the placed databases), the four-state reset check (passes), the workload figures (25.6 GB/s, 3 cycles, pass) and the clock report of the finished top. Each is seen to fail on a bad input in `make script-tests`.
- Make stages rerun when the content of their sources changes, not their dates (`mk/content.mk`).

Open:

- A whole sign-off run of the top. The first one judged 24 checks and was stopped with about 100 of its 512 DRC windows read and its functional timing audit unfinished; each miss it reported is in `signoff/pending`.
- The slice's setup (-26.9 ps), hold (-1.5 ps), two clock-gate enable slews (327.6 ps against 320 ps) and 12 M5 spacing markers near the north edge need an ECO stage on the routed database, which does not exist yet.
- The top's crossbar core does not fit the east channel and strips, and its wiring over slices 5 to 7 overflows the global route (runs/top_03_crossbar_congestion.rst). Moving each lane's request and unpack buffers next to its slice is an RTL and architecture change that needs its own review; a draft is being evaluated and is not in the RTL.
- The top must be rebuilt from its clock tree with the clone fix, and against the finished slice's views; its sign-off figures of logic, gate-level bench, power and IR rest on a database with 142 unclocked registers.
- Partition utilization is 55.42% at final, above the 53% target, because of the hold buffers; meeting it needs a larger slice and a new floorplan of both levels.
- Hold in shift mode is repaired only where the functional mode sees it.
- Flat timing counts 2,687 drivers without parasitics on the top, most of them unread inputs and the tree builder's dummy loads, whose nets have no wire; the script treats them as failures.
- The four-state check cannot see a missing reset on a flop whose reset arrives through the distributed reset, because Icarus takes the else branch while that reset is still unknown.
- The kit's FF RVT Liberty gives XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 an unconditional arc per input that SS and TT lack, which OpenSTA dropped in two-corner sessions (STA-1111). `scripts/restricted_lib.py` drops such an arc where conditional arcs cover the same pins, so FF hold on these cells reads slightly less pessimistic than the kit file as shipped; only the FF RVT SIMPLE library changed.
- CI takes about 27 minutes, against an aim of 20; the two RTL elaborations of each level's bench take most of it.
- The slice is 1.5 times and the top 1.8 times the cell estimate. The excess in the slice is mostly the two 256-bit, eight-entry flop queues behind the mesh request and HBM3 response credits; at the top it is the per-slice request and unpack buffers of the crossbar. Every value of `MISS_ENTRIES` from 12 to 24 is far above the estimate, so it is set to 12, the nearest.
- Slices 1, 3, 5 and 6 reach their first top register across one or two slice widths, so their miss and configuration link paths are tighter than the slice's port budget assumes.

## Use

The tools come with the machine: `signoff` (the project's sign-off command, which the project needs and does not contain), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and `rumur` (for `make model`). The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; no kit file is in the repository.

| command | what it does |
|---|---|
| `make test` | the CI test: restricted library, `signoff run --only lock,design,bench,mutants,coverage` at both levels, synthesis, the slice through global placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make lib`, `make synth`, `make place` | restricted Liberty, synthesis and placement of both levels |
| `make scan-check`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make cts-slice`, `make route-slice`, `make final-slice` | the slice's scan stage and clock tree, global and detailed route, fill, extraction and GDS |
| `make cts-top`, `make route-top`, `make final-top` | the same for the top |
| `make workload-figures` | the workload's throughput and latency against the goals |
| `make views-slice` | the slice's LEF and Liberty for the top, one corner a session (`SLICE_VIEW_STAGE=cts` for early views from the clock tree stage) |
| `make flat-timing`, `make cell-reports`, `make floorplan-check-remap_slice` | flat timing across the hierarchy with each level's SPEF, withdrawn cells and SLVT share of every netlist, floorplan and scan targets at final |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at both levels and the project's own scripts |

Sign-off is `signoff run signoff/remap_slice.toml` and then `signoff run signoff/remap_engine.toml`; only SIGNOFF PASS is signed off.
