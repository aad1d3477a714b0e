Sign-off 9: slice 15, the repaired slice, with its fifth and sixth ECO rounds
=============================================================================

Both runs are ``signoff run signoff/remap_slice.toml -j 6 --record --out`` (a folder of its own) in slice 15's clone with its build folder (runs/slice_route_14_threads.rst), every check of both modes at all three corners.

First run: slice 15 as finished after four ECO rounds
-----------------------------------------------------

Run in the clone at ``6d5b22f`` (whose flow and design files are those of ``8c56c95``) on the finished slice 15: 52,330 cells, +10.6 ps of setup and +2.9 ps of hold on the finish stage's extraction.
Every check but one passed, the clock slew at TT included (so the leaf driver that round 4 moved reads under 60 ps):

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 576 s
           fail slew/func/SS_restricted: 2 pins over; worst _45357_/B 0.3466 ns (at most 0.32), _45356_/Y 0.3393 ns (at most 0.32)
           fail slew/func/FF_restricted: 11 pins over; worst _48200_/A2 0.3275 ns (at most 0.32), _48199_/B 0.3275 ns (at most 0.32)
           fail slew/shift/SS_restricted: 2 pins over; worst _45357_/B 0.3466 ns (at most 0.32), _45356_/Y 0.3393 ns (at most 0.32)
           fail slew/shift/FF_restricted: 11 pins over; worst _48200_/A2 0.3275 ns (at most 0.32), _48199_/B 0.3275 ns (at most 0.32)
   SIGNOFF FAIL remap_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two drivers:

- ``_45356_``, an OAI22x1 (RVT) at x 110.5, y 94.5 um, drives its one load ``_45357_/B`` at y 54.3 um, 40 um away.
- ``wire20184``, a BUFx24 (RVT) at x 61.2, y 86.7 um that the placement's repair put on a 66-load net, drives loads from y 89 to y 124 um; the far ones, 30 to 37 um away, are the listed ones.

The ECO stage had listed both in every round (27 pins in round 4's extraction) and sized neither, since each is already the widest cell of its function ("no wider cell" in each round's log).
Its repair_design, on Steiner estimates, saw no miss there.

Fifth and sixth ECO rounds
--------------------------

Since ``e543710`` the ECO stage gives a listed driver without a wider cell a BUFx4: next to the driver, for all its loads, when the driver's own output is listed, and otherwise for its listed loads; a round whose edits changed cells before repair legalises them and judges its start on the changed nets' estimates.
``8015b50`` mended the collection of listed loads (the first edit buffered only the last of wire20184's 11 listed loads, and was stopped in its route).
Both rounds below ran ``make`` with the rounds before marked old (``-o``).

.. list-table::
   :header-rows: 1

   * - round
     - edit
     - detailed route
     - finish (extracted)
   * - 5, first trial (``8015b50``)
     - BUFx4 next to ``_45356_``; BUFx4 at the centre of wire20184's 11 listed loads (x 53.0, y 122.3 um); start on estimates +10.6 ps, hold +2.9 ps, so no repair pass
     - clean after 24 min, twelve workers
     - setup -26.2 ps, hold +3.8 ps, no slew miss; the new buffer's input read 235.5 ps after 77.8 ps of wire, as the buffer took the whole long wire's length ahead of it
   * - 5 (``c83e4eb``)
     - the second buffer halfway between wire20184 and its loads' centre (x 57.5, y 104.6 um); start +10.6 ps on estimates, no repair pass
     - clean after 59 min, six workers beside the top's detailed route
     - setup -12.3 ps (the buffer's input 184.8 ps after 59.6 ps of wire, the buffer 109.3 ps), hold +3.8 ps, no slew miss
   * - 6 (``c96a39e``)
     - from round 5's extraction: the new buffer swapped to SLVT in the first pass (+10.7 ps on kept wires), two hold buffers
     - clean after 34 min, six workers
     - setup +10.7 ps, hold +4.5 ps; 52,334 cells, 7,704.8 um2

The Steiner estimate of the new buffers' nets showed the round's start inside its targets both times, so only the round after, on their extracted routes, could repair them; the make now has six rounds.

Second run: slice 15 after round 6
----------------------------------

Run in the clone at ``c96a39e`` on the finish of round 6, with ``make clock-report-slice`` (2 of 2 targets met: port registers within 36.6 ps of the mean at SS and 20.0 ps at FF; build/remap_slice/final/clock_report.txt of round 6) and the views for the top written from it.
It took 31 minutes (its last check ended 1,860 s in) and wrote the slice's rows of runs/signoff.csv.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 211 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  clocks       10 of 10 items passed, 758 s
   PASS  routing      6 of 6 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1672 s
           note: the deck ran on 58 of the die's 288 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 1860 s
   SIGNOFF PASS remap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 9 (slice 15, round 6)
     - sign-off 8 (slice 13, RTL before the repairs)
   * - setup slack at SS, hold slack
     - 8.6 ps, 4.5 ps
     - 9.7 ps, 1.1 ps
   * - clock slew at TT, port skew at SS
     - 52.9 ps, 36.6 ps
     - 41.1 ps, 24.3 ps
   * - static IR drop, VDD and VSS (fed at the top's vias)
     - 0.331% (2.32 mV), 0.324% (2.27 mV)
     - 0.325%, 0.324%
   * - power
     - 30.12 mW
     - 30.06 mW
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - cells synthesized, cell area, wire
     - 37,905, 7,704.8 um2, 443,683 um
     - 37,706, 7,636.7 um2, 432,145 um

The DRC check reads a sample of 58 windows of 288, so windows it did not read can hold markers.
