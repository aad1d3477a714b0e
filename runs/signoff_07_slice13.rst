Sign-off 7: slice 13, the slice of the current scripts
======================================================

``signoff run signoff/remap_slice.toml -j 8 --record`` ran on the finished slice 13 (runs/slice_route_12_link_pins.rst), in its clean clone at commit ``937833f`` with its build folder, beside the top's global route and a CI run, and wrote the slice's rows of runs/signoff.csv.
It took 30 minutes (its last check ended 1,782 s in).

.. code-block:: text

   SIGNOFF PASS remap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice 13
     - slice ECO 6 (signoff_06_new_outline)
   * - setup slack at SS (ns)
     - 0.009682
     - 0.022549
   * - hold slack (ns)
     - 0.001115
     - 0.004058
   * - clock slew at TT (ps)
     - 41.053
     - 44.3
   * - port skew (ns)
     - 0.02425
     -
   * - clock skew (ns)
     - 0.04519
     -
   * - static IR drop
     - 0.31% (2.17 mV)
     - 0.30%
   * - power (mW)
     - 30.06
     - 30.10
   * - cell area (um2), die area (um2)
     - 7,636.73, 26,679.4
     - 7,671.91, 26,679.4
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - line and branch coverage
     - 898 of 898, 359 of 359
     - 100%, 100%

The DRC deck ran on 58 of the die's 288 windows, as it samples them; windows it did not read can hold markers.
The mutants' survivor is number 96 of the control set (``u_miss_link.pack_active`` stuck at 0 in the gate enable of pack slot 3), listed with the others in doc/testbench.rst.

The project's own scripts on slice 13's final databases, run in the same clone:

.. code-block:: text

   PASS remap_slice/utilization: 53.18% at final (cells without fill or decap, and macros, over 26327 um2 of core), target 53% (-1.0/+1.0 at final)
   check_floorplan remap_slice: 7 passed, 0 failed, 0 open, 2 not applicable
   PASS port_registers SS_restricted: 2078 port registers at most 24.3 ps from the mean of every register (311.0 ps, u_response_router.input_data[54]$_DFF_P_/CLK farthest), limit 45 ps
   PASS port_registers FF_restricted: 2078 port registers at most 13.6 ps from the mean of every register (180.6 ps, u_slice_registers.clear_index[2]$_SDFFE_PP0P_/CLK farthest), limit 45 ps
   clock_report remap_slice: 2 of 2 targets met
   netlist build/remap_slice/final/final.v: cells 51408, RVT 65.8%, LVT 31.0%, SLVT 3.2%, banned 0
   PASS: no withdrawn cell, SLVT 3.2%

The port registers now lie within the plan's 45 ps of the mean (slice ECO 6: 45.2 ps at SS), with the same tree script: the link pins' spread moved the registers that set that figure.
The top is not yet built on this slice. Its views for the top were written from the finished slice after this run (``make views-slice``, each read back with its 2,012 timing groups), and its hand-off views were not made.
