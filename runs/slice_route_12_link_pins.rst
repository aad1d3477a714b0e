Slice 12: the link pins spread over the east edge
==================================================

The top's global route on top 14 and clock tree 13 (top route 7) left 1,836 overflowing M6 edges over the slices, in the band that holds every slice's ``miss_`` and ``cfg_`` pins: the pin placer had packed a slice's 208 such pins at its minimum spacing (four M4 tracks) into y 98 to 138 um, 40 um of the 77 um open to them above the fill buffer.
Since ``fe28815`` the slice's placement spreads those pins evenly over the whole open range, on M4 tracks and in the order that the pin placer gave them (``spread_link_pins`` in flow/common.tcl), before the timing-driven global placement.

Slice 12 is ``make final-slice`` in a clean clone from an empty build folder, at four threads and ten for detailed routing.
The first attempt, at ``fe28815``, also spread the pins in the floorplan, and placement's own pin placer then stopped, because pins placed one by one are fixed:

.. code-block:: text

   [WARNING PPL-0102] Pin hbm_req_addr[0] is not placed in its constraint interval.
   [ERROR PPL-0107] Invalid pin placement.

Since ``6f4a3f7`` the pins are spread after placement's pin placer only, and make went on from the floorplan.

.. code-block:: text

   spread_link_pins: 208 pins over y 98.51 to 173.58 um, 0.36 um apart

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow / violations
     - cells (um2), utilization
     - slice 11, same stage
   * - placed
     - +78.6
     -
     -
     - 6,551.0, 49.06%
     - +70.8, 49.13%
   * - clock tree (slice clock tree 10)
     - +11.9
     -
     -
     - 7,596.7, 53.03%
     - +30.9, 53.19%
   * - first global route, before repair
     - -30.1
     - -6.9
     - 0
     - 53.03%
     - -27.5, -5.9
   * - after repair and the full route
     - +0.2
     - -0.8
     - 0
     - 53.17%
     - +9.3, -1.2

The tree's mean register arrival is 331.7 ps at SS and 189.7 ps at FF on placement parasitics (slice 11: 335.1 and 192.3).
The views that the top was placed against (top 15) were written from the placed slice 12 and those for its tree from slice clock tree 10 (``SLICE_VIEW_STAGE=cts``); each view read back with all 2,009 (placed) and 2,012 (tree) timing groups.
Detailed routing ended with 0 violations and no antenna fault after 2 h 10 min at ten threads, beside the top's runs.

.. list-table::
   :header-rows: 1

   * - first ECO round
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - extracted, before its edits
     - -39.2
     - -276.3
     - +0.4
   * - after four passes, on kept wires
     - +4.5
     - 0
     - +1.6

The clock slew at TT was at most 41.1 ps on the extracted routes (0 of 10,668 clock pins within 3 ps of 60 ps), so no clock driver changed.
The edits changed 50 cells (11 swapped in place with the same pin shapes) and moved one pin off the M5 straps, and 152 nets were rerouted, 77 pins of them met on a gcell edge.
The round's detailed route started at 1,542 violations and stood at 9 after its seventh iteration, 1 h 30 min in, when this round ended; the later rounds, the finish and the sign-off run of slice 12 had not run.

What the spread did at the top is in top_14_link_repeaters: the links' repeaters, and not the pins, turned out to set the top's overflow.

Slice 13: the same clean make to the end
----------------------------------------

The machine was replaced before slice 12's first ECO round ended, and its build folder was lost.
Slice 13 is ``make final-slice DR_THREADS=10`` again, in a clean clone of ``937833f`` (whose slice scripts are those of ``6f4a3f7``) from an empty build folder, at four threads and ten for detailed routing, beside the top's runs.
It repeated slice 12 figure for figure through its first ECO round's edits: placed +78.6 ps, tree +11.9 ps (331.7 ps at SS and 189.7 ps at FF), global route +0.2 ps and hold -0.8 ps without overflow, detailed route with 0 violations and no antenna fault (1 h 49 min), extracted -39.2 ps (TNS -276.3 ps, hold +0.4 ps), and +4.5 ps and +1.6 ps on kept wires after the edits of 50 cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - notes
   * - first ECO round, extracted before its edits
     - -39.2
     - -276.3
     - +0.4
     - 50 cells changed, 152 nets rerouted; its detailed route went from 1,542 violations to 0 in 1 h 16 min
   * - second ECO round, extracted
     - +9.7
     - 0
     - +1.1
     - clock slew at TT at most 41.1 ps (0 of 10,668 clock pins over 57 ps); no cell or net changed
   * - third and fourth rounds
     - +9.7
     - 0
     - +1.1
     - no cell or net changed, the routed database kept
   * - finish (fill, extraction, GDS)
     - +9.7
     - 0
     - +1.1
     - 51,408 cells, 7,636.7 um2; insertion 311.0 ps at SS, 180.6 ps at FF on the extracted parasitics

The finished slice 13 is what the current scripts build; its sign-off run is in signoff_07_slice13.rst.
