Sign-off runs of slice route 4 with its record, and of top route 3
=================================================================

.. code-block:: text

   signoff run signoff/remap_slice.toml -j 4 --record --out build/signoff_runs/remap_slice_rec
   signoff run signoff/remap_engine.toml -j 8 --record --out build/signoff_runs/remap_engine_s4

Slice
-----

The slice's database was the same as in the first run (slice route 4), and every figure came out the same.
With the drc, slack and electrical rows pending, those checks read OPEN, and the only failure was the record row, under which nothing failed once the run had written its 14 figures to ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row remap_slice:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL remap_slice (not signed off): 25 passed; failed: record; open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The row has been removed, so the same database would now read SIGNOFF OPEN. That run has not been made.

Top
---

The top run judged top route 3, the first top with its cloned clock gates joined, with ``patience = 4``.
The checks that had failed on top route 2 because of the unclocked clones now pass: structure, equivalence, crossings, the RTL comparison, the gate-level bench on the final netlist (22 of 22 runs with the synthesized one) and power. They failed only on their stale pending rows, which have been removed.

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 68 s
           fail pending/undriven: nothing fails under the pending row remap_engine:structure:undriven: remove the row
   FAIL  gatesim      22 of 23 items passed, 1952 s
           fail pending/final/*: nothing fails under the pending row remap_engine:gatesim:final/*: remove the row
   OPEN  lvs          6 of 7 items passed, 1310 s
           fail shorts: 1386 shorts: VDD to VSS to _00000_ to _00002_, hbm2_req_data[255] to hbm2_rsp_data[118] ...
   OPEN  electrical   7 of 13 items passed, 2395 s
           fail slew/func/SS_restricted: 3330 pins over; worst place37478/A 1.273 ns (at most 0.32), clone_2_u_crossbar.g_lane[0].g_stage[2].u_stage.u_rsp_gate.u_icg/CLK 1.152 ns (at most 0.32)
   OPEN  slack        12 of 30 items passed, 2397 s
           fail setup/func/SS_restricted: -0.67664 ns (at least 0), scan_in[7] to u_slice_7/scan_in; 2135 of 29173 endpoints miss, by 296.9 ns in all
           fail hold/func/SS_restricted: -0.7391 ns (at least 0), u_crossbar.g_lane[1].g_stage[0].u_stage.rsp_data_out[29]$_DFF_P_/QN to u_crossbar.g_lane[0].g_stage[2].u_stage.rsp_data_out[38]$_DFF_P_/SI; 5035 of 29171 endpoints miss
           fail hold/func/FF_restricted: -0.6556 ns (at least 0), ... ; 8057 of 29171 endpoints miss, by 511.8 ns in all
           fail output_hold/func/FF_restricted: -0.22345 ns (at least 0), u_slice_0/hbm_req_data[173] to hbm0_req_data[173]; 3639 of 5169 endpoints miss
   FAIL  drc          3 of 28 items passed, 5236 s
           fail rule/M4.S.2: 6396 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none
           note: the deck ran on 512 of the die's 2560 windows; --seed draws others
           note: 296449 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2786 s
   FAIL  power        4 of 5 items passed, 7153 s
           fail pending/*: nothing fails under the pending row remap_engine:power: remove the row

Lock, size, design, placement, grid, macros, bench, coverage, parasitics, corners and mutants passed as well.
The DRC read 512 of the die's 2,560 windows and found 25 rules broken beyond what stock blocks break. About two thirds of all its markers lie between x = 800 and 1,300 um, over the crossbar core, where the single detailed-route pass left most of its 140,049 violations.
The worst hold paths end behind the clone whose joined clock branch is 477 um long (runs/top_08_clone_fix_route.rst), and the slews over the limit are on nets that the overflowing route detoured or left open.

Survivors
---------

The mutant check passed its bars with these survivors in its draw, each still without a test that kills it:

.. code-block:: text

   survivor 1 (all): rtl/miss_status.sv:336: u_slice_7.u_miss_status.entry_write_merged[2] stuck at 0 in 'retire[entry] && entry_write_merged[entry]'
   survivor 8 (all): rtl/slow_port_engine.sv:179: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_crossbar.g_port[0].u_engine.req_tag
   survivor 92 (control): rtl/tag_pipeline.sv:269: 'transit_slot == lookup_addr[8:2]' stuck at 1, in the logic of u_slice_4.u_tag_pipeline.check_in_transit
   survivor 93 (control): rtl/slice_registers.sv:179: bit 31 of 'writebacks + 32'(events[4])' stuck at 0 in 'if (!rst_n) begin'
   survivor 102 (control): rtl/response_router.sv:292: u_crossbar.g_lane[0].g_stage[0].u_stage.rst_n stuck at 0 as the condition of 'if (!rst_n) begin', in the logic of u_slice_6.u_response_router.turn

Late checks
-----------

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 11245 s
   FAIL  clocks       11 of 16 items passed, 11246 s
           fail port_skew/func/SS_restricted/clk: 0.35265 ns (at most 0.0625), u_crossbar.g_lane[0].g_stage[1].u_stage.rsp_data_out[45]$_DFF_P_/CLK at 0.9879, mean 1.341; 889 of 1155 port registers over
           fail slew/func/TT_restricted: 405.08 ps (at most 60), u_crossbar.g_lane[2].u_request.g_entry[0].flit[10]$_DFF_P_/CLK; 2908 of 11835 pins over
   PASS  constrained  19 of 19 items passed, 11248 s
   PASS  sdc          21 of 21 items passed, 11266 s
   OPEN  ir           1 of 2 items passed, 11636 s
           fail drop/VSS: 19.415 % (at most 2), 136 mV at wire40941 (407.862, 9.72)

The timing audits finished this time (the functional one at SS took 75 minutes on one thread, the shift one 67), and exceptions, constrained and sdc passed.
The clocks check failed, because the tree's branches detour round the overflow and the joined clones hang on long branches; it now has a pending row.
With the gate-level bench passing, the drop analysis had activity for the first time at the top. VDD passed and VSS dropped 19.4%. LVS reports VDD shorted to VSS among its 1,386 shorts, and the drop's cause has not been read.

End of the run
--------------

.. code-block:: text

   FAIL  routing      4 of 44 items passed, 12110 s
           fail rules/Cut_Short/V2: 1192 in .../routing/violations.txt: _00247_ and _06579_ at 1109.241 184.995 um, ...
           fail rules/Lef58CutSpacingTable/V3: 3242 in .../routing/violations.txt: VDD and _01754_ at 1264.630 190.875 um, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail remap_slice: /var/cache/remap_build/signoff_runs/remap_slice_rec/report.json says FAIL
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=28725 cell_area_um2=9100.9 wire_length_um=1.7324e+06 power_mw=245.88 period_ns=1.25 setup_slack_ns=-0.67664 hold_slack_ns=-0.7391 timed_endpoints=68684 ...
   SIGNOFF FAIL remap_engine (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, drc, clocks, levels; open: ir, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The whole run took 3 h 29 min at eight cores, and the top's figures are now in ``runs/signoff.csv``.
Of the failed checks, gatesim, equiv, rtl, structure, crossings and power failed only on their stale rows, which are removed.
Routing, drc and clocks have new pending rows. The levels check fails because the slice's last run read FAIL on its record row alone; that row is gone, and the slice run that would read OPEN has not been made, so levels has a pending row too.
