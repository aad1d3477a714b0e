Integration notes
=================

The remap engine ``remap_engine`` is a strip of eight hardened slices between the mesh on the north and the HBM3 controllers on the south.
Each slice ``u_slice_C`` serves HBM3 channel C, with its mesh link on the north edge above it and its HBM3 link on the south edge below it.
The two slow-tier ports and the AXI4-Lite register port leave by the east edge, the clocks and resets enter at the middle of the south edge, and the scan ports are on the west edge.
The first floorplan gives a block of about 1,358 x 194 um (an estimate until the floorplan is run with 12 miss-status entries, which brings it to about 1,337 x 191 um).

These notes say what the chip must provide and what each partner must do.
Port names, message formats, the register map and the outcomes of every request are in the interface specification, which is the contract for the testbench too.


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
- Each slice has at most one slow-tier read outstanding, so a slow tier that answers in a long, fixed latency limits a slice's miss rate to one line per round trip.

Register master
~~~~~~~~~~~~~~~

- AXI4-Lite on ``axi_clk``, 12-bit addresses, 32-bit data. ``WSTRB`` other than 4'b1111 is refused with SLVERR.
- The port takes one transfer at a time and alternates between a waiting read and a waiting write. Each transfer takes at least two ``axi_clk`` cycles plus the ``cfg`` round trip of at most 16 ``clk`` cycles.
- Accesses to a slice in reset or not yet ``READY`` complete with SLVERR. A master must treat SLVERR on ``STATUS`` as "not ready" during bring-up.


Clocks
------

``clk`` is the 800 MHz core clock.
``axi_clk`` is ``clk`` divided by two outside the block, with every rising edge of ``axi_clk`` on a rising edge of ``clk``.
Both clocks enter at the middle of the south edge and must run during every reset.
In scan shift both clock ports must carry the same 10 ns clock in phase, so the clock source must switch ``axi_clk`` from the divider to the shift clock when ``scan_en`` is 1.

Insertion delay and the neighbours' clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets below count from the mean clock arrival at the block's own port registers, so the block's clock insertion delay is part of the port contract.
Both trees have been built and routed once, but the top's route is not closed, so the figures below are not final.
They are the mean ``clk`` arrival at the top's registers as the flow reports it, after the top's clock tree (top clock tree 5, placement parasitics) and on the extracted top (top route 2), where the clock nets detour round the routing overflow.

.. list-table::
   :header-rows: 1

   * - corner
     - after the top's clock tree (ps)
     - extracted top route 2 (ps)
   * - ``SS_restricted``
     - 881
     - 1,194
   * - ``TT_restricted``
     - not measured
     - not measured
   * - ``FF_restricted``
     - 537
     - 796

Every neighbour (mesh stops, HBM3 controllers, slow-tier ports, the register master) must clock its registers on these ports within 31 ps of the block's insertion delay at each corner, measured from the same point of the chip's clock tree that feeds the block's ``clk`` pin.
The window is half the 62.5 ps within which sign-off holds the block's own port registers, so a neighbour's register is never further from the block's mean arrival than the block's own registers are allowed to be.
A neighbour whose clock is late eats into the budget for setup one for one, and one whose clock is early takes the same amount from hold, because every input has a minimum delay of zero.
The chip's clock tree must be balanced to the signed-off block's mean arrival at each corner, which replaces these figures.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - time outside the block, input and output (ps)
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

The budgets assume that a BUFx4 drives every input and that every output sees 5 fF.
Every port has a buffer inside the block.
The resets are not timed against a clock, because each enters a synchronizer. Their wire to the first stage is held to one core period.


Resets
------

``rst_n`` is the core reset and ``axi_rst_n`` the register-port reset.
Both are active low and may change at any time, because each passes a two-flop synchronizer in its own clock domain.
The core reset then reaches every slice and the crossbar on the same edge, four ``clk`` edges after the pin.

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
A core reset alone drops in-flight mesh requests without a response, and a register access already accepted completes with SLVERR.
A register-port reset alone drops an accepted access without a response, as AXI4-Lite allows for a reset of the slave, and leaves configuration and traffic alone.

Partners' resets
~~~~~~~~~~~~~~~~

Every partner on a credited link (mesh stops, HBM3 controllers, slow-tier ports) must be reset with ``rst_n``, because a core reset clears the block's side of every link.

- A partner must enter its own reset no later than 12 ``clk`` cycles after ``rst_n`` falls at the block's pin, so that it is in reset at some time while the block is. The block is in reset from 4 cycles after ``rst_n`` falls until 4 cycles after it rises. A partner that enters its reset only after the block has left its own keeps a stale grant, and the credits of that link are lost for good.
- A partner may leave its reset at any time after ``rst_n`` rises, earlier or later than the block.
- The sender of every credited link drives ``sender_ready`` high from the first cycle after its own reset and holds it until its next reset. Its credit counter starts at zero.
- The receiver grants its initial credits, one pulse a cycle, only after its own reset and initialization and after it has seen the sender's ``sender_ready`` high. A credit pulsed while ``sender_ready`` is low is never sent.
- Every ``valid`` and ``credit`` output, and ``sender_ready``, is low during the reset of its side.

The slice grants its HBM3 response credits after its 256-cycle sweep and its mesh request credits only after ``CONTROL.ENABLE``.


Bring-up
--------

After every core reset, and after scan shift, which must be followed by a core reset, software brings up each slice it uses as follows:

1. Read ``STATUS`` of the slice until ``READY`` is 1. The slice clears its tag banks and predictor in 256 cycles, and every access before that gets SLVERR.
2. Write ``SETS_LOG2`` with n for the HBM3 part (15 to 22).
3. Write ``CLEAR`` with the number of metadata lines to clear, 2^(n-2) for every set or fewer if only the first sets are used. Only sets whose metadata lines have been cleared may be used.
4. Read ``STATUS`` until ``CLEAR_BUSY`` is 0. Each metadata line is one two-beat HBM3 write, so a full clear at n = 22 (2^20 lines) takes about 2.6 ms at 800 MHz.
5. Write ``CONTROL`` with ``ENABLE`` = 1. The slice then grants its 8 mesh request credits.

``SETS_LOG2`` and ``CLEAR`` are refused once a slice has been enabled, and ``ENABLE`` cannot be cleared.
A slice is reconfigured only through a core reset and a new bring-up.
The event counters (``HITS``, ``MISSES``, ``MISPREDICTS``, ``TAG_MISSES``, ``WRITEBACKS``) are 32 bits and wrap.


Scan
----

The block has ten chains.
Chains 0 to 7 run through slices 0 to 7, chain 8 through the top's ``clk`` flops and chain 9 through its ``axi_clk`` flops, so no chain mixes the two domains.
The chains are stitched after placement, so their lengths come from the scan stage of each level.

- ``scan_en`` must be 0 in functional mode. In shift mode it is 1, both clocks run in phase at 10 ns, and ``scan_en`` also enables every clock gate.
- Shift leaves arbitrary state in every flop and in the control state of every link, so a core reset (and a register-port reset if the AXI4-Lite port is used) must follow it, with the partners reset as above.


Power
-----

The block's supply grid is on M8 and M9 (M8 straps every 10.8 um, M9 every 21.6 um), with the slices fed from it by stacked vias to their M5 straps.
The static IR-drop limit of 3% a rail is shared as 2% for the top's grid and 1% inside a slice.
The top's share depends on where the chip feeds the M9 grid, so the chip must feed it along the whole length of the strip, not only at the east end.
Macro power for the analysis is 3 mW a tag-cache macro, 2.5 mW a line-buffer macro and 1 mW a predictor, 12 mW a slice. Logic power comes from the workload run's activity.
