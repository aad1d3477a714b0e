Top route 15's detailed route, and where the top's cells crowd
==============================================================

Top route 15's detailed route ran a second time from its saved global route (``make route-top`` with the global route and earlier stages marked old, ``-o``), at fourteen threads instead of twelve, in the build folder of top route 14 and with the route stage of ``fa41056``.
Top 20, top clock tree 25 and top route 16 (global route only) ran a scratch copy of the scripts of ``fa41056`` (whose placement and tree stages are those of top 19 and top clock tree 24) with one site of cell padding added, from top 19's floorplan and power grid, beside the detailed route at four threads (at the lowest priority from the tree on), to judge the padding at placement, after the tree and at global route.
The tile densities below come from ``scripts/tile_density.tcl`` (5 um tiles, each cell in the tile of its centre, taps included), run on each database.

Top route 15's detailed route
-----------------------------

It started at 05:27 and was stopped in its thirteenth pass at 11:08 (224 violations at 70% of that pass), 5 h 41 min in, so that this round could end, and its database is lost again; the global route is kept in the build folder.
Beside it ran the scratch runs below (passes 1 and 2), the slice's whole sign-off run of runs/signoff_08_slice13_feeds.rst (pass 2) and two CI runs (passes 3 and 4, and 10 to 13), all at lower priority but the scratch placement.
Pin access took 7 minutes, and the passes (fourteen threads, 30 allowed):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - elapsed
   * - 1
     - 37,404
     - 1 h 38 min
   * - 2
     - 12,829
     - 1 h 38 min
   * - 3
     - 12,209
     - 38 min 7 s
   * - 4
     - 3,259
     - 23 min 0 s
   * - 5
     - 2,143
     - 9 min 16 s
   * - 6
     - 1,390
     - 6 min 29 s
   * - 7
     - 908
     - 4 min 58 s
   * - 8
     - 725
     - 5 min 2 s
   * - 9
     - 607
     - 5 min 51 s
   * - 10
     - 525
     - 8 min 43 s
   * - 11
     - 401
     - 8 min 22 s
   * - 12
     - 347
     - 15 min 59 s

The first two passes take two thirds of the time and leave 12,829; the third takes 38 minutes for 5% fewer; the fourth takes them to 3,259 in 23 minutes, and from the eighth on each pass of 5 to 16 minutes takes away 13 to 24% of what is left.
Carried on at that rate (an extrapolation, not a run), the route would end its 30 passes after about six and a half hours, perhaps with some violations left, more than a run can have before it must stop. An ECO round's route goes over the whole die as well: on slice 13 its first pass took 19 min 35 s against 26 min 6 s for the slice's first pass from its global route.
Since this record the route stage runs the top's detailed route in two sessions, each a make stage with its own database: the first routes 9 passes (``detail_route_first_iterations``, about five hours on this route, writing the router's markers after each pass) and saves ``route_partial.odb``; the second starts from that database and routes on.
Whether the second session keeps the first's routes and works mostly on what is left, as the router appears to do in the slice's ECO rounds (1,542 violations after the first pass of slice 13's first ECO route, against 20,849 after the first pass from its global route), has not been run on the top.

The violations by layer after passes 2, 4 and 5:

.. list-table::
   :header-rows: 1

   * - after pass
     - M1
     - M2 and V2
     - M3 and V3
     - M4 and V4
     - M5 and V5
     - M6, V6 and M7
   * - 2
     - 234
     - 4,243
     - 3,535
     - 3,778
     - 569
     - 470
   * - 4
     - 12
     - 1,119
     - 956
     - 939
     - 157
     - 76
   * - 5
     - 1
     - 779
     - 618
     - 641
     - 73
     - 31

.. list-table::
   :header-rows: 1

   * - first pass, share of the die done
     - violations, twelve threads
     - elapsed
     - violations, fourteen threads
     - elapsed
   * - 10%
     - 94
     - 2 min 53 s
     - 94
     - 2 min 57 s
   * - 20%
     - 3,130
     - 8 min 54 s
     - 3,130
     - 10 min 5 s
   * - 30%
     - 12,800
     - 18 min 56 s
     - 12,800
     - 20 min 18 s
   * - 40%
     - 13,035
     - 25 min 8 s
     - 13,035
     - 27 min 14 s
   * - 50%
     - 19,457
     - 38 min 6 s
     - 19,457
     - 43 min 10 s
   * - 60%
     - 20,450
     - 41 min 44 s
     - 20,450
     - 47 min 42 s
   * - 70%
     - 19,907
     - 49 min 59 s
     - 19,907
     - 57 min 47 s
   * - 80%
     - 25,214
     - 1 h 2 min 41 s
     - 25,214
     - 1 h 11 min 50 s
   * - 90%
     - 25,236
     - 1 h 9 min 57 s
     - 25,236
     - 1 h 19 min 52 s
   * - 100%
     - 30,780
     - 1 h 29 min 16 s
     - 30,780
     - 1 h 38 min 42 s
   * - after the pass's last cleanup
     - 37,404
     - 1 h 29 min 24 s
     - 37,404
     - 1 h 38 min 48 s

The router found the same violations at every tenth with fourteen threads as with twelve, and took about 10% longer, with the scratch runs below beside it.
Its time is uneven: at fourteen threads the tenths that brought 3,000 to 9,700 violations each (to 20%, 30%, 50%, 80% and 100%) took 7 to 19 minutes, and the others 3 to 10 minutes.
The first pass used 6 h 25 min of processor time in 1 h 39 min, fewer than four of the fourteen threads on average.

Where the cells crowd
---------------------

The router's violations after its first two passes are mostly on M2 to M4 among the cells (runs/top_17_route_slew.rst), and the channels, strips and east region are where the cells are.
Top route 15's cells by region and stage, with the tiles over 70%, 80% and 90% local density and the highest pin density:

.. list-table::
   :header-rows: 1

   * - database
     - region
     - cell area (um2)
     - tiles over 0.7 / 0.8 / 0.9
     - densest tile
     - most signal pins (per um2)
   * - top 19, placed
     - channels
     - 1,753
     - 4 / 1 / 0
     - 0.80
     - 13.4
   * -
     - east region
     - 5,683
     - 1 / 0 / 0
     - 0.72
     - 15.2
   * -
     - north / south strips
     - 607 / 572
     - 0 / 0 / 0
     - 0.35 / 0.33
     - 4.2 / 5.4
   * - top clock tree 24
     - channels
     - 2,187
     - 10 / 4 / 1
     - 1.04
     - 14.9
   * -
     - east region
     - 6,409
     - 52 / 21 / 8
     - 0.98
     - 21.0
   * -
     - north / south strips
     - 402 / 438
     - 0 / 0 / 0
     - 0.16 / 0.25
     - 4.2 / 4.3
   * - top route 15, global route
     - channels
     - 2,449
     - 11 / 5 / 1
     - 1.04
     - 14.5
   * -
     - east region
     - 6,459
     - 60 / 26 / 8
     - 0.98
     - 21.0
   * -
     - north / south strips
     - 956 / 840
     - 13 / 2 / 0 and 13 / 9 / 0
     - 0.82 / 0.90
     - 7.0 / 8.3

The tree stage's 3,506 hold buffers and the clock tree take the east region from one tile over 70% to 52, and a channel's lane band to 1.04 (channel 5, between slices 5 and 6, at y 25 to 35 um: lane 0's stage 2 flops, 47 BUFx3 and 24 BUFx16f repeaters in 5 by 10 um).
The route stage's repair before the route adds 4,693 repeaters, 3,933 of them BUFx12f and 705 BUFx16f (about 1,260 um2), and 3,698 of them end in the strips (2,134 north, 1,564 south), 797 in the channels and 189 in the east region.
They stand in clusters at the middle of each slice's span, 300 to 400 in 20 um of strip over slices 6 and 7, where the 256-bit links from the stages in channel 5 cross on their way east and each link gets its repeater half-way.
The stage's ``move_strip_repeaters`` (flow/top/strip_repeaters.tcl) moves a strip's link-only cells into the channels, but a new repeater stands over its slice until the legalization after it, so it is not in a strip when the step looks, and only 173 moved.
Those repeaters half-way across each slice are what split the links and took top route 14's 578 slew misses to 5, so moving them to a channel would give the misses back.

One site of padding
-------------------

Top 20 is top 19 with one site of padding on each side of every cell, in both global placements (``-pad_left 1 -pad_right 1``) and in every legalization of the placement, tree and route stages (``set_placement_padding -global -left 1 -right 1``).

.. list-table::
   :header-rows: 1

   * -
     - top 19, top clock tree 24, top route 15
     - top 20, top clock tree 25, top route 16 (padded)
   * - setup, placed (ps)
     - +47.9
     - +8.7
   * - setup after the tree and hold repair (ps)
     - +20.0
     - +11.7
   * - hold buffers at the tree
     - 3,506
     - 3,579
   * - east region tiles over 0.8 / 0.9, after the tree
     - 21 / 8
     - 10 / 1
   * - densest channel tile, after the tree
     - 1.04
     - 0.87
   * - global route: overflow, wire (um), router time
     - 0, 1,804,899, 21 min 57 s
     - 0, 1,840,469, 29 min 25 s (at the lowest priority)
   * - setup before and after the route's repair (ps)
     - +26.7, +26.7
     - +6.2, +15.3
   * - hold after the route's repair (ps)
     - +5.3
     - +5.3
   * - pins over the slew limit (worst, ps)
     - 5 (340.3)
     - 20 (428.9)
   * - tiles over 0.8 at global route: channels, east, north, south
     - 5, 26, 2, 9
     - 7, 12, 0, 0
   * - most signal pins per um2 at global route: channels, east
     - 14.5, 21.0
     - 12.5, 17.1

The padding halves the tiles over 80% in the east region and clears them from the strips, and lowers the highest pin density by 14 to 19%, but it costs 11 ps of setup after the route's repair and 15 more slew misses, and 15 of the channels' tiles and 7 of the east region's stay over 70%.
Whether it saves the router time needs a detailed route of top route 16, which was not run, so the padding is not in the flow.
