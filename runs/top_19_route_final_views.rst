The top on the finished slice 15: top clock tree 28, top route 19, its ECO and finish
=====================================================================================

Top clock tree 28 and top route 19 ran on top 22's placement (runs/slice_route_14_threads.rst) in a clone of ``6d5b22f`` (whose top stages are those of ``702e70d``; the detailed route's second session ran the route stage of ``2a208ea``) with top 22's build folder linked in and its earlier stages marked old (``-o``), against the views of slice 15 as finished after its fourth ECO round, written one corner a session (``make views-slice``): SS insertion 307.2 ps, FF 178.7 ps. Rounds 5 and 6 (runs/signoff_09_slice15.rst) moved no pin and changed no number in the views by more than 1.4 (ps or fF; insertion 306.9 ps and 178.5 ps after them).
The tree and the global route ran at four threads, the detailed route at twelve workers (``DR_THREADS=12``), with nothing else on the machine but the slice's ECO route during the first session.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - top clock tree 28, after the tree
     -
     -
     - slices' clock pins 742.7 to 763.5 ps at SS and 439.5 to 463.4 ps at FF against a target of 751.4 ps; insertion 752.5 ps SS, 458.1 ps FF
   * - top clock tree 28, after repair
     - +12.0
     - +4.9
     - 3,702 hold buffers for 736 endpoints; the shift mode +260.2 ps and hold +5.3 ps; 53,501 cells, 9,110.4 um2, 83.11%
   * - top route 19, global route before repair
     - +0.4
     - +1.8
     - no overflow, 1,824,265 um of wire, 12 min 41 s of global routing; 4,667 repeaters on 4,291 nets before the route; 58,168 cells, 10,374.8 um2
   * - top route 19, global route after repair
     - +12.0
     - +5.2
     - 4 hold buffers; 58,172 cells, 83.58%; 105 pins listed over the 320 ps slew limit (worst ``wire44637/A`` 376.0 ps, most of them scan enable pins of lane 0's stage 2 response registers), left to the ECO stage

Detailed route
--------------

The detailed route runs in two sessions, each a make stage with its own database (``route_partial``, then ``route``).
The first session, 9 passes at twelve workers, took 1 h 56 min 52 s and peaked at 23.6 GB:

.. code-block:: text

   pass  1 .. 9 : 37,812  12,978  12,491  3,460  2,082  1,605  1,148  931  813
   end of session: 748 violations

The second session first stopped at once with DRT-1231 on a scan enable pin that the first session had met on a gcell edge; since ``2a208ea`` it destroys the wires of every net with a pin on a gcell edge (189 pins, 188 nets) and routes on.
Its first full attempt was stopped in its 23rd pass with 162 violations when the round it ran in ended, so its database was not saved: after the 188 nets were routed again it read 1,661, then 837, 798, 713, 650, 541, 541, 520, 457, 431, 407, 354, 289, 244, 234, 234, 234, 1,118, 353, 193 and 162.

Where the detailed route stalls
-------------------------------

The router's markers after the first session's ninth pass and after the second session's tenth and twentieth (``route_partial_drc.rpt-9.rpt``, ``route_drc.rpt-10.rpt``, ``route_drc.rpt-20.rpt`` in the route stage's folder) were counted by 20 um tile:

.. list-table::
   :header-rows: 1

   * - markers
     - all
     - in the tile x 1,360 to 1,380 um, y 20 to 40 um
   * - first session, pass 9
     - 748
     - 480
   * - second session, pass 10
     - 407
     - 345
   * - second session, pass 20
     - 162
     - 150

The 150 markers of pass 20 lie within x 1,374.2 to 1,378.8 um and y 22.7 to 36.2 um, 2.3 to 7 um from the east edge (x 1,381.2 um), where the slow-tier response pins enter (274 pins on M4 and M6 between y 18 and 42 um): 57 end-of-line keep-outs, 45 shorts, 31 metal spacing, 14 cut spacing, 11 end-of-line spacing and 4 cut shorts, on M2 to M4 and their vias.
Later passes there took 16 to 34 minutes each with their processor time about equal to their elapsed time, one worker on that tile.

The cells there, read from the global route's database (a query script in the scratch folder, not kept): the box x 1,368 to 1,381.2 um, y 18 to 42 um holds 2,033 cells (taps and fill left out) with 218.9 um2 of area, 69% of its 315.8 um2, and 8,970 signal pins; of the 1,359 cells inside x 1,372 um and y 20 to 38 um, 1,039 are hold buffers, 221 port input buffers and 84 beat registers of the port engines (``beat_data``).
Over the whole die 2,795 of the 3,702 hold buffers stand in x 1,360 um and east, y 0 to 60 um.

Each slow-tier response bit needs them: its input is launched at the registers' mean arrival with no minimum delay, and the timing's early derate on the launch clock and late derate on the capture clock leave the beat register's hold short by about 80 ps at FF (in top clock tree 28's hold report, ``slow0_rsp_data[210]`` launches at 429.4 ps and its beat register captures at 493.6 ps, with five hold buffers and the port buffer ahead of it).
Repair put those buffers beside the pins and the registers, so the route's last violations stand in the densest cells of the die, and more passes do not clear them.
The second session was therefore stopped in its first pass at this round's start, and the tree stage now spreads the east end's hold and port buffers (top clock tree 29 below).

Top clock tree 29 and top route 20: the east end's hold padding spread
----------------------------------------------------------------------

Top clock tree 29 is top clock tree 28 again on top 22's placement, in a build folder of its own (top 22's synthesis, floorplan, grid, placement and scan stage copied in, ``-o``), with the tree stage of ``a1c2ff8``: the hold and port buffers east of the slices (4,249) are legalized with two empty sites on each side (``east_buffer_padding``).
It was built against the views of the finished slice 15 after round 6 (SS insertion 306.9 ps, FF 178.5 ps), at four threads, in a clone of ``e3bfdbb`` with that change.
Top route 20 is its global route with the same route stage, and its detailed route at twelve workers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - top clock tree 29, after repair
     - +12.0
     - +4.9
     - 3,699 hold buffers (tree 28: 3,702); 53,498 cells, 9,110.2 um2, 83.11%; insertion 752.5 ps SS, 458.1 ps FF
   * - top route 20, global route before repair
     - +6.0
     - +2.4
     - no overflow, 1,846,485 um of wire, 12 min 0 s of global routing
   * - top route 20, global route after repair
     - +12.0
     - +5.1
     - 3 hold buffers; 58,168 cells, 10,374.8 um2, 83.58%; 104 pins over the 320 ps slew limit, one far out (``wire45966/A`` 544.6 ps, then ``wire45262/A`` 367.2 ps), left to the ECO stage

Cell density in 5 um tiles after the tree (``scripts/tile_density.tcl`` on each ``cts.odb``):

.. list-table::
   :header-rows: 1

   * - east region
     - tiles over 70%
     - over 80%
     - over 90%
     - densest pin tile (pins/um2)
   * - top clock tree 28
     - 46
     - 23
     - 10
     - 23.7 (x 1,375 um, y 30 um)
   * - top clock tree 29
     - 41
     - 14
     - 5
     - 18.5

The tiles at x 1,375 um and y 20 to 40 um, three of tree 28's six densest, are no longer among tree 29's eight densest; the densest tiles left are the crossbar core's at x 1,320 to 1,345 um, y 110 to 160 um, where the route's second marker cluster stood after the first session (182 markers in pass 9) and which the later passes had nearly cleared (9 in pass 20).
Channels, north and south read the same in both.

The ``clk`` to ``axi_clk`` crossings on top route 20's global route (an OpenSTA session in the route stage's setting, on global-route parasitics, with the functional SDC, whose inter-clock uncertainty carries the 25 ps pin window: 33.0 ps for hold at FF; a scratch script, not kept), worst of SS and FF:

.. code-block:: text

   clk to axi_clk   hold  +10.8 ps  u_registers.rdata[24]  (FF)    setup +393.0 ps
   axi_clk to clk   hold  +12.3 ps  u_config.stage_addr[0][4]      setup +616.3 ps

Top route 20's first detailed-route session (9 passes at twelve workers) took 1 h 51 min 27 s and peaked at 23.9 GB:

.. code-block:: text

   pass  1 .. 9 : 39,082  14,303  14,792  3,954  2,468  1,730  1,545  1,332  1,185
   end of session: 1,069 violations (top route 19: 748)

.. list-table:: Markers after the first session's ninth pass, by 20 um tile
   :header-rows: 1

   * - tile (x, y in um)
     - top route 19
     - top route 20
   * - 1,360, 0
     - 6
     - 374
   * - 1,360, 20
     - 480
     - 367
   * - crossbar core (x 1,320 to 1,360, y 100 to 180)
     - 262
     - 325
   * - all
     - 748
     - 1,069

The padding moved the stall rather than removing it: 741 of top route 20's markers lie in x 1,369.9 to 1,376.0 um and y 12.4 to 27.8 um, 5 to 11 um from the edge, on M2 to M5 (230 on M3, 178 on M2, 166 on M4, 82 on M5), and 187 of their sources are slow-tier response port nets.
The cells there on its partial route (a query script in the scratch folder, not kept), by box of 8 x 16 um at y 12 to 28 um:

.. list-table::
   :header-rows: 1

   * - box (x in um)
     - cells
     - cell area
     - signal pins per um2
     - hold buffers, port buffers
   * - 1,377 to 1,381.2 (the edge)
     - 353
     - 47.5%
     - 21.9
     - 260, 70
   * - 1,369 to 1,377
     - 824
     - 63.0%
     - 27.3
     - 620, 122
   * - 1,361 to 1,369
     - 308
     - 33.3%
     - 12.0
     - 164, 26
   * - 1,353 to 1,361
     - 286
     - 49.8%
     - 14.2
     - 44, 0

A VDD and a VSS strap pair (M3, M5 and M6) runs through the densest box at x 1,372.4 to 1,372.7 um.
The pins: 1,276 of the top's pins are on its east edge, 542 on M6 and 734 on M4; the slow-tier response data (2 x 256 bits) lies between y 0 and 80 um, 241 of its pins between y 20 and 40 um, while the request pins spread over y 80 to 195 um.
The port engines' beat registers that those pins feed are the top's latest clock group before the latency trim (750.5 ps at SS), so they set the target that every other group is delayed to, and no trim makes them earlier; their hold padding comes from the derates on that whole insertion.
So with two sites of padding the hold buffers still stand within 12 um of the pins, at 27 signal pins per um2; the crossbar core's densest 5 um tiles, which top route 19's later passes nearly cleared, read about 18.

Top route 20's second session was started and ended after its first pass (1,897 violations after the gcell-edge nets were routed again), since it would meet the same cells.

Top clock tree 29 and 30 side by side
-------------------------------------

Top clock tree 30 is top clock tree 29 with four empty sites on each side of the east end's hold and port buffers instead of two (``east_buffer_padding``), in a build folder of its own from the same scan stage, views and scripts (a clone of ``75aabfc`` with that setting changed), at four threads.
The same query script counted both trees' ``cts.odb`` by box (on top route 20's partial route the boxes read as on tree 29's):

.. list-table::
   :header-rows: 1

   * - box (x, y in um)
     - top clock tree 29: cells, area, pins/um2
     - top clock tree 30: cells, area, pins/um2
   * - 1,369 to 1,377, 0 to 12
     - 417, 36.9%, 17.9
     - 441, 38.7%, 18.9
   * - 1,369 to 1,377, 12 to 28
     - 824, 63.0%, 27.3
     - 593, 49.9%, 20.1
   * - 1,369 to 1,377, 28 to 44
     - 646, 67.9%, 23.8
     - 495, 59.3%, 19.1
   * - 1,369 to 1,377, 44 to 60
     - 453, 58.4%, 18.5
     - 458, 58.7%, 18.7
   * - 1,377 to 1,381.2, 12 to 28
     - 353, 47.5%, 21.9
     - 256, 37.0%, 16.2
   * - 1,361 to 1,369, 12 to 28
     - 308, 33.3%, 12.0
     - 551, 47.2%, 19.6
   * - 1,353 to 1,361, 12 to 28
     - 286, 49.8%, 14.2
     - 309, 51.1%, 14.9
   * - hold buffers east of x 1,369 um
     - 3,018
     - 2,447

Tree 30's legalization moved cells up to 22.4 um, and its setup after the tree reads +3.0 ps (tree 29: +12.0 ps; both +12.0 ps before that legalization), hold +4.9 ps; its east region's 5 um tiles read 40 over 70%, 14 over 80% and 5 over 90%, as tree 29's did, since its densest tiles are the crossbar core's.

Top route 21, the global route of top clock tree 30 with the route stage of ``75aabfc``, took 15 min 36 s of global routing: no overflow, 1,862,468 um of wire, setup -4.8 ps before repair (one endpoint) and +16.3 ps after, hold +2.3 ps before and +5.1 ps after, 58,167 cells, and 61 pins over the 320 ps slew limit (worst ``wire45262/A`` 367.2 ps; top route 20 had 104, up to 544.6 ps).
Its detailed route's first session, at twelve workers, took 1 h 34 min 38 s and peaked at 23.9 GB, and saved ``route_partial.odb``:

.. code-block:: text

   pass  1 .. 9 : 38,109  13,321  12,529  2,830  1,711  1,146  783  566  509
   end of session: 362 violations (top route 19: 748, top route 20: 1,069)

Of the 362 markers, 28 lie at the east edge (x 1,360 um and east, y below 60 um; top route 19 had 486 there after its first session, top route 20 741) and 333 in the crossbar core (x 1,320 to 1,360 um, y 100 to 180 um; 262 and 325), the tiles that top route 19's later passes nearly cleared.
The second session was not started: this round ended first.

Not run
-------

- The top's ECO rounds, finish, GDS, clock report and sign-off, on any of these routes.
- A top with its slow-tier response pins spread along the east edge, or with a shorter clock insertion, either of which would thin the hold padding at the pins at its source; both change stages before the tree (the floorplan's pins, the tree's plan), and neither was tried.
