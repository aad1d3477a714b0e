Slice ECO 4 and 5: edits judged on the kept wires' extracted parasitics, clock slew at TT
========================================================================================

Slice ECO 3 finished at -23.1 ps of extracted setup on 15 reset paths from ``rst_n`` and 62.0 ps of clock slew at TT on four clock pins against sign-off's 60 ps (slice_route_08).
Both came from what the ECO could not see: the resizer estimates every net of a cell that it changes from its Steiner tree, even where the net keeps its route (12.9 ps where the routed 86-pin reset net ``net7739`` has 46.1 ps), and the flow repairs at SS and FF against the Liberty limits and never reads the clock slew at TT.

Changes (commit ``b3f616c``)
----------------------------

- After each pass of repair, ``flow/eco.tcl`` reads the extracted SPEF again and estimates only the stale nets: new nets, nets whose pins changed, and nets of cells that moved or changed their pin shapes. A net that keeps its route then counts as routed, and the next pass starts from that view. Up to four passes a round (``eco_repair_passes``).
- Pin swaps are left out of the ECO's setup repair: a swap moves a net to another pin of its cell, so the net loses its route.
- A new session of each round (``ECO_STEP=clock_slew``) reads the extracted parasitics at TT alone, as sign-off does, and lists the clock pins of registers and clock gates within 3 ps of the 60 ps limit; the edit session swaps their drivers to the next faster threshold flavour, which keeps the pin shapes and so the tree's wires.
- ``mk/route.mk`` makes the rounds from one rule template, with a third round (``eco_3``) that finish read.

This TT session read the same clock slew as sign-off on slice ECO 3 (62.018 ps at ``u_response_router.mesh_rsp_data[173]$_DFF_P_/CLK``).

Third round (slice ECO 4)
-------------------------

Rounds 1 and 2 were kept from slice ECO 3 (``make -o`` on the second round's database); the third round ran the scripts of ``b3f616c``.
Its first trial still allowed pin swaps:

.. code-block:: text

   Resized 20 instances: 1 up, 0 up match, 0 down, 19 VT
   Swapped pins on 3 instances.
   eco: pass 1: 24 changed cells, 11 stale nets; on kept wires setup WNS 5.9 ps, hold WNS 4.7 ps
   eco: 0 cells moved, 54 nets to reroute

The three swaps were on the reset paths' OA211 gates, which put ``net7739`` back among the stale nets, so its 46.1 ps route would have been judged by its Steiner estimate once more.
The trial was stopped during its detailed route, and pin swaps were taken out (the change above).

.. code-block:: text

   eco: 7 of 10668 clock pins over 57.0 ps at TT_restricted, worst 62.0 ps
   eco: clock driver clkbuf_leaf_12_u_response_router.data_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL ...
   eco: clock driver clkbuf_leaf_9_u_response_router.data_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL ...
   Resized 26 instances: 3 up, 0 up match, 0 down, 23 VT
   Cloned 1 instances.
   Inserted 2 hold buffers.
   eco: pass 1: 31 changed cells, 17 stale nets; on kept wires setup WNS 5.9 ps, hold WNS 4.7 ps
   eco: 25 cells swapped in place with the same pin shapes, 6 rewired
   eco: 45 pins met on a gcell edge
   eco: 2 cells moved, 60 nets to reroute
   violations by iteration: 766, 295, 254, 17, 1, 1, 0   (59 min at eight threads, beside the top's detailed route)

The largest stale net had 17 pins. Finished, slice ECO 4 reads:

.. code-block:: text

   cells 51943
   cells_area_um2 7668.2
   extracted_wns_ps -0.6
   extracted_tns_ps -0.6
   extracted_hold_wns_ps 4.8
   insertion_delay_ps SS_restricted 328.8
   insertion_delay_ps FF_restricted 190.2

The reset paths are mended; the one endpoint left is ``u_miss_link.miss_req_data[37]`` from ``_60237_`` (-0.6 ps), through ``wire19908`` (BUFx16f, 84 loads, 75.2 ps of routed wire).
The 17 rerouted nets took the 6.5 ps between the edit's +5.9 ps on kept wires and the extracted -0.6 ps.
The clock slew at TT, read by the fourth round's first session on this database, is at most 59.5 ps.

Fourth round (slice ECO 5)
--------------------------

Changes (commit ``1d2f207``):

- The first pass of a round swaps threshold flavours only (``repair_timing -sequence vt_swap``), which keeps every wire, so its judgement on the extracted parasitics is exact. Later passes may size and buffer.
- Setup is repaired to 10 ps and a pass is accepted from 5 ps on kept wires, since sign-off read slice ECO 3 2.7 ps worse than the flow's own extraction.
- ``mk/route.mk`` adds a fourth round (``eco_4``), which finish now reads.
- A clock driver already in SLVT is resized only for a pin over the limit itself. In a first trial the clock slew step had resized the SLVT leaf buffer behind the 59.5 ps pins, which reroutes the leaf and its branch; that trial was stopped before its detailed route.

.. code-block:: text

   eco: 4 of 10668 clock pins over 57.0 ps at TT_restricted, worst 59.5 ps
   eco: clock driver clkbuf_leaf_12_u_response_router.data_clk (BUFx8_ASAP7_75t_SL) left as it is for 59.5 ps ...
   Repair move sequence: VTSwapSpeed
   eco: pass 1: 8 changed cells, 4 stale nets; on kept wires setup WNS 10.8 ps, hold WNS 5.0 ps
   eco: 6 cells swapped in place with the same pin shapes, 2 rewired
   eco: 42 pins met on a gcell edge
   eco: 0 cells moved, 45 nets to reroute
   Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   Inserted 2 hold buffers.
   violations by iteration: 565, 218, 203, 12, 0   (51 min at eight threads, beside the top's sign-off run)

The six flavour swaps (two scan flops, a buffer and three gates on the ``miss_req_data`` and predictor paths) kept their wires; the two hold buffers and the nets of their neighbours were rerouted.
Finished (``make views-slice -o build/remap_slice/eco_3/eco.odb``, which also wrote the three views, one corner a session), slice ECO 5 reads:

.. code-block:: text

   cells 51945
   cells_area_um2 7668.4
   extracted_wns_ps 12.5
   extracted_tns_ps 0.0
   extracted_hold_wns_ps 4.4
   insertion_delay_ps SS_restricted 328.8
   insertion_delay_ps FF_restricted 190.3

The worst setup path is now ``u_response_router.u_response_queue.read_pointer[0]`` to ``mesh_rsp_id[1]`` (+12.5 ps).
The same TT session as the ECO's, run by hand on the finished database, reads 59.5 ps at ``u_response_router.mesh_rsp_data[173]$_DFF_P_/CLK``, under the 60 ps limit by 0.5 ps.

What a clean make does
----------------------

``make final-slice`` from a clean checkout runs all four rounds with the scripts of ``1d2f207``, where slice ECO 5 ran rounds 1 and 2 with earlier scripts (slice_route_08) and only rounds 3 and 4 with these.
The new settings in ``flow/settings/remap_slice.tcl`` also changed the content stamp that every slice stage reads, so the stages before the ECO were marked old by hand (``-o``) for these runs.

The slice's whole sign-off run on slice ECO 5 reads SIGNOFF PASS (runs/signoff_05_eco_rounds.rst).

What is open
------------

- The TT clock slew stands 0.5 ps under its limit on one leaf (``clkbuf_leaf_12_u_response_router.data_clk``, already SLVT); a resize of that leaf buffer would reroute the leaf and its branch.
- The slice's utilization is 55.60% at final, above the 53% target.
