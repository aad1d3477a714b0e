Integration notes
=================

The remap engine ``remap_engine`` is a strip of eight hardened slices between the mesh on the north and the HBM3 controllers on the south.
Each slice ``u_slice_C`` serves HBM3 channel C, with its mesh link on the north edge above it and its HBM3 link on the south edge below it.
The two slow-tier ports and the AXI4-Lite register port leave by the east edge, the clocks and resets enter at the middle of the south edge, and the scan ports are on the west edge.
The finished block measures 1,377.9 x 195.75 um on the floorplan of top 11.

These notes are the hand-off to chip integration. They say what the chip must provide, what each partner must do and what the block cannot do.
Port names, message formats, the register map and the outcome of every request are in the interface specification.
Every figure below names the signed-off run that gave it.


Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/remap_engine/`` and ``build/handoff/remap_slice/``.
The top is integrated as one block, and the slice's views are there for anyone who reads or reruns the top's timing.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``, ``LEVEL.odb``
     - layout and the finished database
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_SS_restricted.lib``, ``LEVEL_TT_restricted.lib``, ``LEVEL_FF_restricted.lib``
     - timing models on the restricted library
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics (the kit has one extraction corner, so the three files are the same)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and scan-shift modes
   * - ``LEVEL_cells.txt``
     - withdrawn cells and SLVT share of every netlist and DEF of the level
   * - ``restricted_lib.py``, ``dont_use.txt``
     - the script that builds the restricted library from the kit, and the withdrawn cells it removes

The slice's views come from slice ECO 6, whose whole sign-off run reads SIGNOFF PASS (runs/signoff_06_new_outline.rst).
Each timing model is written in a session of its own corner and read back as it is written: it must carry timing arcs, and a model written after the clock tree must carry the clock_tree_path arcs that give the partition's insertion delay (``scripts/check_view.py``).
The slice's first FF model from slice ECO 6 had its pins and no arc; the hand-off holds the one written again from the same database, which carries all 2,012 arcs.
The top's will come from its signed-off run, which has not been made on the current floorplan.
Any ECO on either netlist must use the restricted library and keep every cell of ``dont_use.txt`` out.


Partners
--------

.. list-table::
   :header-rows: 1

   * - partner
     - ports
     - block grants
     - partner grants (at most 32)
   * - mesh stop of channel C
     - ``meshC_req_*`` (in), ``meshC_rsp_*`` (out)
     - 8 request flit credits, after ``CONTROL.ENABLE``
     - response credits, at least 2 (one read response)
   * - HBM3 controller of channel C
     - ``hbmC_req_*`` (out), ``hbmC_rsp_*`` (in)
     - 8 response flit credits, after the slice's sweep
     - request credits, at least 2 (one write)
   * - slow tier, port P
     - ``slowP_req_*`` (out), ``slowP_rsp_*`` (in)
     - 4 response flit credits
     - request credits, at least 2 (one write-back)
   * - register master
     - ``axil_*``
     - one transfer at a time
     -
   * - clock and reset source
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     -
     -
   * - scan controller
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     -
     -

Every credit counter in the block is six bits wide, so a partner must never grant more than 32 credits on a link.
A link whose partner grants fewer credits than one whole message never sends it.

Mesh stop
~~~~~~~~~

- The mesh must accept read responses and write acknowledgements in any order. Every request gets exactly one response with its id, so an id can be reused once its response has arrived.
- Requests to one line are served in the order in which they are at the block's mesh pins. Requests sent on one link therefore keep their order, and the mesh must not expect any order between requests of different channels.
- A write is two flits in consecutive cycles, so the mesh waits until it holds two credits before it starts one.
- The mesh must return response credits without waiting for other traffic of its own. A mesh that holds them back stalls the slice's HBM3 response queue and, behind it, every hit of that channel.

HBM3 controller
~~~~~~~~~~~~~~~

- Requests to one address must complete in the order in which they arrive. Read data may return in any order across addresses, with its tag, as two consecutive beats.
- Writes get no response. At most 256 reads are outstanding, one per tag value, and the tag has no meaning to the controller.
- The block uses HBM3 line addresses 0 to ``(4 << n) + 2^(n-2) - 1`` of the channel (data of four ways, then metadata), n being ``SETS_LOG2``. The part must hold at least that many lines, which is 17,825,792 lines (1,088 MiB) at n = 22.
- Contents of HBM3 need not survive a core reset, because the block discards the fast tier then.

Slow tier
~~~~~~~~~

- Port P carries the lines whose address bit 0 equals P. Requests to one line must complete in order, and read data returns with its tag as two consecutive beats.
- The address is ``{slice, line}`` (43 bits) and the tag ``{slice, entry}``, so responses may be routed back by tag alone.
- A write-back of a line always leaves the block before any later read of that line, on the same port. The slow tier must not reorder them.

Register master
~~~~~~~~~~~~~~~

- AXI4-Lite on ``axi_clk``, 12-bit addresses, 32-bit data. ``WSTRB`` other than 4'b1111 is refused with SLVERR.
- The port takes one transfer at a time and alternates between a waiting read and a waiting write. Each transfer takes at least two ``axi_clk`` cycles plus the ``cfg`` round trip of at most 16 ``clk`` cycles.
- Accesses to a slice in reset or not yet ``READY`` complete with SLVERR. A master must treat SLVERR on ``STATUS`` as "not ready" during bring-up.


Clocks
------

``clk`` is the 800 MHz core clock.
``axi_clk`` is ``clk`` divided by two outside the block, with every rising edge of ``axi_clk`` on a rising edge of ``clk`` within the skew window below.
Both clocks enter at the middle of the south edge and must run during every reset.
In scan shift both clock ports must carry the same 10 ns clock in phase, within the same window, so the clock source must switch ``axi_clk`` from the divider to the shift clock when ``scan_en`` is 1.

Skew between ``clk`` and ``axi_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bridge passes levels between the two clocks without synchronizers.
Eight registers on ``clk`` (among them stage 0 of the configuration pipeline, which loads the bridge's access address and data) take ``axi_clk`` data, and eleven on ``axi_clk`` take ``clk`` data.
Each of these paths launches and captures on edges that the two clocks share, with one ``clk`` cycle for setup, so any skew between the pins comes out of its setup and hold slack.
The chip must hold the rising edge of ``axi_clk`` at its pin within this window around the matching rising edge of ``clk`` at its pin:

.. list-table::
   :header-rows: 1

   * - corner
     - ``axi_clk`` early by at most (ps)
     - ``axi_clk`` late by at most (ps)
   * - ``SS_restricted``
     - 25
     - 25
   * - ``FF_restricted``
     - 25
     - 25

We derived the window from what sits outside the block:

- The divider (an LVT DFFHQNx1 with its QN fed back) takes 59 ps from clock to output at SS and 33 ps at FF, and a BUFx4 after it 31 ps and 17 ps. Left unbalanced, ``axi_clk`` would be late by at least the flop's delay, so the chip's tree must add the same delay in the branch to the ``clk`` pin.
- We allow 15 ps of error in that balance at SS, about half a BUFx4 stage, which scales to 9 ps at FF.
- The two branches that the clocks do not share, about 90 ps each at SS and 50 ps at FF, take the chip's 5% on-chip variation in opposite directions, which is 9 ps at SS and 5 ps at FF.
- The flop speeds up more than buffers do from SS to FF, so a balance made at SS leaves ``axi_clk`` up to 4 ps early at FF.

That is 24 ps at SS and 18 ps at FF.
The block takes 25 ps at both corners, because its constraints carry one figure for every corner.
Both modes time every path between the two clocks with the window on top of the clocks' own uncertainty (63 ps for setup and 33 ps for hold), and ``make axi-clock-window`` fails if any such check allows less.
Hold repair at the top pads the crossing paths against it.

Insertion delay and the neighbours' window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's own registers, so the block's insertion delay is part of the port contract.
The table gives that mean arrival from each clock pin.
The figures come from the top's tree on placement parasitics (top clock tree 24), since no top on the current floorplan has been routed, and they will move when it is.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion delay (ps)
     - ``axi_clk`` insertion delay (ps)
   * - ``SS_restricted``
     - 757.7
     - 753.5
   * - ``TT_restricted``
     - not measured
     - not measured
   * - ``FF_restricted``
     - 461.4
     - 451.7

A neighbour (mesh stop, HBM3 controller, slow-tier port or register master) is timed against this mean.
Every input has a minimum delay of zero at the mean, so a neighbour's data must not change before the block's mean clock arrival, and every output is held until the mean at least.
A neighbour whose clock is late by some amount takes it from its own share of the setup budget.
One whose clock is early by some amount must cover it with its own clock-to-output and wire delay, since the block keeps only its 5 ps hold-repair margin beyond the zero minimum delay.
So the window for a neighbour's clock is set by its own timing, not by the block: late by at most its setup slack within the budget in the next section, early by at most its minimum clock-to-output and wire.
Sign-off's 62.5 ps port-skew limit is the block's own check and gives no window, because the block's skew is already inside the budgets.

The block's registers stand around that mean by its clock targets.
The slices' clock pins lie within 10 ps of their mean and the top's register mean within 10 ps of the slices' register mean, so the slice's port budgets are the top's less the top's buffer and wire and less 20 ps.
Inside a slice, its port registers lie within 45 ps of the slice's own mean.
On top clock tree 24 the slices' registers stood within 2.2 ps of each other at SS and their mean 0.7 ps after the top's.

The slice's own tree, from its ``clk`` pin to the mean of its registers, is 306.9 ps at SS and 178.5 ps at FF on extracted parasitics (slice 15, the finish after its sixth ECO round).
Its port registers lie within 36.6 ps of their mean at SS and 20.0 ps at FF (slice 15, ``make clock-report-slice``).


Port timing
-----------

Top
~~~

Each budget is the time outside the block, for inputs and outputs alike, counted from the mean arrival of the port's clock at the block's port registers.
The budgets assume that a BUFx4 drives every input and that every output sees 5 fF, and every port has a buffer inside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum (ps)
     - minimum (ps)
   * - ``meshC_*``
     - ``clk``
     - 563
     - 0
   * - ``hbmC_*``
     - ``clk``
     - 500
     - 0
   * - ``slowP_*``
     - ``clk``
     - 688
     - 0
   * - ``axil_*``
     - ``axi_clk``
     - 1,250
     - 0
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]`` (functional mode)
     - ``clk``
     - 625
     - 0
   * - ``scan_in[9]``, ``scan_out[9]`` (functional mode)
     - ``axi_clk``
     - 1,250
     - 0

In shift mode every port has 5 ns, half the shift period.
The resets are not timed against a clock, because each enters a synchronizer. Their wire to the first stage is held to one core period (1,250 ps), and hold is not checked on them.

Slice
~~~~~

A slice counts its budgets from the mean of its own port registers, which may differ from the top's mean by up to 20 ps: the slices' clock pins lie within 10 ps of their mean, and the top's register mean within 10 ps of the slices' register mean.
Between a top pin and a slice pin of a mesh or HBM3 link sit the top's port buffer (a BUFx4, 51 ps at SS with the late derate) and about 30 um of wire (3 ps), 55 ps together.
The miss and ``cfg`` links, ``rst_n`` and the scan ports meet a register of the top, and the period is split evenly between the two levels.
Each slice budget is the time outside the slice, so it holds the top's budget, the path through the top and the gap of the two means.
The slice's inputs are driven by a BUFx4, and its outputs see 6 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - top budget (ps)
     - slice budget (ps)
   * - ``mesh_*``
     - 563
     - 563 + 55 + 20 = 638
   * - ``hbm_*``
     - 500
     - 500 + 55 + 20 = 575
   * - ``miss_*``, ``cfg_*``, ``rst_n``, ``scan_*``
     - inside the block
     - 625 + 20 = 645

Every minimum is 0.
The slices' clock pins and the top's register mean have not been measured against their 10 ps targets on a routed top; on placement parasitics after top clock tree 10 the slices' register means lie within 3.4 ps at SS and 2.1 ps at FF, and the east region's flops 3.6 ps and 16 ps before them.


Resets
------

``rst_n`` is the core reset and ``axi_rst_n`` the register-port reset.
Both are active low and may change at any time, because each passes a two-flop synchronizer in its own clock domain.
The core reset then reaches every slice and the crossbar on the same edge, four ``clk`` edges after the pin.
The clocks must run during every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 16 ``clk`` cycles
     - resets the slices, the crossbar, the configuration and counters, and the core side of the bridge; the fast tier's contents are discarded
   * - ``axi_rst_n``
     - 32 ``axi_clk`` cycles
     - resets the AXI4-Lite handshake and both sides of the bridge
   * - both
     - the longer of the two
     - everything

The minimum lengths are derived in the specification (Resets and bring-up).

- At power-up both resets are asserted, with both clocks running, for at least 32 ``axi_clk`` cycles. They may be released in either order.
- The two resets are independent after that, and either may be asserted alone at any time.
- A core reset alone drops in-flight mesh requests without a response, and a register access already accepted completes with SLVERR.
- A register-port reset alone drops an accepted access without a response, as AXI4-Lite allows for a reset of the slave, so the register master must give up that access. Configuration and traffic are not affected.
- Scan shift must be followed by a core reset, and by a register-port reset if the AXI4-Lite port is used.

Partners' resets
~~~~~~~~~~~~~~~~

Every partner on a credited link (mesh stops, HBM3 controllers, slow-tier ports) must be reset with ``rst_n``, because a core reset clears the block's side of every link.

- A partner must enter its own reset no later than 12 ``clk`` cycles after ``rst_n`` falls at the block's pin, so that it is in reset at some time while the block is. The block is in reset from 4 cycles after ``rst_n`` falls until 4 cycles after it rises. A partner that enters its reset only after the block has left its own keeps a stale grant, and the credits of that link are lost for good.
- A partner may leave its reset at any time after ``rst_n`` rises, earlier or later than the block.
- The sender of every credited link drives ``sender_ready`` high from the first cycle after its own reset and holds it until its next reset. Its credit counter starts at zero.
- The receiver grants its initial credits, one pulse a cycle, only after its own reset and initialization and after it has seen the sender's ``sender_ready`` high. A credit pulsed while ``sender_ready`` is low is never sent.
- Every ``valid`` and ``credit`` output, and ``sender_ready``, is low during the reset of its side. The values of the other outputs are given in the interface specification (Outputs between transfers).

The slice grants its HBM3 response credits after its 256-cycle sweep and its mesh request credits only after ``CONTROL.ENABLE``.


Bring-up
--------

After every core reset, and after scan shift, which must be followed by a core reset, software brings up each slice it uses as follows:

1. Read ``STATUS`` of the slice until ``READY`` is 1. The slice clears its tag banks and predictor in 256 cycles, and every access before that gets SLVERR.
2. Write ``SETS_LOG2`` with n for the HBM3 part (15 to 22).
3. Write ``CLEAR`` with the number of metadata lines to clear, 2^(n-2) for every set or fewer if only the first sets are used.
4. Read ``STATUS`` until ``CLEAR_BUSY`` is 0. Each metadata line is one two-beat HBM3 write, so a full clear at n = 22 (2^20 lines) takes about 2.6 ms at 800 MHz.
5. Write ``CONTROL`` with ``ENABLE`` = 1. The slice then grants its 8 mesh request credits.

The event counters (``HITS``, ``MISSES``, ``MISPREDICTS``, ``TAG_MISSES``, ``WRITEBACKS``) are 32 bits and wrap.


Scan
----

The block has ten chains.
Chains 0 to 7 run through slices 0 to 7, chain 8 through the top's ``clk`` flops and chain 9 through its ``axi_clk`` flops, so no chain mixes the two domains.
The chains are stitched after placement, so their lengths come from the scan stage of each level.
Chain 8 threads the top's clock groups (the flops behind one clock gate, or those on the ungated tree) one run at a time, and a lock-up latch sits where it passes from one group to the next.
The latches add no shift cycle, so every chain is as many cycles long as it has flops.

- ``scan_en`` must be 0 in functional mode. In shift mode it is 1, both clocks run in phase at 10 ns, and ``scan_en`` also enables every clock gate.
- Shift leaves arbitrary state in every flop and in the control state of every link, so the resets above must follow it, with the partners reset as well.


Power
-----

The block's supply grid is on M8 and M9 (M8 straps of each net every 10.8 um, M9 every 21.6 um), and its supply pins are the M9 straps.
The slices are fed from the M8 straps by stacked vias to their M5 straps.

The static IR-drop limit of 3% a rail (19 mV at 0.63 V) is shared as 2% for the top's grid and 1% inside a slice, because the two drops add.
The top's analysis feeds every M9 pin, so the chip must land its supply on the M9 straps along the whole length of the strip, not only at the east end.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop
     - power at the workload
     - run
   * - top, with the slices
     - 2%
     - not yet measured
     - not yet measured
     - no signed-off top
   * - slice
     - 1%
     - 0.33% VDD, 0.32% VSS
     - 30.12 mW
     - slice 15, sign-off's power and IR checks fed at the top's vias

The slice's IR check is fed only where the top's stacked vias land on its M5 supply pins, every 10.8 um along each strap (``signoff/remap_slice_feeds.toml``, written from the top's grid by ``make slice-feeds``); fed over the whole pins, slice 13's whole sign-off run had read 0.31%.
Macro power for the analysis is 3 mW a tag-cache macro, 2.5 mW a line-buffer macro and 1 mW a predictor, 12 mW a slice. Logic power comes from the workload run's activity.


Limitations
-----------

- Each slice has at most one slow-tier read outstanding, so a slow tier that answers in a long, fixed latency limits a slice's miss rate to one line per round trip.
- A read is outstanding at the slow tier from its request to its last response beat. The slice's next read can reach the slow tier before the last flit of the previous fill has passed the link stages to the slice (on slice 0 in the same cycle).
- A core reset discards the fast tier, dirty lines included. Writes that have not been written back to the slow tier are lost.
- Only sets whose metadata lines have been cleared may be used. A request to any other set reads whatever HBM3 holds there.
- ``SETS_LOG2`` and ``CLEAR`` are refused once a slice has been enabled, and ``ENABLE`` cannot be cleared, so a slice is reconfigured only through a core reset and a new bring-up.
- The register port handles one transfer at a time, and a write with a partial ``WSTRB`` is refused.
- The port budgets hold only for the drivers and loads stated above and for neighbours' clocks inside the window.
- The SRAM macros have typical-only timing models, which carry twice the common derate in the slice's constraints. Timing inside the slice rests on them.
- The sign-off DRC reads a sample of windows (58 of 288 windows on the slice in slice 15's run, 512 of 2,560 in top route 4's run on the top), so windows it did not read are unchecked.
