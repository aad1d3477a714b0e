Top 10: scan runs by clock group and clones joined beside their registers, judged at global route
================================================================================================

The top was placed again (top 10) against the views of the placed slice of slice 9, whose pins stay off the M5 supply straps (slice_route_08), and its tree was built against the views of that slice's clock tree stage (``SLICE_VIEW_STAGE=cts``, 333.9 ps of insertion at SS, 220.0 ps at FF).
Two changes were judged, each through the tree and the global route, at six threads:

- Clock tree 8: chain 8 stitched in runs by clock group (``scan_clock_groups`` 1, with the scan script of branch ``top-s6``), as on the crossbar-lanes top (top_09).
- Clock tree 9: the location order of top 9 again, from the same placement (``make -o`` on the placement, which the setting does not change).

Both trees join each clock-gate clone to the clock net of the nearest gate that the tree builder clocked, instead of its original's net, and both let legalization after hold repair move cells up to 150 um along the rows (``flow/top/cts.tcl``, ``flow/top/cts_repair.tcl``).
The synthesized netlist is that of top 9 (``-o`` on ``synth.v``: the scan setting does not reach synthesis).

Clones
------

.. code-block:: text

   cts: 4 cloned clock gates joined to the clock nets of their nearest clocked gates
   cts: clone_1_u_crossbar.g_port\[0\].u_engine.u_header_gate.u_icg joins the clock of u_crossbar.g_port\[1\].u_engine.u_data_gate.u_icg, 56.9 um away
   cts: clone_2_u_crossbar.g_lane\[1\].g_stage\[1\].u_stage.u_req_gate.u_icg joins the clock of u_crossbar.g_lane\[1\].g_stage\[0\].u_stage.u_req_gate.u_icg, 3.4 um away
   cts: clone_1_u_crossbar.g_lane\[1\].g_stage\[1\].u_stage.u_req_gate.u_icg joins the clock of u_crossbar.g_lane\[2\].g_stage\[0\].u_stage.u_req_gate.u_icg, 5.0 um away
   cts: clone_1_u_crossbar.g_lane\[0\].g_stage\[1\].u_stage.u_req_gate.u_icg joins the clock of u_crossbar.g_lane\[0\].g_stage\[0\].u_stage.u_req_gate.u_icg, 4.1 um away

In top route 3 a clone joined to its original was clocked through a 477 um branch. Here the longest join is 56.9 um.
The clone of lane 1's second stage request gate still ends the worst non-scan setup path at global route (-575.3 ps from ``g_stage[0].u_stage.req_valid_out`` to its enable).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top clock tree 7, top route 3
     - top clock tree 8 (clock-group runs)
     - top clock tree 9 (location order)
   * - chain 8 wire (the scan stage's estimate)
     - 24,010 um
     - 137,289 um in 119 runs
     - 23,744 um
   * - scan inputs under the hold margin before repair, worst
     - 7,286, -228.5 ps
     - 251, -136.6 ps
     - 7,106, -204.5 ps
   * - other endpoints under the hold margin, worst
     - 1,473, -146.6 ps
     - 3,404, -153.2 ps
     - 3,419, -153.2 ps
   * - hold buffers
     - 11,738 (at the cap)
     - 9,669
     - 8,599
   * - after the tree: setup WNS, hold WNS (placement parasitics)
     - -437.8 ps, -215.8 ps
     - -2,531.1 ps, -180.1 ps
     - -2,438.6 ps, -199.8 ps
   * - cell area, utilization
     - 9,101 um2, 86.71%
     - 9,306.8 um2, 86.79%
     - 9,398.2 um2, 86.83%
   * - global route: overflowing edges, total overflow
     - 10,005, 28,657
     - 11,244, 132,272
     - 10,007, 30,486
   * - M6 overflow
     - 22,386
     - 108,779
     - 24,125
   * - wire length
     - 1.975 m
     - 2.200 m
     - 2.013 m
   * - global route: setup WNS, hold WNS
     - -654.0 ps, -646.6 ps
     - -2,211.9 ps, -280.2 ps
     - -4,142.3 ps, -515.1 ps

Both global routes were rejected by the stage's own limit (``route.tcl``: overflowing edges, setup WNS under -25 ps), and neither was detailed-routed.

Diagnosis
---------

- The clock-group runs cut the scan inputs under the hold margin from 7,106 to 251, but the top's clock gates are bit-sliced across the crossbar core: the flops of one request-buffer entry spread over the 400 um where the lanes' request buffers sit, so each run sweeps that span. Chain 8 grew to 137 mm, mostly on M6 over slices 5 to 7, and the M6 overflow rose almost fivefold. On the lanes top, whose gated groups sit in one channel each, the same runs took 52 mm.
- In both trees hold repair now ends above its margin within its cap, and the other endpoints under the margin rose from 1,473 to about 3,400 (the slow-tier response inputs into the engines' ``beat_data`` registers lead them). The repair pads the scan ports' functional paths as well, so the worst setup is now ``scan_in[7]`` to slice 7 (-2.4 ns after the tree, -4.1 ns at global route), where the functional SDC gives the scan ports 625 ps budgets across the whole die.
- The location order with the new clone joins routes globally like top route 3 (10,007 overflowing edges against 10,005): neither change relieves the crossbar core's overflow, which stays between x = 900 and 1,100 um.

Kept
----

The clone join and the legalization reach stay in the flow. The clock-group runs are not in this line's ``flow/scan.tcl``; they remain on branch ``crossbar-lanes-routed`` with the lanes.
The top's sign-off figures in the README remain those of top route 3.
