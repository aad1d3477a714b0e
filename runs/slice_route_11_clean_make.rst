Slice 11: a clean make of the slice with the current scripts
=============================================================

Slice ECO 6, the signed-off slice, ran its global route in two steps (the stage, then the rejected route rerouted by hand) and its first ECO round before the pin step was committed (slice_route_10_outline).
Slice 11 is ``make final-slice`` in a clean clone, from an empty build folder, at four threads and eight for detailed routing.

The first attempt, at ``f9ac07f``, stopped at the global route: the first route had no overflowing edge, so the router wrote no congestion report, and the stage failed to open it.

.. code-block:: text

   Total          2250224        744447           33.08%             0 /  0 /  0
   Error: route.tcl, 67 couldn't open "build/remap_slice/route/congestion.rpt": no such file or directory

The overflow is now read from the router's final table, which it always prints, at both levels (``1a09a0d``), and make went on from the global route stage, the stages before it being unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow / violations
     - cells (um2), utilization
   * - placed (slice 11)
     - +70.8
     -
     -
     - 6,569.4, 49.13%
   * - clock tree (slice clock tree 9)
     - +30.9
     -
     -
     - 7,637.8, 53.19%
   * - first global route, before repair (slice route 7)
     - -27.5
     - -5.9
     - 0
     - 7,637.8, 53.19%
   * - after repair and the full route
     - +9.3
     - -1.2
     - 0
     - 7,702.4, 53.43%
   * - detailed route
     -
     -
     - 0 violations (1 h 51 min at eight threads)
     -
   * - first ECO round, extracted, before its edits
     - -8.4 (TNS -19.6)
     - -0.9
     -
     -
   * - first ECO round, after its edits on kept wires
     - +7.2
     - +5.0
     - 110 cells, 278 nets to reroute
     -

The clock tree's mean register arrival is 335.1 ps at SS and 192.3 ps at FF on placement parasitics.
The full route gave no negative slack, so the stage did not repair and route again.
The first ECO round's edits sized up two drivers for slew on the routed wires, moved one pin off the M5 straps (``mesh_rsp_data[38]``), and made no clock driver stronger (no clock pin within 3 ps of the 60 ps limit at TT).
Its detailed route of the 278 nets stood at 14 violations after its sixth iteration, of 30, when this record was written; the later rounds, the finish and the sign-off run of slice 11 had not run.
