Slice global route 1 and 2: nets across the east tag bank
=========================================================

The slice is judged at global route before detailed routing starts.
Global routing uses M2 to M5 with the clock on M4 and M5 and a 25% adjustment on every layer.
Detailed routing starts only from a route with no overflow and a setup WNS of -25 ps or better.
Neither run reached that point, so the slice has no detailed route, fill or GDS yet.

Run 1: placement without routing-aware repair
---------------------------------------------

Run 1 took the tree of clock tree run 1 (59,674 cells).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              510258        195949           38.40%             2 /  1 / 837
   M3              724110        341321           47.14%             1 /  9 / 368
   M4              554373        171405           30.92%             1 /  0 / 175
   M5              531723        156741           29.48%             0 /  4 / 95
   Total          2320464        865416           37.29%             4 / 14 / 1475

Setup WNS on the routed lengths was -432.9 ps (TNS -68.0 ns), and -477.7 ps on 1,640 endpoints after ``repair_design``.
``repair_timing`` then made no reported progress in 20 minutes, and the run was stopped.

Cause
-----

Usage is low on average, and the overflow is local.
Of the 1,197 overflowing edges, 1,100 have a capacity of 0, and they lie over the two tag banks, 834 of them over the east bank (``g_bank[1]``, x 31.3 to 48.0 um, y 86.4 to 170.4 um).
The banks obstruct M1 to M4, and M5 runs north to south, so no horizontal wire can cross a bank.
The banks reach 1.3 um below the core's north edge, so the only way round is south of y = 86.4 um.

Only 44 nets run over blocked edges (36 logic nets and 8 scan nets), each across the whole bank.
They join cells in the 14 um region between the banks to cells just east of the east bank, at the same height (for example ``_42236_`` at x = 88.0 um drives ``_42237_`` at x = 22.9 um, both at y = 97.5 um).
The placer's wire model crosses the bank in a straight line, so it spreads the tag-check logic over both sides.
The same detours explain the setup loss: the tag bank paths that placement saw as met were long routes around the bank.

Run 2: placement with routing-aware repair
------------------------------------------

Placement now repairs once more on a global route, which brought its own routing estimate to -6.9 ps with 649 units of overflow.
Its congestion report still has 513 edges of capacity 0, from 22 nets, every one between x = 20 to 28 um and x = 50 to 55 um at y = 100 to 122 um.
Run 2 took clock tree run 3 (65,116 cells).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              510258        210312           41.22%             4 /  0 / 721
   M3              724110        361226           49.89%             0 / 10 / 443
   M4              554373        184711           33.32%             3 /  0 / 192
   M5              531723        165605           31.14%             0 /  5 / 109
   Total          2320464        921854           39.73%             7 / 15 / 1465

Setup on the routed lengths improved from -432.9 ps to -128.8 ps, but the overflow did not change.
After ``repair_design`` and an incremental route the WNS was -172.2 ps on 1,170 endpoints, and this time ``repair_timing`` met setup, mostly by threshold swaps:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -172.247 |   -20761.7 |   -23486.4 |   1170 | u_fill_buffer.u_ram.u_macro/wd_in[119]
    final |       6 |     251 |        2 |      1 |     5 |    +0.0% |   10.270 |   -13444.2 |        0.0 |      0 | u_slice_registers.clear_unqueued\[17\]$_SDFFE_PN0P_/D
   [INFO RSZ-0051] Resized 251 instances: 58 up, 0 up match, 0 down, 193 VT

Hold repair then added 121 buffers (-12.7 ps on 391 endpoints to +18.5 ps), and the last incremental route lost setup again:

.. code-block:: text

   [INFO RSZ-0032] Inserted 121 hold buffers.
   wns_ps -160.9
   tns_ps -1069.0
   Error: route.tcl, 80 global route has 1009 overflowing edges

The worst path ends at the fill buffer's ``wd_in[69]`` through a hold buffer that drives 69.6 fF and reaches the pin with a 1,250 ps slew, and 46 pins exceed the 320 ps slew limit, most of them on the nets that cross the east bank.
The congestion report of the last incremental route has 1,167 overflowing edges, 881 of them at capacity 0.
The figure of 1,009 in the error and in global_route.txt was read from a copy of the report after ``repair_design``, because the incremental routes rewrite the first report and not the file named to them; route.tcl now reads the first report.
The checkpoint was kept as global_route_rejected.odb.

Setup was within reach at global route (+10.3 ps after ``repair_timing``), and the overflow over the banks, with the slews and detours that come with it, keeps the slice from detailed routing.
Of its 1,018 overflowing edges, 883 have a capacity of 0 (668 over the east bank and 168 over the west bank), from 62 nets, 12 of them scan nets.
The rest lie at the south mouth of the region between the banks, along the HBM3 pins at the south edge and in the 1.3 um strip above the banks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells (taps included)
     - 59,674
     - 65,116
   * - total overflow
     - 1,475
     - 1,465
   * - overflowing edges (of them at capacity 0)
     - 1,197 (1,100)
     - 1,018 (883)
   * - nets over blocked edges
     - 44
     - 62
   * - setup WNS before repair
     - -432.9 ps
     - -128.8 ps
   * - setup TNS before repair
     - -68.0 ns
     - -23.8 ns
   * - hold WNS before repair
     - -36.3 ps
     - -12.7 ps
   * - setup WNS after repair
     - not reached
     - +10.3 ps, then -160.9 ps after hold repair
   * - hold WNS after repair
     - not reached
     - +18.5 ps

Fix needed
----------

The routing stage cannot mend this, since no routing layer of the slice crosses a bank from west to east.
The cure lies in the floorplan or in placement:

- a channel of a few rows between the tag banks and the north edge of the core, so that M2 and M4 can pass above the east bank, or
- a placement blockage over the region between the banks, beyond the strip in front of the bank pins, so that the tag-check cone is not split across the east bank.

The scan order adds the scan nets above, since a band two rows tall runs across the whole slice.
A chain that turns at a macro's edge would remove them.

A trial with the global adjustment lowered to 5% over the tag banks and their mouth (x 0 to 60 um, y 70 um to the top) was stopped at its 50th extra iteration, once placement had changed, and gave no figure.
