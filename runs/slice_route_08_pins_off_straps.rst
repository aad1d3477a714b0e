Slice 9 to slice ECO 3: pins kept off the M5 straps, the ECO in two rounds
==========================================================================

The 12 M5.S.1 markers of slice ECO 2 were each a mesh pin on the M5 track just west of a supply strap, 12 nm from it against the rule's 24 nm (slice_route_06).
The pin placer keeps pins off the tracks under the straps, but not off that track.
``exclude_pins_beside_straps`` in ``flow/common.tcl`` now reads the M5 straps from the power grid and closes each strap's span, widened by one M5 track (0.048 um) on each side, to pins on the north and south edges, before the place stage's pin placement:

.. code-block:: text

   pins kept off 56 M5 straps

The pins move, so the slice was made again from the floorplan on with ``make final-slice`` at eight threads (slice 9, slice clock tree 7, slice route 5, slice ECO 3), the flow scripts of commit ``30afba8`` and, for the second ECO round, ``62859a6``.
The slice's LEF changes with it, and the top takes it from its next floorplan.

Placement to detailed route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice 8, clock tree 6, route 4
     - slice 9, clock tree 7, route 5
   * - placed: cells, cell area, utilization
     - 38,431, 6,554.3 um2, 51.18%
     - 38,516, 6,559.7 um2, 51.21%
   * - placed setup WNS, placement and global-route parasitics
     - +55.0 ps, -11.7 ps
     - +59.0 ps, +11.2 ps
   * - after the tree: setup WNS, cell area, utilization
     - +11.0 ps, 7,551.1 um2, 55.14%
     - +19.2 ps, 7,619.0 um2, 55.40%
   * - global route: overflow, setup WNS, hold WNS
     - 0, see slice_route_04
     - 0, +3.9 ps, -0.1 ps
   * - detailed route
     - 0 violations
     - 0 violations after 23 iterations, 1 h 17 min at eight threads, 0 antenna violations

ECO, first round
----------------

.. code-block:: text

   setup_wns_ps -21.8   setup_tns_ps -292.5   hold_wns_ps -3.8     (before, extracted)
   eco: 94 new or resized cells
   eco: 76 pins met on a gcell edge
   eco: 2 cells moved, 267 nets to reroute
   setup_wns_ps 5.2     setup_tns_ps 0.0      hold_wns_ps 5.1      (after the edits)
   violations by iteration: 1291, 489, 465, 54, 19, 19, 0   (40 min at eight threads)

Finished from this round, the extracted slice read setup -32.3 ps (TNS -427.2 ps), hold +4.9 ps, and one slew miss (``u_response_router.mesh_rsp_data[132]`` D, 336.3 ps against 320 ps).
The worst paths end at ``u_miss_link.miss_req_data[37]`` and ``[21]`` and at the ``u_metadata_fill.dirty`` registers behind ``rst_n``.
The edits are judged on Steiner estimates for the nets that they touch, while every other net keeps its extracted parasitics; the 267 nets rerouted for them took routes that those estimates did not foresee.

Fix: a second round
-------------------

The ECO stage now takes its source database and its stage folder from the make rule (``ECO_SOURCE``, ``ECO_STAGE``), and a second round (``eco_2``) repairs from the first round's extracted result; finish reads the last round's database (``FINISH_SOURCE``).
The first round is unchanged by this, so it was kept (``make -o`` on its database).

The first attempt of the second round ran the ECO script of commit ``62859a6``:

.. code-block:: text

   setup_wns_ps -32.3   setup_tns_ps -427.2   hold_wns_ps 4.9      (before, extracted)
   eco: 9 new or resized cells
   eco: 50 pins met on a gcell edge
   eco: 0 cells moved, 74 nets to reroute
   setup_wns_ps 6.3     setup_tns_ps 0.0      hold_wns_ps 5.0      (after the edits)
   violations by iteration: 682, 309, 303, 8, 6, 6, 0   (39 min at eight threads)

Finished, it read setup -23.2 ps and the same slew miss (338.0 ps).
Two causes were read from the reports:

- The worst paths run from ``rst_n`` through the slice's reset buffers to ``u_metadata_fill.dirty``. After the edits their 86-pin net ``net7739`` showed 12.9 ps of wire delay to ``_59951_/C``; routed, it has 46.1 ps. One of its sinks, ``_59702_``, had been swapped from RVT to SLVT, so the net was rerouted and estimated from its Steiner tree.
- ``repair_design`` judges a net by its Steiner estimate, so the slew miss on the routed two-pin net ``net5026`` (driver ``place5026``, BUFx2) was never seen as one.

The ECO script (commit ``2a4b07d``) now keeps the wires of cells swapped between flavours in place (same size and pin shapes), and sizes up the driver of each pin that is over its slew limit on the extracted parasitics.
The second round was run again with it:

.. code-block:: text

   eco: place5026 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L for the slew at u_response_router.mesh_rsp_data[132]$_DFF_P_/D
   eco: 1 drivers sized up for slew on routed wires
   eco: 10 new or resized cells
   eco: 3 cells swapped in place with the same pin shapes, 7 rewired
   eco: 50 pins met on a gcell edge
   eco: 0 cells moved, 64 nets to reroute
   setup_wns_ps 6.3     setup_tns_ps 0.0      hold_wns_ps 5.0      (after the edits)
   violations by iteration: 709, 310, 303, 12, 7, 5, 5, 0   (44 min at eight threads), 0 antenna violations

Finished (slice ECO 3), the slice reads:

.. code-block:: text

   cells 51940
   cells_area_um2 7667.9
   extracted_wns_ps -23.1
   extracted_tns_ps -253.2
   extracted_hold_wns_ps 4.9
   insertion_delay_ps SS_restricted 328.8
   insertion_delay_ps FF_restricted 190.2

The slew miss is gone, and ``net7739`` kept its wire, but setup did not move: the reset paths still show 46.1 ps on that wire, against the 12.9 ps that the edits were judged by.
The resizer re-estimates every net of a cell that it changes from its Steiner tree, whether or not the net is rerouted afterwards, so the ECO saw those paths as mended by the flavour swap alone.

The slice's views were then written from slice ECO 3 with ``flow/views.tcl``, one corner a session, by the views rule's own command: ``make views-slice`` had started the first ECO round again, since ``flow/eco.tcl`` had changed, and was stopped during that round's detailed route.
That interrupted run rewrote the first round's reports in ``build/remap_slice/eco`` (the edit step of the new script, whose slew sizing then stepped one inverter from x1 to x6, once for each of its listed loads; fixed in ``9af3581``), but not its routed database, which the second round had read.

What is open
------------

- Setup at SS is -23.1 ps (TNS -253.2 ps) on the reset paths from ``rst_n`` into ``u_metadata_fill.dirty``. The next step is to judge the edits on the extracted parasitics of every net that keeps its wire: read the SPEF again after the edits, estimate only the nets to be rerouted, and repair once more on that view. It has not been written.
- The slice's utilization is 55.57% after the tree and repairs (51.21% placed), above the 53% target.
