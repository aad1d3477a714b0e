First whole sign-off runs
=========================

Both finished databases were judged by the whole sign-off command, every check, both modes and all three corners:

.. code-block:: text

   signoff run signoff/remap_slice.toml -j 4 --out build/signoff_runs/remap_slice
   signoff run signoff/remap_engine.toml -j 4 --out build/signoff_runs/remap_engine

The slice run judged slice route 4 and took 67 minutes, while the top's run and other jobs shared the machine.
The top run judged top route 2 with ``patience = 4`` and did not finish (see below).
Every miss that was reported stands in ``signoff/pending`` with its figure and cause.

Slice
-----

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 393 s
           fail slew/func/SS_restricted: 2 pins over; worst u_miss_status.g_entry[7].u_allocate_gate.u_icg/SE 0.3276 ns (at most 0.32), ...
   FAIL  slack        33 of 36 items passed, 395 s
           fail setup/func/SS_restricted: -0.026941 ns (at least 0), u_miss_link.u_writeback_queue.count[2]$_SDFFE_PN0P_/QN to u_miss_link.miss_req_data[33]$_SDFFE_PN0P_/D; 33 of 22111 endpoints miss, by 0.288 ns in all
           fail hold/func/FF_restricted: -0.001529 ns (at least 0), ... to u_response_router.u_response_queue.g_entry[5].word[86]$_DFF_P_/SI; 2 of 22111 endpoints miss
   FAIL  drc          3 of 4 items passed, 3208 s
           fail rule/M5.S.1: 12 of 'Min. horizontal spacing between M5 : 24nm' at (125.16, 172.76) in remap_slice, ...; stock blocks have none
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for remap_slice: run once with --record, and commit it
   figures: ... cell_area_um2=7623.3 wire_length_um=4.3278e+05 power_mw=29.974 period_ns=1.25 setup_slack_ns=-0.026941 hold_slack_ns=-0.001529 ...
   SIGNOFF FAIL remap_slice (not signed off): 25 passed; failed: drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Everything else passed, among it LVS, the grid, IR drop, routing, equivalence with the synthesized netlist and with the RTL, the gate-level bench on the final netlist (22 of 22), coverage, mutants, the port budgets and clocks.
With the five rows now in ``signoff/pending`` the slice's verdict is expected to read SIGNOFF OPEN on the same database; that has not been run.

- The setup miss lies in one select tree of the miss link and the two hold misses are under 2 ps, so both are for an ECO stage on the routed database.
- The two slews are on clock-gate SE pins fed from ``scan_en``. The enable is held constant in the functional mode, and repair passes over constant nets, so the ECO must repair that net with the case lifted, as the top's route stage does.
- The M5 spacing markers sit 0.04 um inside the north edge among the mesh pins. The detailed router reported none there, so the pin shapes and the wires that reach them must be read before a fix is chosen.
- The DRC deck ran on a sample of 54 of 270 windows, so other windows can hold markers that this run did not see.

Top
---

The top's run was still going when the session's runs had to end: after 1 h 30 min its timing audit of the functional mode at SS had run 35 minutes, and the DRC deck had read about 100 of the 512 windows of the flat GDS.
So this is not yet a whole run of the top. The checks that had reported are below, and ``drc``, ``routing``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``goals`` and ``record`` have no result.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 54 s
           fail undriven: 6 undriven nets and pins not listed under [[allow]] what = "undriven": clone_1_u_crossbar.g_lane[0].g_stage[0].u_stage.u_rsp_gate.u_icg.CLK, ...
   FAIL  equiv        5 of 6 items passed, 142 s
           fail clocks: 142 of 11835 registers' clocks and edges differ from the synthesised netlist: u_crossbar.g_lane[0].g_stage[0].u_stage.rsp_data_out[0], ...
   ERROR power        0 of 1 items passed, 1344 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 10 errors, ...
   FAIL  rtl          2 of 6 items passed, 1567 s
           fail outputs: 8 of 5169 outputs differ from the RTL: axil_awready, slow1_req_sender_ready, slow0_req_addr[40], ...
           fail registers: 7 of 11817 registers' next states differ from the RTL: u_config.stage_valid[1][0], ...
   FAIL  gatesim      11 of 22 items passed, 2024 s
           fail final/test=workload: ... ERROR cycle 2142: slow0 slice 0 line 5cda894bc0: the slice was never asked for this line
   FAIL  crossings    2 of 3 items passed, 2641 s
           fail clocked/func: 142 registers whose clock pin can switch and takes no clock of the SDC: ...
   FAIL  lvs          6 of 7 items passed, 2843 s
           fail shorts: 1336 shorts: VDD to VSS to _00000_ to _00002_, hbm1_rsp_data[84] to net40947, ...
   FAIL  electrical   7 of 13 items passed, 2934 s
           fail slew/func/SS_restricted: 3437 pins over; worst place39137/A 1.224 ns (at most 0.32), ...
   FAIL  slack        12 of 30 items passed, 2936 s
           fail setup/func/SS_restricted: -0.71546 ns (at least 0), scan_in[7] to u_slice_7/scan_in; 2634 of 28401 endpoints miss, by 368.3 ns in all
           fail hold/func/SS_restricted: -0.48168 ns (at least 0), u_crossbar.g_lane[6].u_request.g_entry[0].flit[37]$_DFF_P_/QN to u_crossbar.g_lane[0].u_request.g_entry[7].flit[35]$_DFF_P_/SI; 5984 of 28399 endpoints miss
           fail output_hold/func/SS_restricted: -0.2527 ns (at least 0), u_slice_0/hbm_req_data[65] to hbm0_req_data[65]; 2250 of 5168 endpoints miss

Lock, size, design, placement, coverage, the RTL bench, the grid, the macros, parasitics, corners and mutants passed; the IR check failed for the same reason as power.

- One cause stands behind structure, equivalence, crossings and very likely the RTL comparison and the gate-level bench: the six clock-gate clones without a clock (top_07). The gate-level bench passes on the synthesized netlist and fails only on the final one, in lanes 0 to 2, which are the lanes of the unclocked link stages. Power and IR need that bench's activity.
- LVS shorts, slews and most of the slack follow from the crossbar's routing overflow and the single detailed-route pass.
- The hold misses between request entries of different lanes are scan paths between gated trees, which the hold repair's 20% cap left.

Not run or not kept
-------------------

- No row was recorded in ``runs/signoff.csv`` (``--record``), so the record check fails at both levels until the next whole run.
- The top was judged against the finished slice's views while its tree had been balanced against the slice's clock tree view.
