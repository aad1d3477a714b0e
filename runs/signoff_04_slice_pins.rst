Layout checks of sign-off on slice ECO 3: SIGNOFF FAIL
=====================================================

``signoff run signoff/remap_slice.toml -j 8 --only placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` was run on slice ECO 3 (slice_route_08) at commit ``2a4b07d``, with the pending rows of that commit.
It took 46 min on a machine shared with a detailed route and a CI run.
The function checks (bench, mutants, gate-level simulation, equivalence and the rest) were not run, and no figure was recorded to ``runs/signoff.csv``, which still holds slice ECO 2's.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 37 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  macros       15 of 15 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 155 s
   FAIL  slack        35 of 36 items passed, 156 s
           fail setup/func/SS_restricted: -0.025768 ns (at least 0), rst_n to u_metadata_fill.dirty[15]$_SDFFE_PN0P_/D; 15 of 22111 endpoints miss, by 0.2838 ns in all
   PASS  corners      17 of 17 items passed, 157 s
   PASS  exceptions   3 of 3 items passed, 621 s
   PASS  constrained  19 of 19 items passed, 622 s
   FAIL  clocks       8 of 10 items passed, 622 s
           fail slew/func/TT_restricted: 62.018 ps (at most 60), u_response_router.mesh_rsp_data[173]$_DFF_P_/CLK; 4 of 10602 pins over
           fail slew/shift/TT_restricted: 62.018 ps (at most 60), u_response_router.mesh_rsp_data[173]$_DFF_P_/CLK; 4 of 10602 pins over
   PASS  sdc          20 of 20 items passed, 624 s
   PASS  routing      6 of 6 items passed, 626 s
   FAIL  drc          3 of 4 items passed, 737 s
           fail pending/rule/M5.S.1: nothing fails under the pending row remap_slice:drc:rule/M5.S.1: remove the row
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  power        3 of 3 items passed, 2552 s
   PASS  ir           2 of 2 items passed, 2777 s
   figures: ... cell_area_um2=7667.9 wire_length_um=4.3182e+05 power_mw=29.984 period_ns=1.25 setup_slack_ns=-0.025768 hold_slack_ns=0.004871 ...
   SIGNOFF FAIL remap_slice (not signed off): 13 passed; failed: drc, slack, clocks; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, ...

The DRC found no M5.S.1 marker in the windows that it read, so its only failure is the stale pending row, which is now removed (commit ``1c4aa2d``).
Setup and the TT clock slew are new misses of this slice, listed in ``signoff/pending`` with their causes (slice_route_08).

.. list-table::
   :header-rows: 1

   * - figure
     - slice ECO 2 (signoff_03)
     - slice ECO 3
   * - setup slack at SS
     - +1.6 ps
     - -25.8 ps (15 endpoints)
   * - hold slack
     - +3.5 ps
     - +4.9 ps
   * - M5.S.1 markers in the windows read
     - 12
     - 0
   * - clock slew at TT
     - within 60 ps
     - 62.0 ps on 4 pins
   * - cell area
     - 7,626.2 um2
     - 7,667.9 um2
   * - power
     - 29.89 mW
     - 29.98 mW
   * - verdict
     - OPEN (drc), whole run
     - FAIL (slack, clocks), layout checks only

The DRC reads a sample of 54 windows, so the windows it did not read are unchecked.
