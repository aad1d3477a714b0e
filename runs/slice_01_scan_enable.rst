Slice placement 1 and 2: the scan enable had no buffer tree
============================================================

The first placement of the synthesized slice (45,253 cells, ``MISS_ENTRIES`` 16) met setup after repair, but the electrical report had 11,031 violations, every one of them on ``scan_en``.
The core was 173.3 x 155.5 um at that point.

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 11031 terminals.
   Pin                                              Limit    Slew     Slack
   u_mesh_ingress.u_data.g_entry[4].word[161]$_DFF_P_/SE  320.00 103996.77 -103676.77 (VIOLATED)

Cause
-----

The floorplan swaps every DFFHQN for its SDFH twin and ties SE to ``scan_en``, so the net reaches every flop and clock gate.
The functional SDC holds ``scan_en`` at 0 by case analysis.
``buffer_ports`` skips an input under case analysis, and ``repair_design`` skips a constant net, so the net stayed a single wire with 11,031 sinks.
The shift mode would have seen a 104 ns transition on it.

Fix
---

The place stage lifts the case analysis on ``scan_en`` for port buffering, global placement and ``repair_design``, and sets it again before ``repair_timing``.
Functional timing is therefore repaired with the enable held low, as the SDC states.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - electrical violations after placement
     - 11,031
     - 0
   * - WNS at global placement (SS_restricted)
     - not recorded
     - -164.9 ps
   * - WNS after repair and detailed placement
     - +5.9 ps
     - +2.7 ps
   * - TNS after repair
     - 0
     - 0
   * - utilization (cells, taps and macros over the core)
     - 50.91%
     - 50.98%
   * - buffers and inverters
     - 7,326
     - 7,470

Run 1 wrote its slack in seconds, so its global-placement WNS read -0.0 in the figures file, and only the ``repair_timing`` table (-138.3 ps at its start) gives the figure before repair.
The figures file now reports picoseconds.
The shift mode itself was not timed in either run.
