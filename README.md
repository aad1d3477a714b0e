# Memory-tier remap engine

The remap engine makes each HBM3 channel of a server processor a 4-way set-associative cache of 64-byte lines in front of the DDR5 slow tier.
One block serves eight channels: eight identical hardened slices (`remap_slice`, one per channel, with a tag cache, way predictor, miss-status table and fill and victim buffers on five SRAM macros) in one row under the top level `remap_engine`, which holds the crossbar to two 256-bit slow-tier ports, the AXI4-Lite register port and the reset distribution.
It is built on ASAP7 with the restricted, yield-approved cell list at 800 MHz.

![Placed slice](runs/remap_slice_place.png)

The picture is the placed slice of run slice 5 in `runs/runs.rst` (cells coloured by unit, macros grey, M5 straps in yellow).

**Status: not signed off.** Both levels are synthesized and placed, and the slice has a clock tree and a global route. The slice's global route still overflows over its tag banks, so no level has been routed in detail or streamed to GDS, and no whole sign-off run exists. RTL freeze is not declared.

The placement runs used the slice netlist with `MISS_ENTRIES` at 16. The RTL now sets it to 12, which takes about 3,300 cells out of the synthesized slice; the placement has not been repeated with it.

## Targets and measured results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS_restricted, slice | 1.25 ns, WNS at placement no worse than -62 ps | +18.1 ps on placement parasitics, -6.9 ps on global-route parasitics (ideal clock); -160.9 ps after the clock tree, hold repair and global route | slice 5, global route 2 | met at placement, open after the tree |
| core clock at SS_restricted, top | 1.25 ns | -21.7 ps after repair at placement (ideal clock) | top 3 | open |
| hold at FF_restricted | no violation | slice +18.5 ps after the tree and global route; top not measured | global route 2 | open at the top |
| hit throughput, one slice | at least 25.6 GB/s | 25.6 GB/s (`bench_hit_gbps`) | bench `test=workload` | met |
| hit issue latency | at most 4 cycles | 3 cycles (`bench_hit_issue_cycles`) | bench `test=workload` | met |
| withdrawn cells | none at either level | 0 in both synthesized netlists and placed DEFs | `scripts/cell_report.py` | met so far (no clock tree or ECO netlist yet at the top) |
| SLVT share | at most 28% at each level | slice 9.2%, top 7.7% after synthesis | `make synth` | met so far |
| partition utilization | 53% | 51.0% placed, 56.6% after the tree and 6,776 hold buffers | slice 5, clock tree 3 | open |
| top channels | at most 12 um | 11.99 um widest | top 3 | met |
| routing layers | slice M1 to M5, top to M7, supply M8 and M9 at the top | set in the flow; slice global route on M2 to M5 | global route 2 | not yet checked on a routed design |
| static IR drop | 1% slice, 2% top | not measured | | open |
| slice size (estimate) | about 25,000 cells | 37,706 synthesized at `MISS_ENTRIES` 12; one earlier RTL gave 41,930 at 12, 45,253 at 16 and 51,576 at 24 | `make synth` | estimate exceeded, see below |
| top size (estimate) | about 16,000 cells | 28,758 synthesized, before port buffers | `make synth` | estimate exceeded, see below |

Figures come from the runs recorded in `runs/` on commit range `b8b52c5` to the commit that carries this README. Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes and the review table (`doc/design_review.rst`, every finding DR-1 to DR-14, the lesser faults and the six second-review cases).
- Two Murphi models (`make model`, outside CI), which found CE-1 to CE-5; each is a rule in the specification and a bench case.
- Full-size RTL of both levels and the self-checking testbench with the reference model; every bench run passes on the RTL at both levels.
- Restricted library script, synthesis, SDC by level and mode, floorplan, power grid and placement of both levels, scan stitching, the scan shift check and the four-state reset check.

Open:

- Clock trees, routing, GDS and the whole sign-off of both levels (flow scripts for the slice's tree and routing exist and have run as far as global route).
- The top's mutants catch 23 of 30 (26 needed), listed in `signoff/pending`; the slice's pass. Coverage (passed once at the top) joins CI at RTL freeze. Gate-level simulation, equivalence, crossings, power and IR drop have not run.
- The slice's global route overflows on 1,167 edges over the tag banks: they block M1 to M4, M5 runs north to south, and the banks end 1.3 um below the core's north edge, so nets between the 14 um band and the logic east of the banks cannot cross. The floorplan needs a channel north of the banks or a blockage that keeps that logic on one side.
- The slice's `clk` pin is centred on the die edge, half outside it, and must move inside.
- The FF Liberty lacks the XOR2 and XNOR2 arcs that the SS one has (STA-1111 in two-corner sessions).
- The slice is 1.5 times and the top 1.8 times the cell estimate. The excess in the slice is mostly the two 256-bit, eight-entry flop queues behind the mesh request and HBM3 response credits; at the top it is the per-slice request and unpack buffers of the crossbar. Every value of `MISS_ENTRIES` from 12 to 24 is far above the estimate, so it is set to 12, the nearest.
- The crossbar core needs about 4,400 um2 of cells against the 2,600 um2 the floorplan planned for the east channel and strips; the placer spreads it over the east 500 um of both strips.
- Slices 1, 3, 5 and 6 reach their first top register across one or two slice widths, so their miss and configuration link paths are tighter than the slice's port budget assumes.

## Use

The tools come with the machine: `signoff` (the project's sign-off command, which the project needs and does not contain), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and `rumur` (for `make model`). The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; no kit file is in the repository.

| command | what it does |
|---|---|
| `make test` | the CI test: restricted library, `signoff run --only lock,design,bench,mutants` at both levels, synthesis, the slice through global placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make lib`, `make synth`, `make place` | restricted Liberty, synthesis and placement of both levels |
| `make scan-check`, `make xcheck` | scan shift through every chain, four-state reset check |

Sign-off is `signoff run signoff/remap_slice.toml` and then `signoff run signoff/remap_engine.toml`; only SIGNOFF PASS is signed off.
