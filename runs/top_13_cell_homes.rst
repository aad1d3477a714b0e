Tops 12 to 14: where the logic between fences and the east ports' buffers are placed
=====================================================================================

Top clock tree 10 (top_12_east_region) missed setup by 418.6 ps in the crossbar's pick loop, and its global route (top route 5) spent 2 h 33 min in congestion iterations at the east end.
The paths and the congestion report of top 11's routing estimate were read first.

Diagnosis
---------

- The worst path ran from a port engine's state register in the east region to an OR gate at x 1,043.7 um in the south strip, 265 um west of the region, and back (``_34302_``, OR2x6).
  The gate is logic without a unit name, and its neighbours lay in two fences: the engines in the east region and lane 0's last link stage in channel 5 (its ``req_valid_out`` through an inverter at x 989.6 um).
  The floorplan's rule joined such a gate to a fence only when every fenced neighbour lay in one, so 3,024 gates were left to the placer, and 2,297 of them were placed west of the region, half-way along the links.

  .. code-block:: text

     _34302_ OR2x6_ASAP7_75t_SL 1043.658 9.18
       pin A  <- _34293_ (INVx3) 989.5 93.4  <- u_crossbar.g_lane[0].g_stage[2].u_stage.req_valid_out  988.1 95.8
       pin B  <- _34294_ (east)  1355.8 44.5
       pin Y  -> _34304_ _34313_ _34320_ _34315_ (east, x 1376)

- The east ports' buffers (1,272 of them, for the slow-tier and register ports on the east edge) are made at placement and belong to no fence, and a fence keeps every other cell out, so global placement put them west of the region, in the strips over slice 7, up to 235 um from their pins (``output10255`` at x 1,142.7 um for ``slow1_req_data[219]``).
  Their nets named the slow-tier ports in 21,000 of the routing estimate's congestion entries, and the estimate's overflow was 646,881, most of it at x 1,200 to 1,300 um, over slice 7 where the links enter the region.

Changes
-------

- The east region stops 2.16 um short of the core's east edge (``east_port_strip``), which leaves the east ports' buffers a strip beside their pins.
- Logic between fences joins a fence. Three rules were tried, one a run:

  - top 12: a gate joins the east region when any fenced neighbour lies in it;
  - top 13: a gate joins the fence of the cells that it drives;
  - top 14: a gate joins the fence that most of its nets reach, so that the fewest wires run between the two, and on a tie the fence that it drives.

Every run used a build folder of its own, the synthesized netlist of top 9 (``-o``), the views of slice ECO 6, four threads, and the flow of ``f9ac07f`` with the floorplan change before its commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - fenced cells (east, channels 5, 3, 1), left to the placer
     - placed WNS / TNS (ps)
     - routing estimate: overflow (M6), WNS / TNS (ps)
     - top cells (um2)
   * - top 11 (before)
     - 24,124, 810, 511, 240; 3,024
     - -1,265.7 / -1,007,903.3
     - 646,881 (350,965), -588.2 / -243,716.6
     - 10,048.4
   * - top 12 (east on any neighbour)
     - 26,066, 810, 511, 240; 1,082
     - -137.0 / -612.0
     - 10,534 (9,462), -391.0 / -9,375.7
     - 8,024.1
   * - top 13 (fence of the loads)
     - 24,755, 1,403, 824, 348; 1,379
     - +8.9 / 0
     - 52,677 (41,818), -342.1 / -24,399.3
     - 8,322.0
   * - top 14 (majority of nets)
     - 25,688, 1,520, 994, 491; 16
     - +13.3 / 0
     - 6,876 (6,096), -595.9 / -12,519.7
     - 7,699.9

- Top 12 took the pick loop into the region, but also the reset of the link stages' first registers: a NOR gate between ``u_core_reset_tree.reset_n_out[9]`` (x 731 um) and lane 1's stage 0 in channel 2 joined the region because its other input came from it, so the reset ran to the region and back (-137.0 ps placed, 24 endpoints).
  Its global placement did not reach its routing-congestion target (routing overflow 142.7, then 213.8, 265.6 and 211.4 after each inflation).
- Top 13 put the response multiplexers beside the link stages that they drive, so both inputs of each ran from the region over slice 7: the estimate's overflow rose fivefold, 11,000 of it over slice 7's north half.
- Top 14 keeps the pick loop and the multiplexers in the region and the stage resets at the stages, and has the smallest cell area and estimate overflow of the four.
  Its estimate's worst paths are ``cfg`` stage 1 (channel 5) to the ``cfg`` pins of slices 4 and 5 (-595.9 ps): the wire from the broadcast's last buffer to slice 4's east edge took 122.7 fF on the route, a detour round the busiest spot of the estimate (x 900 to 1,000 um, y 125 to 150 um, over slice 5's east end beside channel 5, 1,192 overflow), where the placement parasitics that repaired it saw a short net.
  The estimate derates every layer by 25%; the route stage derates by 15%, and by 5% on M6 and M7.

Top clock tree 11 and top route 6 (from top 12)
-----------------------------------------------

Top 12 went on to its clock tree and global route, with the hold cap of 20% of the cells.

.. code-block:: text

   insertion_delay_ps SS_restricted 766.9      group_latency_ps SS_restricted 755.1 to 779.6
   insertion_delay_ps FF_restricted 467.4      group_latency_ps FF_restricted 437.8 to 474.4
   [INFO RSZ-0046] Found 5349 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12671 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   func after the shift pass: setup WNS -55.2 ps, TNS -148.1 ps, hold WNS -40.9 ps, 40 endpoints under the hold margin
   PASS remap_engine/east_region_density: 47.2% at final (42.7% at place)

The hold misses before repair were sorted by start and end (a script on the tree's database): 4,700 of them were ports that feed slice pins straight through a buffer (``mesh*_req_*`` -48.7 to -57.6 ps, ``hbm*_rsp_data`` -61.9 to -64.4 ps), and 528 the slow-tier inputs to the port engines (-110.5 to -119.8 ps).
The cap was raised to 35% of the cells for the next tree.
The feedthrough misses later proved to come from the slice's FF view, which had its pins and no timing arc (see top clock tree 13 below): sorted again on top clock tree 13's tree, with a whole view, no feedthrough is left among the misses.

Top route 6 ran the global route of clock tree 11:

.. code-block:: text

   M6             3263580        819430           25.11%             6 /  0 / 4232
   Total         16895598       3267116           19.34%            13 /  6 / 4916
   before repair: setup WNS -641.7 ps, TNS -24,111.6 ps, hold WNS -49.3 ps

The router dropped no double-width rule this time (top route 5 dropped seven).
Its repair_design on global-route parasitics then made no progress in 35 minutes, and the run was stopped: a stack of the process showed the resizer routing each changed net again with the maze router (``GlobalRouter::updateDirtyRoutes`` under ``RepairDesign::makeRepeater``).
The route stage now repairs drivers on placement parasitics before the route, writes the route's slew and capacitance misses to a report for the ECO stage, and repairs only setup and hold on the route (flow/top/route.tcl).

Top clock tree 12 (from top 14)
-------------------------------

The tree of top 14, with the hold cap at 35% of the cells and the same FF view without arcs:

.. code-block:: text

   group_latency_ps SS_restricted 762.3 to 784.4      latency_target_ps SS_restricted 770.4
   group_latency_ps FF_restricted 459.5 to 476.0
   insertion_delay_ps SS_restricted 770.9             insertion_delay_ps FF_restricted 468.0
   SI endpoints under the margin 57, worst -120.3 ps
   other endpoints under the margin 5077, worst -90.8 ps
   [INFO RSZ-0046] Found 5274 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14131 hold buffers.
   func before the shift pass: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS 5.0 ps, 0 endpoints under the hold margin
   shift after repair: setup WNS 544.2 ps, TNS 0.0 ps, hold WNS 5.0 ps, 0 endpoints under the hold margin
   func after the shift pass: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS -0.2 ps, 13 endpoints under the hold margin
   PASS remap_engine/east_region_density: 47.1% at final (42.7% at place)

Hold repair finished inside its cap, and setup held +10.5 ps until the last legalization, which moves cells up to 150 um along the strips.
After it, two scan paths of chain 8 miss setup (WNS -129.7 ps, TNS -205.4 ps): the lock-up latches where the chain passes from the east region's clock group to the first link stage of lanes 1 and 4, in channels 2 and 5.
The latch is placed at the last flop of the launching group, in the east region, so the wire to the next group's first flop (about 1,000 um for lane 1) lies in the half cycle after the latch opens, launched on the region's late clock (897.7 ps at SS) and captured on the stage's early one (719.8 ps).
The chain order is the scan stage's (runs of a clock group ordered by distance from the pins), shared by both levels, and was not changed in this round.

Top clock tree 13 (from top 14, whole FF view, clusters of 8)
--------------------------------------------------------------

The clock report on clock tree 12's database (placement estimates) read a TT clock slew of 197.4 ps at ``u_config.stage_data[3][27]`` and 144 clock pins over 60 ps, and found no clock_tree_path arc in the slice's FF view.
That view, in the build and in the hand-off, had the slice's 1,355 pins and no timing group (126,943 bytes against 1,115,513 at SS); written again from the same slice ECO 6 database, at two and at four threads, it carries all 2,012.
Why the first one came out empty was not found.
flow/views.tcl now reads every view back (scripts/check_view.py) and stops on a view without arcs, or without clock_tree_path arcs after the tree; the views and the slice's hand-off in the main build were written again and pass.

The leaf with the 197.4 ps slew drives 19 flops of channel 1 over 123 um (``clknet_2_3__leaf_flop_clock_2``): the tree builder divides a group's region until a part holds fewer sinks than the cluster size (16), and in a channel 10 um wide that leaves leaves 50 to 120 um tall.
The top's cluster size is now 8.

Clock tree 13 was built on top 14 again with the whole views and clusters of 8:

.. code-block:: text

   group_latency_ps SS_restricted 752.7 to 781.6      latency_target_ps SS_restricted 767.3
   group_latency_ps FF_restricted 458.3 to 474.5
   insertion_delay_ps SS_restricted 767.1             insertion_delay_ps FF_restricted 466.2
   SI endpoints under the margin 57, worst -111.8 ps
   other endpoints under the margin 685, worst -103.9 ps
   [INFO RSZ-0046] Found 769 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3849 hold buffers.
   func after the shift pass: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS 5.0 ps, 0 endpoints under the hold margin
   cells_area_um2 8516.4   wns_ps -102.1   tns_ps -206.9   hold_wns_ps 5.0
   PASS remap_engine/east_region_density: 47.9% at final, 6388.3 um2 of standard cells ... over 13328.2 um2 of rows

The hold padding fell from 14,131 to 3,849 buffers: the misses left are the slow-tier inputs into the port engines (-93.8 to -103.9 ps, 528 of them), the ``cfg`` return path from the slices (-45.2 ps) and the register block's inputs.
Setup misses again only on the two lock-up latch paths of chain 8 after the last legalization.

A trial on clock tree 13's placement cut clock wires longer than 40 um with ``repair_clock_nets -max_wire_length 40`` after the tree builder (top clock tree 14, not committed): the command buffered the path from the clock ports to the trunk as well, and the insertion delay rose from 767.1 ps to 1,153.7 ps at SS (hold padding 11,699 buffers), so it was dropped.
The long channel leaves stand; the clock report on clock tree 13 (placement estimates) still reads 197.4 ps of TT clock slew on 144 pins over 60 ps, since the tree builder's leaf limit of 15 sinks did not follow the cluster size of 8 (``Stop criterion found. Max number of sinks is 15``).
The clock report on clock tree 13, placement estimates:

.. code-block:: text

   registers of clk: 11863, mean 767.1 ps, 726.3 to 886.1 ps, skew 159.8 ps          (SS)
   slice register arrival 766.8 to 769.4 ps ... the slices' registers at 767.7 ps, -0.6 ps apart   (SS)
   the top's clk registers at 466.2 ps, the slices' registers at 460.5 ps, +5.8 ps apart           (FF)
   8 slice clock pins at most 1.4 ps (SS) and 1.0 ps (FF) from their mean; 447.3 ps to a slice pin at SS
   clock slew at 11953 register clock pins: 10.5 to 197.4 ps, ... 144 over 60 ps                   (TT)

Top route 7 (from clock tree 13)
--------------------------------

.. code-block:: text

   M6             3263580        763375           23.39%             5 /  0 / 1836
   Total         16895549       3179131           18.82%            12 /  4 / 2169
   before repair: setup WNS -779.1 ps, TNS -36,952.6 ps, hold WNS -7.5 ps; 4,443 slew misses on the route

The overflow fell from 4,916 (top route 6) to 2,169, nearly all of it on M6 over the slices, and no double-width rule was dropped.
The worst paths on the route run from ``cfg`` stages 1 and 2 to the ``cfg`` pins of the slices on either side (-779.1 ps to slice 5), and the slew misses are wires that the route took round the busy spots (1,393 ps at ``place33705/A``).
The busy spots lie where the links reach the slices: every slice has its link and ``cfg`` pins on its east edge between y 98 and 138 um (``miss_*``, ``cfg_*``, about 200 pins), so the links of all slices to the west run over each slice in the same 40 um band, where M6 offers about 600 tracks.
Spreading those pins over the east edge is a change to the slice's pin placement and thus a new slice run; it was not made in this round.
The slice's pin constraint already allows the whole edge above the fill buffer (y 97 um to the top), and the pin placer packed the pins into the lower half of it, beside their logic.

The route stage then ran setup repair on the route's parasitics (repair_design no longer runs there): after 30 minutes it was still in its first iteration (347 violating endpoints, ``RSZ-2021`` on a ``cfg`` driver), and the run was stopped.
Every move makes the resizer route the changed nets again on the whole die, as repair_design did on top route 6, so the top's repairs on routed lengths need another form; none was tried in this round.

Top clock tree 15 (bands along the channels)
--------------------------------------------

The offending leaves were all in the taps' ungated flop groups (a tree read at TT on placement estimates listed them): ``flop_clock_2`` to ``flop_clock_6``, each cut into four leaves of 8 to 19 flops running 80 to 145 um up a channel (worst 196.2 ps on ``clknet_2_3__leaf_flop_clock_2``, 164.8 ps on ``clknet_2_3__leaf_flop_clock_6``).
The tree script now cuts a tap's flops into bands of 40 um by height, each a group with its own driver at the tap, its own tree and its own trim point (flow/top/cts.tcl, ``clock_band``).
Built on clock tree 13's placement and scan stage, with the same views:

.. code-block:: text

   cts: trees on 140 nets, 112 of them behind clock gates          (125 nets before)
   cts: latency target 767.3 ps at SS_restricted over 142 groups
   group_latency_ps SS_restricted 752.7 to 781.6      group_latency_ps FF_restricted 438.0 to 474.5
   [INFO RSZ-0032] Inserted 3663 hold buffers.
   cts.txt: wns_ps -101.7  tns_ps -221.2  hold_wns_ps 5.0  insertion 766.9 ps SS, 465.9 ps FF

The clock report on it (placement estimates):

.. code-block:: text

   registers of clk: 11863, mean 766.9 ps, 726.2 to 842.4 ps, skew 116.1 ps                    (SS)
   registers of clk: 11863, mean 465.9 ps, 429.0 to 497.9 ps, skew 68.9 ps                      (FF)
   clock slew at 11953 register clock pins: 7.8 to 53.3 ps, worst at u_core_reset_tree.reset_n_out[7]$_DFF_P_/CLK, 0 over 60 ps   (TT)
   8 slice clock pins at most 1.5 ps (SS) and 1.0 ps (FF) from their mean; 447.6 ps to a slice pin at SS
   the top's clk registers 1.1 ps (SS) and 5.3 ps (FF) from the slices' register mean

Every clock target holds on placement estimates; the report marks each as not met until it reads extracted parasitics.
Setup still misses on the two lock-up latch paths of chain 8 (-101.7 ps).
Clock tree 15 ran in a build folder of its own with the flow of ``4a42299`` and the tree change before its commit; no route was run from it in this round.

Top clock tree 16 (lock-up latches at distant group changes)
------------------------------------------------------------

The two setup misses left on clock tree 15 are lock-up latches of chain 8 placed at the end of the east region's group, about 340 um (placement distance) from the next flop, in a link stage.
The tree script now moves a lock-up latch that lies more than 100 um from the next flop of its chain beside that flop and clocks it from that flop's clock net, so that the long wire lies in the launching flop's whole cycle rather than in the half cycle after the latch opens (flow/top/cts.tcl, ``lockup_move_distance``).
Built on the same placement and scan stage as clock tree 15:

.. code-block:: text

   cts: lock-up latch scan_lockup_8_86 moved 343 um beside u_crossbar.g_lane\[1\].g_stage\[0\].u_stage.req_data_out\[26\]$_DFF_P_, on its clock u_crossbar.g_lane\[1\].g_stage\[0\].u_stage.req_clk
   cts: 8 lock-up latches moved to the flop after them
   func after the shift pass: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS 5.0 ps, 0 endpoints under the hold margin
   shift after repair: setup WNS 544.2 ps, TNS 0.0 ps, hold WNS 5.0 ps, 0 endpoints under the hold margin
   cts.txt: wns_ps -27.9  tns_ps -27.9  hold_wns_ps 5.0

Both latch paths close, and hold holds in both modes with the latches on their new clocks.
The clock report on it (placement estimates) reads as on clock tree 15: slice pins within 1.4 ps (SS) and 1.0 ps (FF) of their mean of 447.7 ps and 272.7 ps, the top's register mean 1.2 ps (SS) and 5.3 ps (FF) from the slices', at most 53.3 ps of clock slew at TT.
One path misses after the last legalization: ``cfg`` stage 0 in the region to slice 7's ``cfg_req_data[5]`` (-27.9 ps), a buffer driving 66.9 fF whose wire the legalization lengthened.
The scan shift check, run on this tree's netlist (written from its database) with slice ECO 6's netlist, shifts every chain through its latches on their new clocks:

.. code-block:: text

   scan_in[8] -> scan_out[8]    11745 flops     513 bits      0 wrong  ok
   scan_in[9] -> scan_out[9]       90 flops   12168 bits      0 wrong  ok
   118 lock-up latches, 0 faulty
   SCAN SHIFT PASS: 10 chains of remap_engine
