Slice placement 3: core shape set by the top's aspect
=====================================================

The slice's width follows from its cell area, and its height was first fixed at 155.5 um, the west column of a tag bank over the predictor with a logic band between them.
With the synthesized area that shape gave a 174.4 x 156.6 um slice and a 1,489 x 178 um top, 8.4 times as long as tall.
The block must be about seven times as long as tall, so we derived the height from that instead.

Derivation
----------

The synthesized slice has 7,279 um2 of cells once its 10,993 flops are swapped to SDFH, and 6,272 um2 of macros.
We allow 10% for repair, the clock tree and hold padding, so at 53% the core needs (1.10 x 7,279 + 6,272) / 0.53 = 26,943 um2.

For a core of height h and width w, the top is 8 (w + 1.08) + 7 x 10 + 2 x 12 um long and h + 1.08 + 2 x 10.8 um tall.
Setting the ratio to 7 and w h to 26,943 um2 gives h = 172 um, which we rounded to 636 rows (171.72 um).
The slice die is then 158.0 x 172.8 um, and the top 1,358.0 x 194.4 um (6.99).

The extra height goes to the west logic band between the tag banks and the predictor, and to the north-east corner above the line buffers, where the miss-link and configuration logic sits.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (155.5 um core)
     - run 3 (171.7 um core)
   * - core
     - 173.3 x 155.5 um
     - 156.9 x 171.7 um
   * - WNS at global placement
     - -164.9 ps
     - -146.2 ps
   * - WNS after repair and detailed placement
     - +2.7 ps
     - +12.0 ps
   * - TNS after repair
     - 0
     - 0
   * - utilization
     - 50.98%
     - 50.99%
   * - placer's weighted congestion
     - 1.26
     - 1.38

The first attempt of run 3 stopped after its repairs with ``invalid command name "oint"``, because place.tcl was edited while the session was still reading it.
The place stage was run again from the power-grid checkpoint and gave the figures above.
Scripts are no longer edited while a stage that reads them runs.

Room for hold padding
---------------------

In a 12 um band in front of each macro's pin edge (the 2 um halo included), placed cells use 16% (tag banks), 18% (predictor), 19% (victim buffer) and 37% (fill buffer) of the area.
Five BUFx2 on each of the 846 macro inputs take 308 um2 in all, and no band has less than 357 um2 free, so we left the halos and the density target as they were.
