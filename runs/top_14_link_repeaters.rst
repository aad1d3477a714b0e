Top 15: spread link pins, and the links' repeaters in the strips
=================================================================

Top 15 is the top placed against the placed slice 12, whose ``miss_`` and ``cfg_`` pins are spread over y 98.5 to 173.6 um of its east edge (slice_route_12_link_pins), with the floorplan, fences and settings of top 14 unchanged (top_13_cell_homes).
It ran in a build folder of its own from a top netlist synthesized in this session, at four threads, with the scripts of ``6f4a3f7``; its tree was built against the views of slice clock tree 10 (``SLICE_VIEW_STAGE=cts``).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - notes
   * - top 15, placed
     - -13.2
     -
     - 27,135 in the placement's estimate (M6 22,756)
     - top 14: +13.3 and 6,876 (M6 6,096)
   * - top clock tree 17
     - +7.4
     - +1.3
     -
     - 6,556 hold buffers in func and 1,654 in shift; insertion 759.3 ps SS, 462.5 ps FF
   * - top route 9, first global route
     - -472.9 (before repair)
     - -8.5 (before repair)
     - 13,633 (M6 11,391)
     - top route 7: 2,169 (M6 1,836); stopped in its repair, since the route overflowed

The worst placed path runs from lane 5's unpack register in the east region to slice 5's ``miss_rsp_data[53]``, 13.2 ps short; the tree stage repaired it.

Where the route overflowed
--------------------------

The overflowing gcells of top route 9's congestion report, summed in 82 um columns, lie almost all over slice 7 (x 1,230 to 1,312 um: 8,000 of 11,841 horizontal overflows), at every height and most at y 140 to 190 um, and fewer over slices 5 and 6; the east region itself has none.
The nets named there are mostly repair buffers' nets (``netN``), with ``miss_rsp_data``, ``miss_req_data`` and ``cfg_req_valid`` of the crossbar.
Their cells told the cause: the buffers on them stood in the north strip over slices 6 and 7.

.. code-block:: text

   net31191 place31190/A(BUFx3)@1209,186  place31191/Y(BUFx3)@1313,164
   net38955 wire38954/A(BUFx16f)@1310,167 wire38955/Y(BUFx16f)@1247,189
   net34815 wire40704/A(BUFx16f)@1309,133 place34815/Y(BUFx5)@1239,188

Counted on clock tree 17, the north strip over slice 7 (x 1,148 to 1,312 um) held 974 ``wire`` and 624 ``place`` repeaters beside its 593 port buffers and 450 hold buffers, and the strip over slice 6 held 738; over slices 0 and 1 there were under 40.
The links from the stages in channel 5 cross slices 6 and 7 to the east region, about 330 um, and repair gives each a repeater on the way.
Over a slice the nearest legal site is in a strip, and with the pins now reaching the slice's north edge the links ran beside the north strip, so legalization put their repeaters there; every such link then climbed into the strip, whose horizontal layers the mesh ports' buffers already use, and came back down into the slice band and the east region.

Fix: repeaters out of the strips
--------------------------------

Since ``9e6aab4`` a cell in a strip over a slice that serves only links (no die port, no slice pin other than ``miss_`` and ``cfg_``, no clock) moves to the channel or east region nearest to it, at the mean height of the pins that it connects, and the next legalization places it (``flow/top/strip_repeaters.tcl``): at the tree stage before the repairs and after them, and in the route stage after its repair on placement parasitics.

Top clock tree 18 (from clock tree 17's tree) moved 3,898 cells before the repairs and 503 after them.
Left unrepaired after the second move, it read -95.6 ps at setup and -11.9 ps at hold on placement parasitics: lane 2's unpack register to its stage 1 ran through repeaters that the move had put at both ends of slice 7, 66 to 72 ps of wire between each pair.
Since ``bf39863`` the paths are repaired once more after that move (top clock tree 19).

Top route 10, the first global route of clock tree 18, moved another 935 cells out of the strips after the stage's repair on placement parasitics, and overflowed more, not less:

.. code-block:: text

   M6             3263582       1032160           31.63%             7 /  1 / 13119
   Total         16895761       3671960           21.73%            21 / 17 / 16236

Its overflow moved west, from slice 7's east half to slices 5 to 7 (x 902 to 1,312 um), and stayed at y 100 to 190 um, the band of the link pins; 11,843 horizontal overflows against 11,841 on top route 9.
The repeaters in the strip were a symptom: the links themselves all run in that band.
M6 has 2,719 tracks over a slice's 174 um, about 2,180 after the grid's vias and the router's 5%, and over slice 7 it must carry the links of seven lanes, 208 a lane, about 1,460, besides the repeaters' own detours: two thirds of the whole height, while every link enters and leaves that crossing at the height of the link pins, y 109 to 185 um since slice 12.
On top route 7 the pins stood at y 109 to 149 um, with room both above and below, and 1,836 M6 edges overflowed.
The router's ten congestion iterations did not spread the links down over the slices' lower half.

Both routes stopped in their repair on the overflowing route, which could not have been routed in detail; the strip step stays in the flow, since it keeps the mesh ports' strip for their own buffers, but it did not cut the overflow alone.

Lane bands
----------

Each stage re-drives its lane's links, so the stages can spread them: since ``27336a0`` each lane's stage takes a band of its own in its channel, stacked from the south upwards in lane order over the lower three quarters of the slices' height (``lane_band_share``), and the rest of the channel, beside the link pins, holds the cfg stages and the logic that joins the channel.
Channel 5 then gives lanes 0 to 4 bands of 26 um each between y 0.5 and 140.4 um, channel 3 lanes 0 to 2 bands of 43 um, and channel 1 lane 0 the whole lower part.
Over slice 7 the five staged lanes then cross spread over the height, and lanes 5 and 6, which have no stage, in the pins' band.
Top 16 is that floorplan, placed against the same views.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS placed (ps)
     - on the placement's routing estimate (ps)
     - estimate's overflow (M6)
     - cells (um2), utilization
   * - top 14 (pins packed, all lanes' stages beside them)
     - +13.3
     - -595.9
     - 6,876 (6,096)
     - 7,700, 82.66%
   * - top 15 (pins spread)
     - -13.2
     - not kept
     - 27,135 (22,756)
     - 8,221, 82.86%
   * - top 16 (pins spread, lane bands)
     - -0.3
     - -377.8
     - 4,539 (3,719)
     - 8,269, 82.87%

.. code-block:: text

   floorplan: lane 0's stage in channel 5 in y 0.54 to 36.72 um
   ...
   floorplan: lane 4's stage in channel 5 in y 114.48 to 140.40 um
   M6             2937889        642402           21.87%             4 /  0 / 3719
   Total         14259452       3034991           21.28%            12 /  5 / 4539

The bands cut the estimate's overflow to a sixth of top 15's and below top 14's, and M6's demand from 907,331 to 642,402.
What overflows now lies in the last 82 um before the east region (x 1,230 to 1,312 um: 3,585 of 4,515 horizontal overflows), at every height and most in the two strips over slice 7 (y 0 to 20 and 160 to 196 um), where the links of all lanes turn into the region.
The worst placed path, lane 5's request slot to slow-tier port 1's credit counter, is inside the east region.
Top clock tree 20 is top 16's tree (scripts of ``27336a0``): setup -46.2 ps and hold +3.3 ps after its last legalization on placement parasitics, insertion 748.2 ps at SS and 454.8 ps at FF.
Its hold repair needed 11,553 buffers in func (4,813 endpoints under the margin before repair, worst -106.5 ps), against 6,556 on clock tree 17 and 3,849 on clock tree 13; why the bands nearly doubled the padding was not read.
Its second strip move took 3,306 cells out of the strips, most of them that padding.
The worst setup paths run from the reset tree's leaf ``u_core_reset_tree.reset_n_out[8]`` to lane 0's stage 0 (-46.2 ps) and to ``u_config.return_error[3]`` (-28.9 ps): one reset leaf serves a lane's band low in channel 1 and the cfg stage above it.
Its first global route (top route 11) was still in its router's extra iterations when this round ended, so top 16 has no global-route figure.
