Top clock tree 24 and top routes 13 and 14: the finished slice's views, and M6 over the slices
==============================================================================================

Top clock tree 24 is top 19's placement with its tree built against the views of the finished slice 13 (``make views-slice`` from slice 13's final database, ``SLICE_VIEW_STAGE=final``, the default), not those of its tree stage.
Top routes 13 and 14 are global routes of that tree, with the route stage of ``b2e3831`` and of ``05b6761``.
Each ran in a build folder of its own at four threads, with the scripts of ``b2e3831`` for the tree.

Hold padding came from the slice's tree-stage views
-----------------------------------------------------

Top clock trees 22 and 23 were built against the views written from slice 13's tree stage.
Those views put the slice's mean register arrival 20.7 ps later at SS and 9.1 ps later at FF than the finished slice does (the views' ``insertion_delay_ps`` files read 331.7 and 189.7 ps, against 311.0 and 180.6 ps), so the top balanced its own registers to a slice that is later than the routed one.
Every die input into a slice then missed hold by that much more, and hold repair padded about 5,000 endpoints.
Built against the finished slice's views, the same placement needed 3,506 hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - endpoints under the hold margin before repair
     - hold buffers
     - setup after repair (ps)
     - hold after repair (ps)
   * - top clock tree 23 (top 18)
     - slice 13's tree stage
     - 4,479 and 33 scan inputs
     - 10,974
     - +11.2
     - +4.7
   * - top clock tree 24 (top 19)
     - finished slice 13
     - 659 and 36 scan inputs
     - 3,506
     - +20.0
     - +5.1

On placement parasitics (``scripts/clock_report.py`` on ``cts.odb``) the slices' clock pins sit 446.4 to 448.6 ps from the clock port at SS, the slices' registers within 2.2 ps of each other and their mean 0.7 ps after the top's (757.7 ps at SS, 461.4 ps at FF).
The top's own registers spread from 715.1 to 830.6 ps at SS; the late end is the port engines' beat registers behind their clock gate.

Global route: M6 over the slices
--------------------------------

The flow's global route of clock tree 24 (top route 13) left 394 overflowing edges, 364 of them on M6, and read -220.1 ps before repair.
It took 15 minutes, and the setup repair on its parasitics then made no progress in ten minutes, so the stage was stopped.
Its overflow lay over slices 5 to 7, most in rows that the router had filled with detours: ``net31365`` runs from a repeater in channel 6 at y 112 um to the east region at y 106 um, and was routed through y 162.45 um.
The worst path, lane 5's unpack select to slice 5's ``miss_rsp_data``, had 566 to 633 ps of slew on two detoured wires of 45 and 50 fF.

The router's own resource table gave the cause: M6 had 4,073,533 units of resource before the flow's adjustments, 55% of the 7.4 million that its track pitch gives over the die's gcells, while M7 had 99% of its own.
The global router halves a layer's capacity wherever the layer below is obstructed and the layer's default via is wide against its pitch, to leave room for the vias there, and M6 meets that rule over the slices' M5 obstruction (OpenROAD's ``GlobalRouter::adjustTransitionLayers``).
No signal via goes below M6 over a slice, so the router saw half the room that the detailed router has.
Since ``05b6761`` the route stage raises M6 by 0.9 and cuts it by half again in the 25 strips, channels and regions outside the slices, which gives 95% of M6 everywhere, as the 5% adjustment intends.

Three other ideas were judged on the same tree first, with a copy of the route stage before its repair:

.. list-table::
   :header-rows: 1

   * - global route of clock tree 24
     - time
     - overflow
     - setup before repair (ps)
   * - top route 13, FastRoute, 10 passes (``b2e3831``)
     - 15 min
     - 394 edges (M6 364)
     - -220.1
   * - CUGR (``global_route -use_cugr``)
     - 39 s
     - 8,988 nets, wire overflow 2,779
     - -76.0
   * - drivers repaired with 30% slew and capacitance margins first
     - 15 min
     - 467 edges (M6 431)
     - -250.7
   * - FastRoute with 50 passes
     - cut off after 64 min in pass 20
     -
     -
   * - every other M8 strap pair removed (router alone, no repair)
     - 15 min
     - 281 edges, against 384 for the same run on the database as built
     -
   * - top route 14, M6 restored over the slices (``05b6761``)
     - 2 min 51 s
     - 0
     - -69.8

The margins added 4,437 buffers and made the route worse.
The M8 straps' via stacks to the slices' M5 straps take two rows of M6 in every 10.8 um, but removing half of them raised M6's resources by only 1.2%, so the grid stays as it is.

Top route 14
------------

With M6 restored the route has no overflow and 1,561,736 um of wire, against 1,843,376 um on top route 13.
Before repair two endpoints missed: lane 2's unpack select to its stage in channel 5 (-69.8 ps) and lane 1's (-5.6 ps).
The repair resized 47 cells and added 61 hold buffers, and the route reads +14.2 ps of setup and +4.8 ps of hold, so detailed routing started from it.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             6442677       1046982           16.25%             0 /  0 /  0
   Total         20074102       2510330           12.51%             0 /  0 /  0

The route's parasitics still show 578 pins over the 320 ps slew limit, most at the inputs of link repeaters after long wires (up to 545.8 ps at ``wire37723/A``).
The route stage leaves slew on routed wires to the ECO stage.

Detailed route
--------------

Detailed routing of top route 14 ran at twelve threads with 30 passes allowed (``make route-top``, ``DR_THREADS=12``).
The first pass took 1 h 17 min and left 32,367 violations, the second 1 h 20 min and left 9,258, and the run was stopped in its third pass when this round ended, so it has no database.

::

   [INFO DRT-0199]   Number of violations = 9258.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Short                0    615     32    397      9    396      4     40      1     34      0
   eolKeepOut           0   1887      0    627      0   1194      0    159      0     36      0
   Metal Spacing      215    199      0    967      0    240      0     24      0     77      0

Nearly all of them are on M2 to M4, where the cells are, and about 200 on M6 over the slices.
Where they lie on the die was not seen, because the router writes its report only every ten passes.

Not checked
-----------

- The placement's routing estimate (``flow/place.tcl``) still routes without the M6 correction, so its overflow figures overstate the congestion over the slices, as every earlier top's did.
- The ECO stage, finish, extraction and sign-off of this top have not run.
- The ECO stage's incremental route on the routed top carries the raised M6 adjustment in the database but not the cut outside the slices.
