Slice route 4: the first routed and streamed slice
==================================================

Slice 8 was placed from the floorplan with the mesh and HBM3 pins spread four tracks apart (slice_route_04), and went through the scan stage, clock tree 6, global route, detailed route, fill, extraction and GDS in one ``make final-slice``.
The views for the top were then written from the finished slice, one corner a session (``make views-slice``).

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice 6, clock tree 5, route 3
     - slice 8, clock tree 6, route 4
   * - setup WNS placed, after repair
     - +42.1 ps
     - +55.0 ps
   * - setup WNS after the tree
     - +7.5 ps
     - +11.0 ps
   * - hold buffers
     - 10,829
     - 10,752
   * - insertion delay after the tree, SS / FF
     - 345.6 / 197.8 ps
     - 325.0 / 185.8 ps
   * - global route: overflow, setup, hold
     - 0, +1.4 ps, +1.1 ps
     - 0, +7.4 ps, -2.0 ps
   * - utilization after global route
     - 55.19%
     - 55.42%

Detailed route
--------------

With the pins spread, the router converged where route 3 had stalled at the mesh pins.
It ran 29 of the 30 allowed iterations in 2 h 5 min at eight threads and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21791.
   [INFO DRT-0199]   Number of violations = 4424.
   [INFO DRT-0199]   Number of violations = 3405.
   [INFO DRT-0199]   Number of violations = 307.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 432781 um.

The first three iterations took 30, 32 and 25 minutes, and from the fifth on each took under four minutes.
No antenna violation was left (ANT-0002, 0 nets).

Extracted timing
----------------

The finish stage's timing on the extracted SPEF, with the SRAMs' typical-only views, so these are estimates:

.. code-block:: text

   extracted_wns_ps -26.9
   extracted_tns_ps -288.0
   extracted_hold_wns_ps -1.5
   insertion_delay_ps SS_restricted 303.6
   insertion_delay_ps FF_restricted 176.4

The worst setup path runs from the write-back queue's count (``u_miss_link.u_writeback_queue.count[2]``) through about twenty gates of the outgoing request's data select to ``u_miss_link.miss_req_data[33]``, and its capture flop is clocked 50 ps earlier than its launch flop.
Two clock-gate enables (``u_miss_status.g_entry[7]`` and ``[9]``, pin SE) have a slew of 327.6 and 326.2 ps against the 320 ps limit. SE is driven from ``scan_en``, which the functional mode holds constant, so repair after the tree passes over that net.

What is open
------------

- Setup (-26.9 ps, 33 endpoints) and hold (-1.5 ps, 2 endpoints at FF) are missed after extraction, and the two SE slews are over. All three are for an ECO stage on the routed database, which does not exist yet.
- The utilization is 55.42% against the 53% target, because of the 10,752 hold buffers. Meeting it needs a larger slice (about 26,400 um2 of core at this cell area) and so a new floorplan for both levels.
- The sign-off run of this database is recorded in runs/signoff_01_first_full_runs.rst.
