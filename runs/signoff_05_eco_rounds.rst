Whole sign-off runs of slice ECO 5 (SIGNOFF PASS) and top route 4
==================================================================

Slice ECO 5
-----------

``signoff run signoff/remap_slice.toml -j 6 --record`` was run on slice ECO 5 (slice_route_09) at commit ``e630b85``, every check, both modes and all three corners.
That commit takes the slice's setup and TT clock slew rows out of ``signoff/pending``, since the flow's own extraction read neither miss on slice ECO 5.
The run took 53 min beside the top's sign-off run and a CI run, and wrote the slice's 14 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 665 s
   PASS  slack        36 of 36 items passed, 669 s
   PASS  routing      6 of 6 items passed, 1274 s
   PASS  clocks       10 of 10 items passed, 1383 s
   PASS  bench        14 of 14 items passed, 1737 s
   PASS  gatesim      22 of 22 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 1767 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
           note: 20393 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1912 s
           note: survivor 96 (control): rtl/miss_link.sv:281: u_miss_link.pack_active stuck at 0 ...
   PASS  ir           2 of 2 items passed, 3207 s
   SIGNOFF PASS remap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice ECO 2 (signoff_03, whole run)
     - slice ECO 3 (signoff_04, layout checks)
     - slice ECO 5
   * - setup slack at SS
     - +1.6 ps
     - -25.8 ps (15 endpoints)
     - +12.5 ps
   * - hold slack (FF)
     - +3.5 ps
     - +4.9 ps
     - +4.4 ps
   * - clock slew at TT (limit 60 ps)
     - within the limit
     - 62.0 ps on 4 pins
     - 59.5 ps, no pin over
   * - port skew at SS (limit 62.5 ps)
     - within the limit
     - 26.5 ps
     - 26.6 ps
   * - M5.S.1 markers in the windows read
     - 12
     - 0
     - 0
   * - cell area, utilization
     - 7,626.2 um2
     - 7,667.9 um2
     - 7,668.4 um2, 55.60%
   * - power, IR drop
     - 29.89 mW
     - 29.98 mW
     - 29.99 mW, 0.31%
   * - verdict
     - OPEN (drc)
     - FAIL (slack, clocks)
     - PASS

The slice is signed off at slice ECO 5.
The DRC reads a sample of 54 windows, so the windows it did not read are unchecked; the clock slew at TT stands 0.5 ps under its limit on one leaf.
The project's own floorplan check still fails the slice on utilization (55.60% against 53%), which sign-off does not judge.

Top route 4
-----------

``signoff run signoff/remap_engine.toml -j 8 --record --out build/signoff_runs/remap_engine_s7`` was run on top route 4 (top_11_route), finished with the views and GDS of slice ECO 4, at commit ``1d2f207`` in a build folder of its own, every check, both modes and all three corners.
It took 3 h 31 min, beside the slice's fourth ECO round, the slice's sign-off run and two CI runs, and wrote the top's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 88 s
   PASS  rtl          6 of 6 items passed, 886 s
   OPEN  lvs          6 of 7 items passed, 1302 s
           fail shorts: 1437 shorts: VDD to VSS to _00005_ to _00006_, hbm1_rsp_data[146] to hbm1_rsp_data[168], ...
   PASS  bench        15 of 15 items passed, 1464 s
   PASS  gatesim      22 of 22 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 1672 s
   FAIL  electrical   1 of 13 items passed, 1960 s
           fail capacitance/func/SS_restricted: 1 pins over; worst place39119/Y 104.7 fF (at most 92.16)
           fail slew/func/SS_restricted: 3225 pins over; worst hold47806/A 1.293 ns (at most 0.32), ...
   OPEN  slack        11 of 30 items passed, 1963 s
           fail setup/func/SS_restricted: -1.8078 ns (at least 0), scan_in[6] to u_slice_6/scan_in; 3370 of 29172 endpoints miss
           fail hold/func/SS_restricted: -0.49446 ns (at least 0), u_crossbar.g_lane[6].u_request.g_entry[3].flit[20]$_DFF_P_/QN to
                u_crossbar.g_lane[0].u_request.g_entry[7].flit[20]$_DFF_P_/SI
           fail pulse_width/func/SS_restricted: -0.004093 ns (at least 0), u_crossbar.g_lane[3].u_request.g_entry[3].flit[9]$_DFF_P_/CLK
   PASS  power        4 of 4 items passed, 2443 s
   OPEN  drc          3 of 29 items passed, 4450 s
           note: the deck ran on 512 of the die's 2560 windows; --seed draws others
   OPEN  clocks       11 of 16 items passed, 11892 s
           fail port_skew/func/SS_restricted/clk: 0.31613 ns (at most 0.0625), ... 58 of 1155 port registers over
           fail slew/func/TT_restricted: 495.66 ps (at most 60), u_crossbar.g_lane[3].u_request.g_entry[3].flit[9]$_DFF_P_/CLK; 3361 of 11835 pins over
   OPEN  ir           1 of 2 items passed, 12185 s
           fail drop/VSS 30.574 % (at most 2), 214 mV at clkbuf_2_3_0_flop_clock_4 (723.06, 9.72)
   OPEN  routing      4 of 46 items passed, 12567 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail remap_slice no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL remap_engine (not signed off): 21 passed; failed: electrical; open: routing, ir, drc, lvs, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The one miss that no pending row covered is the capacitance of ``place39119/Y`` (104.7 fF against 92.16 fF), a new class in this route; it is now pending with the others, whose rows were rewritten with this run's figures.
The levels check finds no run of the slice on the GDS that the top holds, since the top was finished with slice ECO 4 and the slice's passing run is of slice ECO 5; with no slice run counted, the top's power figure (6.60 mW) is that of its own cells only, where top route 3's run (245.9 mW) counted the slices' runs as well.

.. list-table::
   :header-rows: 1

   * - figure
     - top route 3 (signoff_02)
     - top route 4
   * - setup slack at SS
     - -676.6 ps (scan_in[7] to slice 7)
     - -1,807.8 ps (scan_in[6] to slice 6)
   * - hold slack at SS, FF
     - -739.1 ps, -655.6 ps
     - -494.5 ps, -517.1 ps
   * - LVS shorts, DRC rules broken, routing items failed
     - 1,386, 25, 40 of 44
     - 1,437, 26, 42 of 46
   * - clock slew at TT, port skew at SS
     - 405 ps, 353 ps
     - 495.7 ps, 316 ps
   * - VSS drop
     - 19.4%
     - 30.6%
   * - verdict
     - FAIL
     - FAIL (electrical)

DRC and the routing check again take most of the run's time and sample only part of the die (512 of 2,560 DRC windows).
