Top route 2: the first routed and streamed top
==============================================

The top was rebuilt from synthesis against the views of slice clock tree 6 (``make route-top SLICE_VIEW_STAGE=cts ACCEPT_GLOBAL_ROUTE=1``), so that its tree was balanced to a slice with a built tree, and was then finished with the views and GDS of slice route 4.
The global route was taken despite its overflow, to get a database that the sign-off command can read.

Changes before the run
----------------------

- ``flow/views.tcl`` writes a view from the clock tree stage with the tree propagated. The slice's clock pin then shows 15.5 fF, and its ``clock_tree_path`` arcs 275.7 to 355.3 ps at SS, where the placed view had shown 1.6 pF and no latency.
- Scan chain 9 holds the register block's flops on ``axi_clk``. In the functional mode its ends now count from ``axi_clk`` with half its period (1,250 ps), as they do in shift mode. Against ``clk`` and 625 ps, the chain's run from the west scan pins to the east edge had missed by 724 ps (top_06).

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top 8, clock tree 4 (placed slice view)
     - top 9, clock tree 5 (slice tree view)
   * - setup WNS placed, after repair
     - +12.9 ps
     - -438.3 ps
   * - routing estimate: overflow, setup WNS
     - 24,619, -284.9 ps
     - 22,009, -639.9 ps
   * - slice insertion delay seen by the tree, SS
     - 0 (ideal view)
     - 315.5 ps
   * - clk arrival at the top's registers, SS
     - 955.3 ps (mean after the tree)
     - 877.9 ps (latency target of the groups)
   * - delay buffers for latency match
     - 622
     - 713
   * - hold buffers (capped at 20%)
     - 12,446
     - 12,445
   * - setup WNS / hold WNS after the tree
     - -567.8 / -91.1 ps
     - -435.9 / -144.8 ps

With ideal clocks at placement, the slice's outputs arrive a whole slice insertion late, so placement repair works on paths from the slices that the tree later takes back.
Hold repair stopped at its cap with 6,864 scan inputs (worst -166.5 ps) and 5,540 other endpoints (worst -107.9 ps) under the 5 ps margin. The scan inputs are mostly crossbar flops whose scan neighbours hang on other gated trees.
The register block's own tree is uneven: a register's clock pin arrived 111 ps after the mean that the ``axil_*`` budgets count from, so those inputs miss hold by up to 77 ps.

Route and finish
----------------

.. code-block:: text

   M2             1358049        498757           36.73%             5 /  0 / 2813
   M4             1305692        449004           34.39%             4 /  0 / 2318
   M6             2882242        872350           30.27%             7 /  1 / 22764
   Total         14437360       3003259           20.80%            21 /  8 / 28740
   WARNING: global route taken despite 10005 overflowing edges, setup WNS -532.8 ps (limit -25 ps)
   [INFO DRT-0199]   Number of violations = 156746.
   [INFO DRT-0267] cpu time = 04:55:48, elapsed time = 01:15:23

The overflow sits between x = 800 and 1,250 um, where the crossbar core lies, as in every earlier top run (top_03).
Detailed routing made its one pass at four threads, and the finish stage filled, extracted and streamed the top with the slice's GDS:

.. code-block:: text

   extracted_wns_ps -722.0
   extracted_tns_ps -380653.4
   extracted_hold_wns_ps -481.7
   insertion_delay_ps clk SS_restricted 1193.8
   insertion_delay_ps clk FF_restricted 795.6

Insertion grew from 881 ps after the tree to 1,194 ps at SS, because the clock nets detour round the overflow as the data nets do.
The clock report on the finished top (``scripts/clock_report.py``, extracted SPEF) shows where:

.. code-block:: text

  clock     trunk level 1        2    156.4    243.5     87.1
  clock     trunk level 2        4    242.5    460.8    218.3
  registers of clk: 11611, mean 1193.4 ps, 508.9 to 1602.2 ps, skew 1093.3 ps
    u_slice_0                pin   508.9 ps, registers   782.4 ps, -411.0 ps from the top's clk mean
    u_slice_7                pin   789.7 ps, registers  1063.1 ps, -130.3 ps from the top's clk mean
  slice register arrival 782.4 to 1072.7 ps, spread 290.3 ps, mean -264.0 ps from the top's clk mean

The trunk's east branch, which crosses the overflow, arrives 87 ps after the west one at the first level and up to 218 ps at the second, so slices 4 to 7 are clocked about 270 ps after slices 0 to 3, although the trunk's branches are drawn equal (clock tree 4 had them within 1.9 ps on placement parasitics).

Cloned clock gates without a clock
----------------------------------

The sign-off run found six clock gates (``clone_1_u_crossbar.g_lane[0].g_stage[0].u_stage.u_rsp_gate.u_icg`` and five more) with an open clock pin, which leave 142 link-stage registers without a clock.
They are clones that the tree builder made while it built a gate's own clock net in the same call, and the clone's clock pin was left unconnected in ``cts/tree.odb``.
``flow/top/cts.tcl`` now joins every clone to its original's clock net right after the tree and stops on any other gate without a clock. The joining loop was run on this tree's database (6 joined, none left open), but the top has not been rebuilt with it.

Not kept
--------

A later ``make clock-report-top`` found ``flow/top/cts.tcl`` changed and started to rebuild the tree with the clone fix. It was stopped during the repair after the tree, so ``cts/tree.log`` and ``cts/tree.odb`` in the build folder now belong to that partial rebuild, not to clock tree 5. That tree joined the six clones (``cts: 6 cloned clock gates joined to their originals' clock nets``), and, against the finished slice's views (273.5 ps of slice insertion at SS), set a latency target of 1,014.3 ps.

What is open
------------

- The crossbar core's overflow. The lane buffers need to move next to their slices, which is an RTL change with its own review, and a draft of it is not yet verified.
- Every timing figure of this run: the tree was balanced against the slice's clock tree view, the detailed route is a single pass with 156,746 violations, and the clones above are unclocked.
- The sign-off run of this database is recorded in runs/signoff_01_first_full_runs.rst.
