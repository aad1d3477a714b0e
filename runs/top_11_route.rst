Top route 4: the top of clock tree 9 routed and streamed with slice ECO 4
========================================================================

Top route 3, the top's only whole sign-off run so far, was routed against the views of slice route 4, whose pins have moved since (slice_route_08).
To have a top that matches the slice of this line, top clock tree 9 (top_10_scan_groups: placed against the views of slice 9, its tree built against those of slice clock tree 7, clones joined to the nearest clocked gate) was taken through global and detailed routing and finished with the views and GDS of slice ECO 4 (slice_route_09).
The global route overflows, as in every earlier top, so it was taken with ``ACCEPT_GLOBAL_ROUTE=1`` for a database that the sign-off command can read, and detailed routing made one pass (``detail_route_iterations`` 0 at the top).

The run used the scripts of commit ``a8c55e7`` (the top's route and finish scripts are unchanged since ``9ae99bb``) at eight threads, in a build folder of its own:

.. code-block:: text

   make route-top ACCEPT_GLOBAL_ROUTE=1 THREADS=8 -o build/remap_engine/cts/cts.odb
   make final-top THREADS=8 -o build/remap_slice/final/final.gds -o build/remap_engine/cts/cts.odb

The clock tree stage was marked old (``-o``), because it was built by the scan script of branch ``top-s6``, which differs from this line's only in its unused clock-group option.
The global and detailed route read the slice views of slice ECO 3 (the ECO moves no pin, so only the route stage's timing figures rest on the older views); finish read the views and GDS of slice ECO 4, copied into that build folder.

Global route
------------

.. code-block:: text

   route: non-default rules taken off 316 nets
   M2             1358163        496728           36.57%             4 /  0 / 3053
   M4             1305692        451184           34.56%             4 /  0 / 2389
   M6             2882242        904449           31.38%             8 /  2 / 24115
   M7             6013810        338525            5.63%             1 /  2 / 172
   Total         14437527       3068813           21.26%            21 / 10 / 30451
   [INFO GRT-0018] Total wirelength: 2014396 um
   WARNING: global route taken despite 10005 overflowing edges, setup WNS -3480.2 ps (limit -25 ps)

This is top global route 5 again at eight threads instead of six (10,005 overflowing edges against 10,007, 30,451 in all against 30,486).
M6 holds 24,115 of the 30,451: over a slice the top has only M6 for east-west wires, since the slice abstract blocks M1 to M5, and every slice's link runs east to the crossbar core (top_03, top_04).
Hold read -634.0 ps on global-route parasitics.

Detailed route and finish
-------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 161922.
   [INFO DRT-0267] cpu time = 06:23:22, elapsed time = 00:50:37, memory = 16733.64 (MB), peak = 19096.45 (MB)
   [INFO ANT-0002] Found 0 net violations.

   cells 64262
   cells_area_um2 9399.5
   extracted_wns_ps -1885.5
   extracted_tns_ps -725234.0
   extracted_hold_wns_ps -517.1
   insertion_delay_ps clk SS_restricted 1591.4
   insertion_delay_ps axi_clk SS_restricted 1452.2

The router's report lists shorts, metal spacing, end-of-line spacing and keep-out, and cut spacing as its largest classes (each capped at 10,000 lines in the report).

Worst setup paths on the extracted parasitics (SS):

.. code-block:: text

   -1885.5  scan_in[6] (input port clocked by clk) to u_slice_6
   -1440.2  scan_in[7] (input port clocked by clk) to u_slice_7
    -690.0  u_crossbar.g_lane[1].u_unpack.flit_select[3] to u_crossbar.g_lane[1].g_stage[1].u_stage.rsp_data_out[45]
    -664.5  u_crossbar.g_lane[1].u_unpack.flit_valid to the enable of u_crossbar.g_lane[1].g_stage[1].u_stage.u_rsp_gate.u_icg

The two worst are scan ports timed at 800 MHz in the functional mode, whose paths hold repair had padded (top_10); the worst functional path is the crossbar's lane 1 response unpacking, -690 ps.
The final report lists 3,242 pins over the 320 ps slew limit at SS (worst ``hold47806/A`` at 1,292.7 ps), mostly in the crossbar's lane 4 and lane 7 request buffers: route repair is off at the top.

Clock
-----

``scripts/clock_report.py`` on the finished top and its extracted SPEF (SS):

.. code-block:: text

  clock     trunk level 1        2    156.4    242.7     86.3
  clock     trunk level 2        4    242.6    427.3    184.7
  registers of clk: 11753, mean 1591.0 ps, 864.8 to 1952.0 ps, skew 1087.2 ps
    u_slice_0                pin   864.8 ps, registers  1160.2 ps, -430.8 ps from the top's clk mean
    u_slice_6                pin  1217.8 ps, registers  1513.2 ps,  -77.8 ps from the top's clk mean
  slice register arrival 1160.2 to 1513.2 ps, spread 353.0 ps, mean -277.0 ps from the top's clk mean

As in top route 3, the trunk's branches that cross the overflowing east half arrive later (86 ps at the first level, 185 ps at the second), and the slices east of the middle are clocked up to 353 ps after the western ones.
Insertion grew from 1,275.5 ps after the tree (top clock tree 9) to 1,591.4 ps extracted, against 1,193.8 ps in top route 3.

Compared with top route 3
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top route 3 (clock tree 7, slice route 4 views)
     - top route 4 (clock tree 9, slice ECO 4 views)
   * - overflowing edges, total overflow
     - 10,005, 28,657
     - 10,005, 30,451
   * - router violations after one pass
     - 156,746
     - 161,922
   * - extracted setup WNS, TNS
     - -722.0 ps, -380,653.4 ps
     - -1,885.5 ps, -725,234.0 ps
   * - extracted hold WNS
     - -481.7 ps
     - -517.1 ps
   * - clk insertion at SS, extracted
     - 1,193.8 ps
     - 1,591.4 ps
   * - cell area
     - not kept
     - 9,399.5 um2

The joined clones no longer hang on a 477 um branch, but nothing here relieves the M6 overflow over slices 5 to 7, and the scan ports' padded functional paths set the setup WNS.
The sign-off run of this database is recorded in runs/signoff_05_eco_rounds.rst; the picture ``runs/remap_engine_route.png`` is of this run.
