Slice ECO 1: edits on the routed slice, detailed route not finished
===================================================================

The ECO stage (``make eco-slice``, ``flow/eco.tcl``) starts from the routed database of slice route 4.
It extracts the routed slice in a session of its own, reads that SPEF at each corner, and edits inside an incremental global route.
The scan enable's buffer tree is repaired with its case analysis lifted, and setup and hold are repaired only inside a 5 ps margin, so repair stays on the failing paths.
New and resized cells are legalized with every other cell locked, and the wires of each net whose pins changed or whose cells changed or moved are destroyed before detailed routing.
Finish still reads the routed database, so no result of this stage is in the slice's GDS or views yet.

Edits
-----

.. list-table::
   :header-rows: 1

   * - figure
     - slice route 4 (sign-off)
     - after the edits (ECO's own timing, SPEF plus Steiner estimates on changed nets)
   * - setup WNS, TNS at SS
     - -26.9 ps, -288 ps (33 endpoints)
     - +6.6 ps, 0
   * - hold WNS at FF
     - -1.5 ps (2 endpoints)
     - +5.0 ps
   * - clock-gate SE slew
     - 327.6 and 326.2 ps (limit 320)
     - their scan-enable net split by a BUFx24 (52 loads), not measured after extraction

The ECO's own figures before its edits equal sign-off's (-26.9 ps, -288 ps, -1.5 ps).
It changed 36 cells: three buffers from ``repair_design`` (the scan-enable one and two BUFx12f on the victim buffer's ``wd_in[66]`` and ``wd_in[230]``, which sign-off had not flagged and which the next round should leave out), seven resizes or Vt swaps (``u_miss_link.u_writeback_queue.count[2]`` among them) and 26 hold buffers (BUFx2).
Legalization moved cells by at most 2.5 um, and 82 nets needed new wires.

Detailed route
--------------

- In one session with the timing data, the router was stopped at 19.8 GB, about 12 minutes in. It now runs in a session of its own.
- Rerouting only the 82 nets stopped twice about 10 minutes into the first iteration with DRT-1231 ("Pin u_miss_link.g_pack[1].g_slot[1].word[44]$_DFF_P_/SE does not have access point"), on a scan-enable net that the edits had not touched. ``pin_access`` beforehand changed nothing.
- With every signal net of the cells within 0.5 um and one row of a rerouted net's cells rerouted too (4,377 nets), the first iteration passed that point and stood at 60% with 8,160 violations when the run was stopped. That neighbour rule is far too wide.

What is next: a narrow rule for the nets beside the stuck pin, or every wire destroyed with the guides kept, and the stage then in the chain ahead of finish.

M5 spacing markers
------------------

The 12 M5.S.1 markers of slice route 4 were read from the database geometry.
Each is a 12 nm gap, where the rule asks for 24 nm, between a mesh pin on M5 (24 nm wide, y = 172.716 to 172.8 um) and a supply strap (0.12 um wide, full die height).
The pin placer keeps pins off the tracks under the straps, but not off the track just west of each strap.
The router treats pin and strap as fixed shapes, so it reported nothing.
By the same reading, 9 of the 486 M5 signal pins have the gap: the six under the markers (``mesh_rsp_data[9]``, ``[39]``, ``[54]``, ``[70]``, ``mesh_req_data[63]``, ``[140]``) and three outside the sampled DRC windows (``mesh_req_data[122]`` on the north edge, ``hbm_rsp_data[250]`` and ``[251]`` on the south edge).
The fix moves pins, so it changes the slice's LEF and the top: an exclusion interval for ``place_pins`` on the north and south edges for each strap, widened by one track (0.048 um) on each side. It has not been made.
