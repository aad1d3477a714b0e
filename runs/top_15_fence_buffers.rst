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
