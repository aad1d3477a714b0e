Sign-off 8: slice 13 with the IR check fed where the top's vias land
====================================================================

Until ``77024cc`` the slice's sign-off configuration gave its IR check no feed points, so the check fed the slice over the whole length of its M5 supply pins, and the drop along the straps between the top's vias (review finding L-2) was counted at neither level.
The configuration now includes ``signoff/remap_slice_feeds.toml``: the points where the top's stacked M5-to-M8 vias land on a slice's supply pins, written from top 19's power grid by ``scripts/slice_feed_points.tcl`` (``make slice-feeds``).
They are 464 a net, every 10.8 um along each of the 29 straps of a net (the M8 pitch of each net), and the same on all eight slices, which stand in R0.

``signoff run signoff/remap_slice.toml -j 6 --record --out`` (a folder of its own) ran on the finished slice 13 (runs/slice_route_12_link_pins.rst), in its clean clone checked out at ``77024cc`` with slice 13's build folder, beside the top's detailed route.
Between ``937833f`` (sign-off 7) and ``77024cc`` no constraint, design file, RTL, bench or sign-off file of the slice changed but this include.
It took 40 minutes (its last check ended 2,386 s in).

.. code-block:: text

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 464 points of power.sources; VSS at the 464 points of power.sources
   SIGNOFF PASS remap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 8 (fed at the vias)
     - sign-off 7 (fed over the whole pins)
   * - static IR drop, VDD
     - 0.325% (2.28 mV, at ``macro_clock_buffer_2``, x 50.4 um, y 163.9 um)
     - 0.31% (2.17 mV)
   * - static IR drop, VSS
     - 0.324% (2.27 mV, at the predictor macro, x 4.7 um, y 22.9 um)
     -
   * - power (mW)
     - 30.06
     - 30.06
   * - setup slack at SS (ns), hold slack (ns)
     - 0.009682, 0.001115
     - the same
   * - clock slew at TT (ps), port skew at SS (ns)
     - 41.053, 0.024255
     - the same
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - the same
   * - line and branch coverage
     - 898 of 898, 359 of 359
     - the same

Every other figure is that of sign-off 7; ``--record`` wrote the same 14 figures to runs/signoff.csv, so the file did not change.
Feeding at the vias adds 0.11 mV; the first-order 0.011 ohm x I of doc/specification.rst gives about 0.5 mV at the middle of a segment for 43 mA (30.06 mW at 0.7 V) spread evenly, and the worst points lie near a via (2.6 um along the strap for VDD, 1.2 um for VSS), not midway between two.
The DRC deck ran on 58 of the die's 288 windows, as it samples them.

``make slice-feeds-check`` (the first step of ``make signoff``) writes the list again from a built top and compares: it passed on top 19's grid, and failed when one committed point was moved by 10 nm.
The generator stops on a database without slices (tried on the slice's own grid), on a slice not in R0, on slices whose points differ, and on a point that is off the slice's pins of its net.
