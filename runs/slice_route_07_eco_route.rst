Slice ECO 2: the ECO's detailed route finished, finish reads the ECO
====================================================================

The ECO stage (``flow/eco.tcl``) was run again on the routed database of slice route 4, with the same edits as slice ECO 1, and its detailed route now ends with no violation.
Finish reads the ECO's database, so ``make final-slice`` runs route, ECO, finish, and the views follow from the finished slice.
The chain was made with ``make`` in one run (route and the stages before it marked old with ``-o``), at four threads, and the views afterwards with ``make views-slice``, one corner a session.

Cause
-----

On a routed database the router loads every routed net into the worker that covers its wires, and finds that net's pins from the ends of its wires and from its vias.
A wire that meets a pin exactly on a gcell edge therefore hands the pin to the workers on both sides of the edge.
Where every access point of the pin lies on one side, the worker on the other side finds none and stops the run:

.. code-block:: text

   [ERROR DRT-1231] Pin u_miss_link.g_pack[1].g_slot[1].word[44]$_DFF_P_/SE does not have access point

In slice route 4 the scan-enable net of that flop (``net7383``) reaches the M2 shape of the SE pin at x = 107.730 um.
That is a gcell edge (570 nm gcells), and also the edge of a first-iteration worker, whose boxes are seven gcells wide.
The worker west of that edge found none of the pin's access points.
The edits do not touch that net. The neighbour rule of slice ECO 1 passed this pin only because its 4,377 nets happened to include ``net7383``.

Fix
---

The neighbour rule was removed.
After the edits, the script reads every routed signal and clock net's wire and destroys it as well where a wire end or via on a gcell edge lies on one of the net's own pin shapes, on the same layer.
On this database that is 70 pins on 69 nets, ``net7383`` among them, so 151 nets were rerouted in all: 82 for the edits and 69 for the rule.
Every gcell edge is taken, not only the first iteration's, because later iterations shift their workers.

Destroying every signal wire and keeping the guides was not tried.
It amounts to the full detailed route of slice route 4, which took 2 h 5 min, against the 22 minutes that one pass over the slice takes here.

Detailed route
--------------

.. code-block:: text

   eco: 36 new or resized cells
   eco: 70 pins met on a gcell edge
   eco: 2 cells moved, 151 nets to reroute
   [INFO DRT-0199]   Number of violations = 1427.
   [INFO DRT-0199]   Number of violations = 607.
   [INFO DRT-0199]   Number of violations = 541.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.

The router ran 7 iterations in 1 h 14 min at four threads, with a peak of 19.4 GB.
Iterations 0 and 1 took 22 minutes each, iterations 2, 3 and 6 about nine minutes each, and the other two under two minutes.
Total wire length went from 432,781 um to 432,841 um.

Results
-------

The table compares sign-off of the finished ECO database (``--only drc,slack,electrical,routing,lvs``) with the whole sign-off run of slice route 4.
Both rest on the SRAMs' typical-only views, so the timing figures are estimates.

.. list-table::
   :header-rows: 1

   * - check
     - slice route 4
     - slice ECO 2
   * - setup WNS, func, SS
     - -26.9 ps (33 endpoints, TNS -288 ps)
     - +1.6 ps
   * - hold WNS, func, FF
     - -1.5 ps (2 endpoints)
     - +3.5 ps
   * - hold WNS, func, SS and TT
     - +10.3 ps, +5.0 ps
     - +17.1 ps, +10.8 ps
   * - slew at SS
     - 2 pins over 320 ps (clock-gate SE, 327.6 and 326.2 ps)
     - 0 pins over, worst 308.5 ps
   * - capacitance
     - 0 pins over
     - 0 pins over
   * - routing: opens, shorts, rule violations
     - 0, 0, 0
     - 0, 0, 0
   * - router violations
     - 0
     - 0
   * - DRC, judged markers (stock-rule markers)
     - 12 M5.S.1 (20,412)
     - 12 M5.S.1 (20,400)
   * - LVS
     - pass
     - pass
   * - cells, cell area
     - 51,355, 7,623.3 um2
     - 51,384, 7,626.2 um2

The worst setup path now runs from the HBM3 scheduler's queue read pointer (``u_hbm_scheduler.u_queue.read_pointer[0]``) to ``u_hbm_scheduler.operation_address[9]``.
The worst hold path at FF ends at ``u_tag_pipeline.update_predictor_data[0]``.
The finish stage's own figures on its extracted SPEF agree (setup +1.6 ps, hold +3.5 ps, insertion delay 303.9 ps at SS and 176.5 ps at FF).
The slack and electrical checks still read FAIL, but only because the pending rows for setup, hold and slew now have nothing under them and must be removed.

The views were written again from the finished slice.
The LEF is unchanged, and the Liberty figures moved by a fraction of a picosecond (one arc of the SS view went from 146.32 to 146.65 ps).

What was not checked
--------------------

- Only drc, slack, electrical, routing and lvs were run. The whole sign-off run (equivalence, gate-level bench, antenna, power, IR drop, clocks, frozen) has not been made on this database.
- The two BUFx12f that ``repair_design`` puts on the victim buffer's ``wd_in[66]`` and ``wd_in[230]`` are still in the edits, although sign-off never flagged those nets.
- The setup margin at SS is 1.6 ps.
- The 12 M5.S.1 markers come from pin placement and are not an ECO matter (slice_route_06). The deck ran on 54 of the die's 270 windows, as in slice route 4.
- The top has not been rebuilt against the new views.
