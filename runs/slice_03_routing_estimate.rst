Slice placement 4 and 5: slack on routed lengths
================================================

Slice run 3 met setup at placement (+12.0 ps), so we added a global route after the place checkpoint to see whether the placement would hold up once wires take real paths.
It did not.

.. code-block:: text

   Total          2320815        791608           34.11%             3 /  4 / 740
   worst slack max -724.9
   u_tag_pipeline.update_addr[0]$_DFF_P_ -> u_tag_pipeline.g_bank[0].u_ram.u_macro/addr_in[0]
     2   20.8  339.9  166.0  277.3 ^ _42236_/Y (INVx1_ASAP7_75t_R)
     3   33.6  555.1  181.0 1321.8 ^ _49226_/Y (NAND2x1_ASAP7_75t_R)

Cause
-----

Every path below -250 ps starts at ``u_tag_pipeline.update_addr`` and ends on a tag bank's or the predictor's ``addr_in``, or on a bank's write-back buffer.
The address logic is 20 cells deep, and the placer spread it between the tag-bank gap (x = 23 to 29 um) and the central column (x = 50 to 90 um).
The tag banks' address pins are at the top of their pin edge, 78 um above the macro's origin, and the only way into the 14 um gap is over the east bank on M5 or through its south end.
Placement parasitics draw those nets straight across the bank. The global route detours, so single nets driven by INVx1, NOR2x1 and NAND2x1 carried 21 to 34 fF where placement had estimated 13 to 15 fF, with slews of 340 to 555 ps.
Overflow was small (740 of 2.3 million track segments, at most 3 on any edge), mostly on M2 at the south mouth of the gap.

Two changes were tried:

- Run 4 gave ``repair_design`` a 20% slew and load margin. It added 18 buffers and changed no figure, so it was taken out again.
- Run 5 repairs once more on global-route parasitics before the checkpoint (``ROUTING-AWARE REPAIR`` in place.tcl), then routes again for the figures. Both routes stop after 10 rip-up iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - WNS at global placement
     - -146.2 ps
     - -146.2 ps
   * - WNS on global-route parasitics, before the extra repair
     - (no extra repair)
     - -292.4 ps
   * - WNS after repair, placement parasitics
     - +12.0 ps
     - +18.1 ps
   * - WNS after repair, global-route parasitics
     - -724.9 ps
     - -6.9 ps
   * - TNS after repair, global-route parasitics
     - -28,306 ps
     - -6.9 ps
   * - global-route overflow (M2 to M5)
     - 740
     - 649
   * - cells (taps left out), buffers and inverters
     - 45,800, 7,577
     - 45,855, 7,632
   * - utilization
     - 50.99%
     - 51.04%

Run 4's route ran 22 rip-up iterations, and run 5's 10, which is why the figures before the extra repair differ.
After run 5 the worst routed path is ``u_miss_link.u_credits.credits[1]`` to ``u_miss_link.miss_req_data[16]`` (-6.9 ps), the credit-to-flit select that was already passed on as RTL depth, followed by the configuration decode (+1.3 ps).
Hold, the clock tree and detailed routing are not part of these runs.
