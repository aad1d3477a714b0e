Slice 14 and top 21: the repaired RTL laid out again
====================================================

The RTL changed at ``1a00b6f`` for three faults that directed cases showed at the ports.
A request directly behind a recency-only update of its set wrote the stale order over it, a recency-only update that found a tag bank's write-back buffer full was dropped, and a recency change in a clean tag-cache slot never reached HBM3.
The response router granted HBM3 read data to the mesh with only the first beat in, and the scheduler started a write with only the first write beat in, so a partner that entered its reset between the beats could put a stale beat on the other partner's pins before the block's own reset.
The bench run ``recency_and_cut_messages`` fails on the RTL before ``1a00b6f`` in all six of its checks and passes on it (doc/testbench.rst).

The first repair of the full buffer let the recency-only update wait and replay.
That replayed clean reads whose speculative read had already left, and the ``core_reset`` and ``random`` seed 2 runs saw a second response for one id.
Admission now reserves a buffer row for every request in flight to the bank, so no update finds the buffer full and no clean read waits.

Slice 14 is ``make final-slice DR_THREADS=12`` in a clean clone of ``1a00b6f`` from an empty build folder, at four threads and twelve for detailed routing.
Synthesis gave 37,910 cells (37,706 before the repairs).

.. list-table::
   :header-rows: 1

   * - stage
     - slice 13 (before the repairs)
     - slice 14
   * - placed, setup WNS
     - +78.6 ps
     - +56.6 ps
   * - clock tree, setup WNS
     - +11.9 ps
     - +14.5 ps (325.0 ps insertion at SS, 185.6 ps at FF)
   * - global route before repair
     - 
     - -52.2 ps, TNS -1,720.4 ps, hold -9.5 ps, no overflow
   * - global route after repair
     - +0.2 ps, hold -0.8 ps
     - +8.6 ps, hold -3.5 ps, no overflow, 53.32%
   * - detailed route, first pass
     - 20,849 violations in 26 min at ten threads
     - 16,049 violations in 61 min at twelve threads
   * - detailed route, second pass
     -
     - 3,924 violations in 84 min
   * - detailed route, third pass
     -
     - 3,288 violations in 61 min
   * - detailed route, fourth and fifth passes
     -
     - 232 violations in 35 min, 75 in 8 min
   * - end of the detailed route
     - 0 violations after 1 h 49 min
     - stopped in the sixth pass, 4 h 9 min in

The global route's worst path before repair ended at ``mesh_rsp_data[177]`` in the response router, whose grant now waits for the second beat.
Repair sized 32 cells (25 of them to a faster threshold voltage) and added 1,079 hold buffers.

The detailed route was slow for this slice: each pass kept about four of its twelve threads busy (the first took 3 h 59 min of processor time over 61 minutes, most of it in four of its ten parts, 6 to 13 minutes each), and its memory grew to 20 GB.
The third pass removed only 636 of 3,924 violations, the fourth 3,056 of 3,288.
The stage writes the router's markers only every ten passes, so where the violations stand was not read, and the cause was not found: the slice's scripts are those of slice 13, the netlist differs by 204 cells, and the global route had no overflow.
The route was stopped in its sixth pass when this round ended, so slice 14 has no ECO round, extraction, GDS or sign-off run, and its saved databases end at the global route.

Top 21 and top clock tree 26
----------------------------

The top's constraints now carry the 25 ps window between the ``clk`` and ``axi_clk`` pins (integration notes, Clocks) as uncertainty between the two clocks.
Top 21 is the top placed in a clone of ``e3327f4`` against the views of slice 14's clock tree (``SLICE_VIEW_STAGE=cts``), and top clock tree 26 its tree against the same views, at four threads beside slice 14's detailed route.
Tree-stage views put the slices' registers later than a finished slice does, so the tree's hold padding (10,872 buffers) is larger than it will be against finished views, as on top clock trees 22 and 23.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - top 21, placed
     - +87.5
     -
     - 8,277 um2, 82.80%; the placement's routing estimate -116.9 ps with 477 overflowing edges (388 on M6), the estimate without the route stage's M6 correction
   * - top clock tree 26, after repair
     - +11.5
     - +4.8
     - 5,222 endpoints under the margin before repair, 10,872 hold buffers; 752.5 ps insertion at SS, 457.9 ps at FF; shift +418.2 ps and +5.1 ps

The crossings between the two clocks, read on top clock tree 26's database with placement parasitics, one corner a session (a scratch script that loads the stage's views and the functional SDC, ``report_checks -from`` one clock ``-to`` the other), carry the 33 ps hold and 63 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` to ``axi_clk``, hold / setup (ps)
     - ``axi_clk`` to ``clk``, hold / setup (ps)
   * - SS_restricted
     - +53.1 / +287.5
     - +63.2 / +658.4
   * - FF_restricted
     - +5.1 / +713.5
     - +5.6 / +912.6

The worst FF hold paths are the bridge's read data (``u_registers.rdata``) and stage 0's data (``u_config.stage_data[0]``), padded by the tree stage's hold repair to the 5 ps margin.
These are placement figures on a tree built against tree-stage views; the window is not yet signed off at the top, and the top has not been routed with slice 14.

Top route 17 is the route stage of ``fa41056`` on top clock tree 26.
It spaced 4,765 repeaters at 150 um (4,693 on top clock tree 24), moved 198 link-only cells out of the strips, and raised M6 over the slices as on top route 15.
Its first global route was then still in its router's extra iterations after 81 minutes, in the fourth round of ten, with the east trunk's double-width rule dropped by the router to relieve congestion (``GRT-0273``), and it was stopped.
The router prints no overflow between rounds, so where it overflowed was not read.
Top route 15, on a tree built against the finished slice 13's views with 3,506 hold buffers instead of 10,872, routed in 22 minutes; top routes 11 and 12, on trees against tree-stage views and with an earlier route stage, stalled in the same way. Whether the larger hold padding or the placement is the cause was not separated.
