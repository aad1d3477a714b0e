Top 17 and 18: the placer's buffers outside the fences, and the homes of the cfg bits and reset leaves
======================================================================================================

Top 17 is top 16 placed once more, with the scripts of ``937833f``, against the views of the placed slice 13 (``SLICE_VIEW_STAGE=place``), from a top netlist synthesized in the same session, at four threads.
Top 18 is the same netlist and views with the floorplan and placement scripts of ``2ce612a``; its placement ran with a ``flow/place.tcl`` that held the scan enable by case analysis unconditionally, which ``2ce612a`` makes a setting of the top (``place_hold_scan_enable``), the same for the top.
Both are judged on the placement's routing estimate (``flow/place.tcl``: a global route after the checkpoint with every layer derated by 25%).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS placed (ps)
     - WNS on the estimate (ps)
     - TNS on the estimate (ps)
     - estimate's overflow (M6)
     - cells, utilization
   * - top 16 (``27336a0``, views of slice 12)
     - -0.3
     - -377.8
     -
     - 4,539 (3,719)
     - 82.87%
   * - top 17 (``937833f``, views of slice 13)
     - +9.7
     - -570.9
     - -11,057.1
     - 2,632 (2,016)
     - 47,079, 82.87%
   * - top 18 (``2ce612a``)
     - +75.6
     - -224.9
     - -1,160.2
     - 703 (491)
     - 46,433, 82.88%

Where top 17 overflowed
-----------------------

Of the estimate's 2,145 congested gcells, the column x 1,271 to 1,312 um (slice 7's east end, beside the east region) held 599 at y 0 to 20 um and 217 at y 20 to 40 um, most at x 1,295 to 1,310 um, y 0 to 25 um: the south strip's corner beside the region.
The nets there were named ``netN`` and ``_N_``, and their cells told the cause (``openroad`` queries on ``place.odb``):

.. code-block:: text

   place32282 BUFx2 @1288.1,2.4
     A _01228_: u_crossbar.g_port[1].u_engine.beat_data[211]/QN @1365,16, _33636_/B2 @1332,16
     Y net32282: _32694_/B2 @1328,17 _31752_/B2 @1321,29 ... (7 loads, x 1,321 to 1,328 um)

A buffer driven and loaded only inside the east region stood 21 um west of it, in the strip.
The ``place`` buffers come from global placement's timing-driven mode, which repairs the netlist while the fences are in force and keeps what it inserts (``GPL-0101 ... keep resizer changes at: 1``, then ``RSZ-0038 Inserted 9202 buffers in 2689 nets``; 7,948 ``place`` instances in ``place.v``).
A cell that the placer adds joins no fence, and an exclusive fence keeps every other cell out, so each of them was placed outside all fences: those of nets inside the region in the strips over slice 7 beside it, the nearest room.
Their wires then ran from the region into the strip corner and back.

The worst paths on the estimate were ``cfg`` stage 2 to slice 3 (-570.9 ps, through two such buffers, with wire slews up to 1,131 ps), lane 2's and lane 4's unpack registers to their first stages (-346.9 and -223.0 ps), and channel 1's reset leaf to lane 0's stage 0 (-188.2 ps).

Two wrong homes
---------------

The reset tree's leaves are flops kept apart in synthesis so that each stands beside its loads, and leaves 8 to 10 reset the stages in channels 1, 3 and 5 (``CHANNEL_LEAF``).
Their output nets are too wide for the floorplan's home rules, so they had no fence: on top 17 leaves 8 and 9 stood at x 847 um, over slice 5's south strip, and leaf 10 in the east region.
Leaf 8 is the reset leaf of top clock tree 20's worst path (-46.2 ps to lane 0's stage 0 in channel 1, about 516 um away).
Since ``57334f1`` a register that synthesis keeps apart joins the home where most of its loads are, walked through the buffers and inverters of its tree, a lane's band counting as its channel: leaves 8, 9 and 10 now join channels 1, 3 and 5, and leaves 11 and 12 the east region.

Tracing leaf 8's loads showed the second error: it reset ``u_config.stage_valid[1][8]``, ``[1][9]`` and ``return_valid[1][1]``, which the floorplan had put in channel 5 as ``cfg`` stage 1.
Synthesis widens the two arrays of the ``cfg`` pipeline's reset block (``stage_valid`` and ``return_valid``) from four words to two, so their flops are named ``[word][bit]`` with word w holding stages 2w and 2w+1 side by side: ``stage_valid[0][8..13]`` are stage 1's six bits and ``stage_valid[1][8..9]`` stage 3's two.
The floorplan read the word as the stage, and so put stage 3's valid bits in channel 5, 650 um from slices 0 and 1, and stage 1's in the east region.
Since ``57334f1`` these two arrays are decoded with their widths (8 and 1 bits a stage), and a ``cfg`` name of another shape, or a stage beyond 3, stops the floorplan.

The placer's buffers
--------------------

Two ways out were tried.
With the placer's repair left virtual (``-keep_resize_below_overflow 0``, ``57334f1``), its second timing-driven iteration stopped with ``[CRITICAL RSZ-2008] buffering pin input4680/Y: wire step options empty``, on the scan enable's port buffer; with its buffers kept and the new homes, the first iteration stopped the same way.
Since ``9861cf2`` the placer keeps its repair, and after global placement the cells outside every fence are grouped by the signal nets that join them; a group that touches one fence and no other, no slice and no die port moves into it, each cell to the mean of its neighbours, before the fences are lifted (``flow/top/fence_buffers.tcl``).
On top 17's global placement that moved 1,569 cells into the east region; the repeaters of links, whose groups reach a slice or a second fence, stay.
Since ``2ce612a`` the scan enable is held by case analysis through global placement on the top, so the placer's repair passes over it, and the placement stage's repair builds its tree once the case analysis is lifted, as before.
The link repeaters that repair then puts in the strips over the slices move to the channels at the placement stage too (``move_strip_repeaters``, until now only at the tree and route stages).

Top 18
------

.. code-block:: text

   floorplan: kept register u_core_reset_tree.reset_n_out\[8\]$_DFF_P_ joins 1
   floorplan: kept register u_core_reset_tree.reset_n_out\[9\]$_DFF_P_ joins 3
   floorplan: kept register u_core_reset_tree.reset_n_out\[10\]$_DFF_P_ joins 5
   [INFO RSZ-0038] Inserted 8938 buffers in 2678 nets.      (global placement, iteration 1)
   [INFO RSZ-0038] Inserted 3665 buffers in 2538 nets.      (global placement, iteration 2)
   fence buffers: 1310 cells outside the fences that serve one fence alone moved into it: east_region 1310
   strip repeaters: 1793 cells that serve only links moved from the strips into the channels
   M6             2937889        559772           19.05%             3 /  0 / 491
   Total         14259618       2786013           19.54%             6 /  7 / 703

Placed setup rose from +9.7 to +75.6 ps, the estimate's WNS from -570.9 to -224.9 ps and its TNS from -11,057.1 to -1,160.2 ps, and its overflow fell from 2,632 to 703 edges (M6 from 2,016 to 491), a quarter of top 17's and a sixth of top 16's.
The 645 congested gcells left are spread: the north strip over slice 7 (x 1,148 to 1,312 um, y above 180 um: 113), the south strip over slices 6 and 7 (x 1,066 to 1,312 um, y 0 to 20 um: 104), and channel 5 and slices 5 and 6 at y 20 to 40 and 140 to 160 um.
The east region's cells stand at 55 to 63% in 6 x 20 um bins, and 72% in one.

The worst paths on the estimate are now all ``cfg`` stages to slice pins (-224.9 ps, stage 2 to slice 3's ``cfg_req_data[19]``), and lane 4's unpack registers to its first stage (-34.4 ps).
The ``cfg`` path shows a third home to mend: synthesis drives the slices' ``cfg_req_data`` through one inverter of the stage's ``QN``, which also feeds the next stage west, and the floorplan's tie rule put that inverter with the next stage in channel 1 (``_23550_`` at x 337 um), so stage 2's bit runs from channel 3 to channel 1 and back to slices 2 and 3, four wires of 210 to 270 ps.

.. code-block:: text

   u_config.stage_data[2][19]/QN (channel 3, x 660)  165.1
   place35583/A  (x 500)   wire 211.2                 376.2
   _23550_/A     (x 337)   wire 235.7                 753.0
   place33530/A  (x 498)   wire  31.8                1024.7
   u_slice_3/cfg_req_data[19]  wire 269.2            1383.6   slack -224.9

Such a gate, between two stages and driving slice pins, belongs with its driver's stage; that rule is not yet written.
Top clock tree 21 is top 18's tree.

Top 19
------

Since ``3923dab`` a cell tied between two fences that also reaches slice pins joins the fence nearest those pins.
Top 19 is top 18 with that rule (38 cells left channel 1's upper part): placed +47.9 ps, -107.6 ps and TNS -1,457.5 ps on the estimate, and 468 overflowing edges (M6 362).
Its worst estimated paths are lane 5's unpack register to slice 5 (-107.6 ps) and lane 1's second stage to its request slots in the east region (-101.9 ps); the ``cfg`` paths left the list.
It has no tree yet.

Top clock trees 21 to 23
------------------------

Top clock tree 21 was top 18's tree built by mistake against the placed slice's views, which have no tree: the tree balanced the top's registers to the slices' clock pins, so the slices' registers stood 329.4 ps after the top's at SS (``scripts/clock_report.py``), and it showed only 714 endpoints under the hold margin before repair.
It is not used further.

Top clock tree 22 is top 18's tree against the views of slice 13's tree (``SLICE_VIEW_STAGE=cts``).
On placement parasitics, where the clock report counts every target as missed until the top is extracted: the slices' clock pins lie within 1.4 ps (SS) and 1.2 ps (FF) of their mean, the top's register mean 9.6 ps before the slices' at SS and 4.9 ps after at FF, a slice pin 432.0 ps from the clock port, and the clock slew at most 59.9 ps at TT.
Setup +10.7 ps and hold +5.1 ps after the repairs, insertion 752.7 ps at SS and 457.9 ps at FF.
Hold repair found 5,293 endpoints and inserted 11,732 buffers (clock tree 20: 11,553), and the second strip move took 3,704 cells out of the strips.

Where the hold padding goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The endpoints under the margin before repair, read from clock tree 22's tree in a session of its own, are the die inputs: 256 ``mesh*_req_data`` and 256 ``hbm*_rsp_data`` bits of each slice (about -26 ps each), their address and control bits, and the 512 slow-tier response bits to the port engines' ``beat_data`` registers (-86.5 ps).

.. code-block:: text

   FF_restricted, mesh5_req_data[242] to u_slice_5:
     427.2   input external delay, at the SDC's reference register (g_lane[4].u_request.g_entry[5].flit[10])
     440.5   data at the slice pin, through the port buffer
     280.1   slice clock pin; + 8.0 uncertainty + 178.7 the view's hold time = 466.8 required   slack -26.2
   SS_restricted, slow0_rsp_data[221] to u_crossbar.g_port[0].u_engine.beat_data[221]:
     701.3   input external delay, at the same reference register
     725.0   data at the register, through the port buffer
     797.8   register clock, behind the beat gate and three buffer levels; + 8.0 + 5.7 = 811.5 required   slack -86.4

Every input has a minimum delay of zero at the top's mean arrival, and the reference register for that mean, chosen by the SDC's ``at_mean_arrival``, stood at 427.2 ps at FF against the top's mean of 457.9 ps: the tree stage read the SDC before the wires had parasitics, so the register nearest the mean was chosen on arrivals without wires.
Since ``37ee0dc`` the stage reads the SDC again once they have them.
Top clock tree 23 reran clock tree 22's repairs so: 4,479 inputs under the margin before repair instead of 5,028, and 10,974 buffers instead of 11,732, setup +11.2 ps and hold +4.7 ps.
The rest is real: a slice's view asks for its data no earlier than about 3 ps before its own register mean, plus the 8 ps hold uncertainty, so with a zero minimum delay at the top's mean the port buffer's 12 ps would have left about +4 ps on the path above, still under the 5 ps margin; and the port engines' beat registers sit 96 ps after the reference, behind a clock gate whose branch the tree does not balance to the mean.
Balancing that gated branch, and weighing the margin against the slices' own input budgets, are the next steps; the route, ECO and finish stages still read the SDC before their parasitics.

Top route 12, the first global route of top clock tree 22 (route stage of ``2ce612a``, four threads), was still in its router's extra iterations after 78 minutes, in their third round of ten, when this round ended, as top route 11 had been; it has no figure.
The route stage's repair and detailed routing have therefore not run on this floorplan.
