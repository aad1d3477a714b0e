Slice 15: the repaired slice to the end, and the detailed route's workers
=========================================================================

Slice 15 is ``make final-slice DR_THREADS=12`` in a clean clone of ``e0d73cb`` (RTL of ``1a00b6f``) from an empty build folder, on a new machine, at four threads.
It repeated slice 14 figure for figure up to its global route: 37,910 cells synthesized, placed +56.6 ps, tree +14.5 ps (325.0 ps insertion at SS, 185.6 ps at FF), global route -52.2 ps before repair and +8.6 ps (hold -3.5 ps) after it, without overflow.

Four workers in every detailed route
------------------------------------

Its detailed route started with twelve threads on the command line, yet the process held eight threads and only four of them ever ran (``top -H``: four at 90% each, the other four idle with under two seconds of processor time).
``flow/common.tcl`` sets the session's thread count from ``THREADS``, which make exports as 4, and that call comes after the command line's ``-threads``.
So every detailed route and ECO route of this project so far had four workers, whatever ``DR_THREADS`` said: slice 14's "twelve", top route 15's "fourteen" and slice 13's "ten" included.
Slice 14's slow passes (61 and 84 minutes) were four workers on a slower or busier machine; slice 15's first pass, also with four, took 26 min 46 s, as slice 13's did.

Since ``702e70d`` the detailed-route stages pass ``THREADS=$(DR_THREADS)`` as well.
The running make was stopped once the route stage had saved its database and was started again, so slice 15's route has four workers and its ECO routes twelve.

.. list-table::
   :header-rows: 1

   * - detailed route
     - workers
     - first pass
     - processor time of the first pass
   * - slice 15, from the global route
     - 4
     - 26 min 46 s, 22,112 violations
     - 1 h 45 min
   * - slice 15, first ECO round
     - 12
     - 10 min 39 s, 1,893 violations
     - 1 h 41 min
   * - slice 13, first ECO round (slice_route_12_link_pins)
     - 4
     - 19 min 35 s, 1,542 violations
     -
   * - top route 15 (top_18_route_density)
     - 4
     - 1 h 38 min, 37,404 violations
     -
   * - top route 18, below
     - 8
     - 39 min 45 s, 41,550 violations
     - 5 h 2 min

The slice's route from its global route: 22,112 violations after the first pass, 4,393 after the second (36 min), 3,655 after the third (35 min), 245 after the fourth (19 min), 75 after the fifth, 14 after the seventh, 1 after the ninth, and none after the twenty-second, 2 h 30 min in all.
The last 14 were two link pins beside the M5 straps at x 76.7 um (``clk`` and ``mesh_req_data[62]``) and a cluster at (87, 107) um among the miss-status entries' clock gates.
No antenna fault was left.

ECO rounds
----------

The ECO rounds ran with twelve workers.
Rounds 1 and 2 ran ``flow/eco.tcl`` of ``e0d73cb``; rounds 3 and 4 the script of ``7896ed7`` and ``8c56c95`` respectively, put into the clone while its make ran (the make had read its content stamps at the start).

.. list-table::
   :header-rows: 1

   * - round
     - extracted before the edits: setup WNS, TNS, hold WNS (ps)
     - clock pins over 57 ps at TT (worst)
     - edits
     - detailed route
   * - 1
     - -13.5, -90.7, +0.9
     - 16 of 10,668 (64.9 ps)
     - 97 cells changed, 246 nets rerouted; +6.1 ps and hold +4.3 ps on kept wires
     - 1,893 violations after the first pass (10 min 39 s), none after 48 min
   * - 2
     - -0.3, -0.3, +4.6
     - 16 (65.0 ps)
     - 12 cells, 62 nets; +11.3 ps and +2.9 ps on kept wires
     - none after 28 min
   * - 3
     - +6.7, 0, +4.1
     - 16 (64.0 ps)
     - one leaf driver moved, 48 nets, no repair pass
     - 521 violations after the first pass (11 min), none after 34 min
   * - 4
     - +6.8, 0, -11.5
     - 8 (59.5 ps), all on entry 0; entry 1's moved leaf under 57 ps
     - entry 0's leaf driver moved, 52 cells changed, 144 nets; +10.7 ps and hold +3.4 ps on kept wires
     - none after 22 min

The 16 pins over the margin are the sixteen flops of two predictor buffer entries, each on a gated leaf whose driver (``clkbuf_2_2_0`` of ``u_predictor_buffer.g_entry[0]`` and ``[1]``) the tree had placed at (44.9, 77.5) um, 74 um from its eight flops at (11 to 18, 28 to 36) um.
Rounds 1 and 2 swapped that driver from BUFx12 LVT to SLVT and then to BUFx12f, and the slew moved from 64.9 to 65.0 and 64.0 ps: the leaf's wire, not the driver, sets it.
Since ``7896ed7`` a listed leaf driver more than 25 um from the centre of its registers moves there with the tree's dummy load on its net (``eco_clock_leaf_distance``), and the long wire then lies ahead of it, where the branch driver loads only four buffers.
Round 3 moved the entry 1 driver only, since the script of ``7896ed7`` moved a driver over the limit itself and entry 0 read 60.0 ps, and it skipped its repair passes, since it judged its start on the moved nets' old extracted wires.
``8c56c95`` moves any listed driver that is far from its registers and judges the start on the moved nets' estimates.
On round 2's database, a trial of the edit session with that script moved both drivers, the first repair pass took hold from -13.2 ps back to +5.0 ps on kept wires with 29 cells, and setup stayed at +11.3 ps.
Round 3's unrepaired move showed in round 4's extraction as -11.5 ps of hold at FF, and its leaf read under 57 ps at TT, where it had read 64.0 ps.
Round 4 moved entry 0's driver, and its first repair pass took hold back to +3.4 ps on kept wires.

The finish (fill, extraction, GDS) after round 4 read, from its own extraction:

.. code-block:: text

   cells 52330
   cells_area_um2 7704.5
   extracted_wns_ps 10.6
   extracted_tns_ps 0.0
   extracted_hold_wns_ps 2.9
   insertion_delay_ps SS_restricted 307.2
   insertion_delay_ps FF_restricted 178.7

Top 22 and a trial route at eight workers
-----------------------------------------

Top 22 is the top placed against the placed slice 15's views (``SLICE_VIEW_STAGE=place``), in a clone of ``e0d73cb`` with the slice's placement linked in: +15.0 ps, 8,267 um2, 82.79%, and a routing estimate of -174.0 ps with 422 overflowing edges (278 on M6; the estimate has no M6 correction).
Its tree waits for the finished slice's views.

To see how the top's detailed route runs with more workers, a copy of top 22's build folder went on to a tree and a route against the same placed views (top clock tree 27 and top route 18).
An ideal-clock view leaves hold into the slices out of repair, so these figures are not those of a top on the finished slice.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - top clock tree 27, after repair
     - +13.7
     - +5.4
     - 4,406 hold buffers, 5,496 slice inputs left out of hold repair; 9,162 um2
   * - top route 18, global route after repair
     - +10.8
     - +5.0
     - no overflow, 1,853,673 um of wire, 21 minutes
   * - top route 18, first detailed-route pass
     -
     -
     - 41,550 violations in 39 min 45 s at eight workers (5 h 2 min of processor time), 22.6 GB

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41550.
   [INFO DRT-0267] cpu time = 05:02:02, elapsed time = 00:39:45, memory = 20476.82 (MB), peak = 22589.51 (MB)

The route was stopped early in its second pass: its memory and that of the slice's ECO route (24 GB) left under 5 GB of the machine's 47 GB free.
So the top's detailed route needs the machine alone; at eight workers its first pass takes two fifths of the time that four took on top route 15, and its whole route was not run.

Not run
-------

- Slice 15's sign-off run, its clock report and its views for the top were not run: the finish ended as this round ended. So the clock slew at TT after round 4 (entry 0's moved leaf) was not measured, and the slice is not signed off.
- The top has no tree, route or sign-off on the finished slice 15's views.
