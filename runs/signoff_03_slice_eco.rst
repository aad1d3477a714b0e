Whole sign-off run of slice ECO 2: SIGNOFF OPEN
===============================================

``signoff run signoff/remap_slice.toml -j 6 --record`` was run on slice ECO 2 at commit ``1373384``, every check, both modes and all three corners.
It took 51 min 38 s on a machine shared with a CI run, and wrote the slice's 14 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        14 of 14 items passed, 1595 s
   OPEN  drc          3 of 4 items passed, 1603 s
           fail rule/M5.S.1: 12 of 'Min. horizontal spacing between M5 : 24nm' at (125.16, 172.76) in remap_slice, ...
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1794 s
           note: survivor 96 (control): rtl/miss_link.sv:281: u_miss_link.pack_active stuck at 0 ...
   PASS  gatesim      22 of 22 items passed, 3088 s
   figures: ... power_mw=29.886 ... setup_slack_ns=0.001649 hold_slack_ns=0.003479 ...
   SIGNOFF OPEN remap_slice (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the 12 M5.S.1 markers of pin placement (slice_route_06), which stay in ``signoff/pending``.
An earlier whole run of the same database at commit ``b696c07``, whose top RTL was the crossbar-lanes draft, read the same verdict with the same layout figures.

.. list-table::
   :header-rows: 1

   * - figure
     - slice route 4 (signoff_01)
     - slice ECO 2
   * - setup slack at SS
     - -26.9 ps
     - +1.6 ps
   * - hold slack
     - -1.5 ps
     - +3.5 ps
   * - slew misses
     - 2 pins
     - none
   * - cell area
     - 7,623.3 um2
     - 7,626.2 um2
   * - power
     - 29.97 mW
     - 29.89 mW
   * - verdict
     - FAIL (record row)
     - OPEN (drc)

The DRC reads a sample of 54 windows, so the windows it did not read are unchecked.
