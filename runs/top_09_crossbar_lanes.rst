Top lanes: the crossbar lanes placed in their channels
=====================================================

These runs take the top with the crossbar lanes from synthesis through placement, the clock tree and global routing.
The lanes move each slice's request buffer and fill slot from the crossbar core at the east end into the channel east of its slice, and join them to the port engines by registered select, message and fill buses (registered in channels 1, 3 and 5).
That RTL, its protocol model, bench cases, review and the flow changes below are kept on the branch ``crossbar-lanes-routed`` (commit ``a9cfe8e``), not in the RTL of this line, because global routing came out worse than in top route 3 (below).
The runs used the views and GDS of slice ECO 2, and every stage ran at eight threads.

Placement without fences (top lanes 1)
--------------------------------------

With channels 1, 3 and 5 widened to the 12 um limit and the floorplan otherwise unchanged, global placement put the lanes where the buses pulled them, not beside their slices.

.. code-block:: text

   (lane, part)   flops   x range (um)      channel (um)     flops inside
   (0, u_lane)     1138   606.3 .. 804.5    159.7 .. 169.8     0
   (1, u_lane)     1138   322.5 .. 806.9    317.8 .. 330.0     1
   (3, u_lane)     1138   637.4 .. 871.4    636.2 .. 648.4   291
   (5, u_lane)     1138   955.7 .. 1062.3   954.6 .. 966.8   606

Almost the whole crossbar was packed into the north strip and the channels of the east half, as in top_03, so the run was stopped during its routing estimate.
The wide buses outweigh each lane's 64-bit link to its slice, and every bus ends at the slow-tier ports on the east edge.

Fences
------

On the branch, ``flow/top/channel_fences.tcl`` fences lanes 0 to 6, with the crossbar and ``cfg`` stages of channels 1, 3 and 5, into their channels for global placement, and ``flow/place.tcl`` removes the fences before repair.
Logic cells join a channel when every flop, clock gate and macro they share a net with is in that channel.
Lane 7 shares the east end with the port engines and is not fenced, because its fence kept the placer from converging (overflow stuck at 0.66, then GPL-0305).

.. code-block:: text

   channel cells cell_area_um2 fence_area_um2 share_pct
   0 1809 498.8 1371.7 36.4
   1 3835 967.9 1670.3 57.9
   3 3526 911.3 1670.3 54.6
   5 3883 947.8 1670.3 56.7

Three more problems came up on the way, each stopped in its run:

- With the fences in, the timing-driven pass's repair ran for over 20 minutes on one thread without a result (top lanes 2). That pass was then made routability-driven only.
- Channels 1, 3 and 5 came out at 12.26 um, because each slice position was snapped up to the 0.432 um grid (top lanes 3). A position that would pass the limit was then snapped down, which gives 11.83 um.
- Spread over the whole die, the 13,530 scan-enable loads gave the port buffer 16 pF and slews of hundreds of nanoseconds, and ``repair_design`` stalled in its delay updates (stack in ``repairNet``). ``flow/top/scan_enable_tree.tcl`` then built a tree first (340 BUFx4 leaves on 10 um bins under 9 BUFx12 branches), after which ``repair_design`` took 75 s on the same placement.

Placement (top lanes 4)
-----------------------

Every flop and clock gate of lanes 0 to 6 and of the stages lies in its channel (the branch's ``check_floorplan.py --checks lanes`` passes), and the widest channel is 11.99 um.

.. list-table::
   :header-rows: 1

   * - figure
     - top 9 (lanes in one core, top route 3)
     - top lanes 4
   * - cells, of them buffers
     - 45,027, 22,523
     - 56,881, 32,522
   * - cell area, utilization
     - 7,604 um2, 86.10%
     - 11,612 um2, 87.37%
   * - setup WNS, TNS after repair
     - not kept
     - -2,468.5 ps, -7,216.7 ps
   * - routing estimate (25% adjustment): total overflow, wire length
     - not kept
     - 109,120, 3,122,401 um

The fenced pass is not timing-driven, so ``repair_design`` inserted 14,910 buffers on long nets afterwards.
The worst setup paths are the slices' ``scan_out`` outputs to the west edge (slice 7 to ``scan_out[7]`` at -2,468.5 ps), whose output buffers sit beside the slices with the whole die's width of unbuffered wire to the port.
The routing estimate overflows mostly in the north strip over channels 3 and 5 (x = 600 to 700 um and 900 to 1,000 um), where each lane's fill-slot data (``u_unpack.data``) meets the slice's link pins, and in the south strip.

Scan and clock tree
-------------------

On that branch chain 8 takes each clock gate's flops, and the free flops nearest each slice's clock tap, as one run (111 runs, 52,108 um of chain wire).

.. list-table::
   :header-rows: 1

   * - figure
     - top clock tree 7 (top route 3)
     - top lanes clock tree 1
   * - group arrival at SS after latency matching
     - 1,005.8 to 1,131.1 ps
     - 819.2 to 861.2 ps
   * - scan inputs under the hold margin, worst
     - 7,286, -228.5 ps
     - 70, -78.1 ps
   * - other endpoints under the hold margin, worst
     - 1,473, -146.6 ps
     - 5,289, -131.9 ps
   * - hold buffers, hold WNS after repair
     - 11,738, -215.8 ps
     - 14,720 (cap reached), -10.0 ps
   * - legalization
     - legal
     - DPL-0036 on 595 cells at the east end (422 hold buffers, port buffers, register and engine flops)

The legalizer's reach after hold repair was then set to 150 um along the rows and 30 um across them (``flow/top/cts_repair.tcl``).

With that reach the tree stage is legal (top lanes clock tree 2): 14,720 hold buffers at the cap, hold WNS -5.1 ps, setup WNS -2,529.9 ps and TNS -13,415.6 ps, 13,192 um2 of cells and 88.01% utilization.
The worst setup paths are still the slices' scan outputs to the west edge, and after them the register block's read data from its reset leaf (-240 ps).

Global route (top lanes route 1)
--------------------------------

.. code-block:: text

   Total         14611325       5135846           35.15%            38 / 34 / 103506
   [INFO GRT-0018] Total wirelength: 3297074 um
   wns_ps -2346.5
   Error: route.tcl, 118 global route rejected: 16006 overflowing edges, setup WNS -2346.5 ps (limit -25 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - top route 3 (crossbar core at the east end)
     - top lanes route 1
   * - overflowing edges, total overflow
     - 10,005, 28,657
     - 16,006, 103,506
   * - global-route wire length
     - 1,975,024 um
     - 3,297,074 um
   * - cells, of them buffers
     - not kept
     - 74,672, 50,303
   * - setup WNS, TNS on global-route parasitics
     - -654.0 ps
     - -2,346.5 ps, -169,865.5 ps
   * - hold WNS after the tree
     - -215.8 ps
     - -5.1 ps

The overflowing edges lie mostly at the east end (x = 1,200 to 1,283 um, 23,923 of the total overflow), where lane 7, the engines, the bridge, the slow-tier ports and much of the hold padding meet, and then over channels 5 and 3 (x = 900 to 1,000 um and 600 to 700 um), which hold a lane and a crossbar stage each.
The wire length grew by two thirds: the buses run the whole length of the die and every lane taps them, where each slice's link in top route 3 ran only from the slice to the east end.
The setup misses that set the WNS are the slices' scan outputs to the west edge, and among the functional paths the register block's read data (-346.2 ps).

The lanes therefore do not remove the overflow as floorplanned, and the run was not taken to detailed routing.
What they did show is that tight clock groups and scan runs by clock group close hold almost without cost: 70 scan inputs under the margin instead of 7,286, and hold at -5.1 ps after the tree.
The scan grouping and the scan-enable tree do not depend on the lanes, but they were not run on the top of this line.

``runs/remap_engine_lanes_place.png`` shows the placement of top lanes 4 (drawn by ``scripts/layout_picture.py`` from its DEF): the lanes fill the channels, and lane 7 and the engines spread into both strips over slice 7.
