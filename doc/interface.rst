Interface specification
=======================

The remap engine turns each of eight HBM3 channels into a 4-way set-associative cache of 64-byte lines in front of the DDR5 slow tier.
The top level ``remap_engine`` holds eight ``remap_slice`` partitions, one per channel, a crossbar to two slow-tier ports and an AXI4-Lite register port.
This document gives everything that is seen at the ports and registers of both levels.
The slice-to-top links (``miss_``, ``cfg_``) are internal to the block but are ports of the hardened slice, so they are specified here as well.

All ports are synchronous to ``clk`` except the ``axil_`` ports, which are synchronous to ``axi_clk``.
``axi_clk`` is ``clk`` divided by two outside the block, with each rising edge at most 25 ps before or after a rising edge of ``clk`` at the pins, at SS and at FF (Integration notes, Clocks).


Data and address conventions
----------------------------

- A line is 64 bytes (512 bits). Beat 0 carries bits [255:0] and beat 1 carries bits [511:256]. Byte 0 is bits [7:0].
- The mesh gives a 40-bit channel-local line address (``addr``), not a byte address.
- ``sets_log2`` (n, 15 to 22) sets the number of sets. The set is ``addr[n-1:0]`` and the tag is ``addr[39:n]``.
- The HBM3 line address is 25 bits. The data of (set, way) is at ``(way << n) | set``.
  The metadata of sets 4m to 4m+3 is one line at ``(4 << n) | m``.
- The slow-tier address is ``{slice, addr}`` (43 bits), where ``slice`` is the channel index 0 to 7.

Metadata line format
~~~~~~~~~~~~~~~~~~~~

Set s uses bytes 16*(s mod 4) to 16*(s mod 4)+15 of its metadata line (bits [128k+127:128k], k = s mod 4).
An all-zero record is an empty set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [25w+24:25w], w = 0 to 3
     - tag of way w (``addr[39:n]``, zero-extended)
   * - [100+w]
     - way w valid
   * - [104+w]
     - way w dirty
   * - [112:108]
     - recency order, 0 to 23 (below)
   * - [127:113]
     - zero

The recency order is the index of the permutation of the four ways, most recent first, among the 24 permutations in lexicographic order.
Index 0 is (0, 1, 2, 3), so way 0 is most recent and way 3 is least recent; index 23 is (3, 2, 1, 0).
Values 24 to 31 are never written and read as 0.


Credited links
--------------

Every link between the block and its partners, and between a slice and the top, uses the same credit protocol.
A flit is one transfer of one cycle. A credit allows the sender one flit.

- The sender keeps a credit counter. It sends a flit (``valid`` high for one cycle) only while the counter is above zero, and decrements it for each flit.
- The receiver pulses ``credit`` high for one cycle for each flit slot that it frees. The sender increments its counter for each pulse.
- After reset the sender's counter is zero. The sender drives ``sender_ready`` high from the first cycle after its own reset, and holds it high until its next reset.
- The receiver grants its initial credits, one pulse a cycle, only when its own reset and initialization are complete and it has seen ``sender_ready`` high.
  Credits pulsed while ``sender_ready`` is low are never sent.
- Every ``valid`` and ``credit`` output is low during reset, and ``sender_ready`` is low during reset.
- Flits of one message are sent in consecutive cycles (a write's two beats, a read response's two beats), so the sender waits until it holds credits for the whole message.
- Every counter is six bits wide. A partner must grant at most 32 credits on each link.

Each partner must enter its own reset within 12 ``clk`` cycles after ``rst_n`` falls at the block's pin. ``sender_ready`` covers only the skew at the end of reset, and a partner that is still out of reset when the block leaves its own keeps a stale grant.

The links from the slice to the top (``miss_``) and back are reset at the same clock edge on both sides, so they have no ``sender_ready``.


Slice ports
-----------

The slice ``remap_slice`` has the ports below.
Widths are in bits. Directions are from the slice.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 1
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - scan chain output

Mesh request link (mesh to slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mesh_req_sender_ready``
     - in
     - 1
     - the mesh's credit counter is out of reset
   * - ``mesh_req_valid``
     - in
     - 1
     - flit valid
   * - ``mesh_req_write``
     - in
     - 1
     - 1 for a write
   * - ``mesh_req_last``
     - in
     - 1
     - last flit of the request
   * - ``mesh_req_id``
     - in
     - 8
     - request id, returned in the response
   * - ``mesh_req_addr``
     - in
     - 40
     - line address
   * - ``mesh_req_data``
     - in
     - 256
     - write data beat
   * - ``mesh_req_credit``
     - out
     - 1
     - returns one flit credit

A read is one flit with ``last`` = 1. A write is two flits in consecutive cycles: beat 0 with ``last`` = 0, then beat 1 with ``last`` = 1.
Both flits of a write carry the same ``write``, ``id`` and ``addr``.
The slice grants 8 credits. It grants them only once the slice is enabled (``CONTROL.ENABLE``), so no request can arrive before then.

Mesh response link (slice to mesh)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mesh_rsp_sender_ready``
     - out
     - 1
     - the slice's credit counter is out of reset
   * - ``mesh_rsp_valid``
     - out
     - 1
     - flit valid
   * - ``mesh_rsp_write``
     - out
     - 1
     - 1 for a write acknowledgement
   * - ``mesh_rsp_last``
     - out
     - 1
     - last flit of the response
   * - ``mesh_rsp_id``
     - out
     - 8
     - the request's id
   * - ``mesh_rsp_data``
     - out
     - 256
     - read data beat, zero in an acknowledgement
   * - ``mesh_rsp_credit``
     - in
     - 1
     - returns one flit credit

A read response is two flits in consecutive cycles, beat 0 then beat 1 (``last`` = 1).
A write acknowledgement is one flit with ``write`` = 1 and ``last`` = 1.
Every request gets exactly one response. Responses may return in any order.

HBM3 request link (slice to HBM3 controller)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``hbm_req_sender_ready``
     - out
     - 1
     - the slice's credit counter is out of reset
   * - ``hbm_req_valid``
     - out
     - 1
     - flit valid
   * - ``hbm_req_write``
     - out
     - 1
     - 1 for a write
   * - ``hbm_req_last``
     - out
     - 1
     - last flit of the request
   * - ``hbm_req_addr``
     - out
     - 25
     - HBM3 line address
   * - ``hbm_req_tag``
     - out
     - 8
     - read tag, returned with the data
   * - ``hbm_req_data``
     - out
     - 256
     - write data beat
   * - ``hbm_req_credit``
     - in
     - 1
     - returns one flit credit

A read is one flit. A write is two flits in consecutive cycles, beat 0 then beat 1 (``last`` = 1). Writes get no response.
At most 256 reads are outstanding, one per tag value. The tag has no meaning to the controller.

HBM3 response link (HBM3 controller to slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``hbm_rsp_sender_ready``
     - in
     - 1
     - the controller's credit counter is out of reset
   * - ``hbm_rsp_valid``
     - in
     - 1
     - flit valid
   * - ``hbm_rsp_tag``
     - in
     - 8
     - the read's tag
   * - ``hbm_rsp_last``
     - in
     - 1
     - last flit of the response
   * - ``hbm_rsp_data``
     - in
     - 256
     - read data beat
   * - ``hbm_rsp_credit``
     - out
     - 1
     - returns one flit credit

A read response is two flits in consecutive cycles, beat 0 then beat 1 (``last`` = 1).
The slice grants 8 credits once its reset sweep is done.

Miss link (slice to top)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``miss_req_valid``
     - out
     - 1
     - flit valid
   * - ``miss_req_last``
     - out
     - 1
     - last flit of the message
   * - ``miss_req_data``
     - out
     - 64
     - header or data flit
   * - ``miss_req_credit``
     - in
     - 1
     - returns one flit credit
   * - ``miss_rsp_valid``
     - in
     - 1
     - flit valid
   * - ``miss_rsp_last``
     - in
     - 1
     - last flit of the message
   * - ``miss_rsp_data``
     - in
     - 64
     - header or data flit
   * - ``miss_rsp_credit``
     - out
     - 1
     - returns one flit credit

Every message starts with a header flit. A slow-tier read is the header alone.
A write-back is the header and eight data flits, flit k carrying line bits [64k+63:64k]. A fill (the response to a read) has the same form.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - [63]
     - 1 for a write-back (request only)
   * - [44:40]
     - tag of a read, returned in its fill; zero in a write-back
   * - [39:0]
     - line address (request only)

Other header bits are zero.
The crossbar grants each slice 9 credits after reset. The slice grants 9 credits on ``miss_rsp`` after its reset sweep.

Configuration link (top to slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cfg_req_valid``
     - in
     - 1
     - one-cycle request
   * - ``cfg_req_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_req_addr``
     - in
     - 6
     - register word offset (byte offset / 4)
   * - ``cfg_req_data``
     - in
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - one-cycle response
   * - ``cfg_rsp_error``
     - out
     - 1
     - the access was refused (becomes SLVERR)
   * - ``cfg_rsp_data``
     - out
     - 32
     - read data, zero for a write or an error

The top sends at most one request to a slice before its response. The slice answers each request exactly once, one to four cycles after it.
Until its reset sweep is done, the slice answers every request with ``cfg_rsp_error``. During reset it answers none, and the bridge gives SLVERR itself.


Top-level ports
---------------

The top ``remap_engine`` carries the slice links of channel c as ``meshC_req_*``, ``meshC_rsp_*``, ``hbmC_req_*`` and ``hbmC_rsp_*`` (C = 0 to 7), with the suffixes, widths and rules of the slice's ``mesh_req_*``, ``mesh_rsp_*``, ``hbm_req_*`` and ``hbm_rsp_*``.
For example ``mesh3_req_addr`` is ``mesh_req_addr`` of ``u_slice_3``.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``axi_clk``
     - in
     - 1
     - register clock, 400 MHz, ``clk`` divided by two, edge-aligned
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to the clocks, synchronized inside
   * - ``axi_rst_n``
     - in
     - 1
     - register-port reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 10
     - chain inputs: 0 to 7 the slices, 8 the top's core domain, 9 the ``axi_clk`` domain
   * - ``scan_out``
     - out
     - 10
     - chain outputs, numbered as ``scan_in``

Slow-tier ports
~~~~~~~~~~~~~~~

Port P (0 or 1) carries the lines whose address bit 0 equals P.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``slowP_req_sender_ready``
     - out
     - 1
     - the crossbar's credit counter is out of reset
   * - ``slowP_req_valid``
     - out
     - 1
     - flit valid
   * - ``slowP_req_write``
     - out
     - 1
     - 1 for a write-back
   * - ``slowP_req_last``
     - out
     - 1
     - last flit of the request
   * - ``slowP_req_addr``
     - out
     - 43
     - ``{slice, line address}``
   * - ``slowP_req_tag``
     - out
     - 8
     - read tag ``{slice, slice tag}``, returned with the data
   * - ``slowP_req_data``
     - out
     - 256
     - write data beat
   * - ``slowP_req_credit``
     - in
     - 1
     - returns one flit credit
   * - ``slowP_rsp_sender_ready``
     - in
     - 1
     - the slow tier's credit counter is out of reset
   * - ``slowP_rsp_valid``
     - in
     - 1
     - flit valid
   * - ``slowP_rsp_tag``
     - in
     - 8
     - the read's tag
   * - ``slowP_rsp_last``
     - in
     - 1
     - last flit of the response
   * - ``slowP_rsp_data``
     - in
     - 256
     - read data beat
   * - ``slowP_rsp_credit``
     - out
     - 1
     - returns one flit credit

A read is one flit. A write-back is two flits in consecutive cycles, beat 0 then beat 1. A read response is two flits in consecutive cycles.
The crossbar grants 4 credits on each ``slowP_rsp`` link.

AXI4-Lite port
~~~~~~~~~~~~~~

The register port is an AXI4-Lite slave on ``axi_clk`` with the usual channels:
``axil_awvalid``, ``axil_awready``, ``axil_awaddr`` [11:0], ``axil_awprot`` [2:0],
``axil_wvalid``, ``axil_wready``, ``axil_wdata`` [31:0], ``axil_wstrb`` [3:0],
``axil_bvalid``, ``axil_bready``, ``axil_bresp`` [1:0],
``axil_arvalid``, ``axil_arready``, ``axil_araddr`` [11:0], ``axil_arprot`` [2:0],
``axil_rvalid``, ``axil_rready``, ``axil_rdata`` [31:0] and ``axil_rresp`` [1:0].
``awprot`` and ``arprot`` are ignored. Responses are OKAY (0) or SLVERR (2).

The bridge handles one transfer at a time, from its address handshake to its response handshake, so a master that holds ``BREADY`` or ``RREADY`` low also holds off the next access.
It decides at the ``axi_clk`` edge before the handshake. When ``ARVALID`` and both ``AWVALID`` and ``WVALID`` are high at that edge, it takes the kind that it did not take last, and a read first after ``axi_rst_n``.
A write whose ``wstrb`` is not 4'b1111 is refused with SLVERR.


Registers
---------

Address bits [10:8] select the slice and bits [7:2] the register. Bits [1:0] are ignored.
An address with bit 11 set, an unlisted offset, a write to a read-only register or a refused write gets SLVERR and changes nothing.
Every register belongs to its slice and lives in the core clock domain.
Write data bits outside a register's fields are ignored, and they read as 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``. Writing 1 opens the slice. Refused unless ``READY`` is 1 and ``CLEAR_BUSY`` is 0. Writing 0 while enabled is refused. Only a core reset clears it.
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``READY`` (reset sweep done), bit 1 ``ENABLED``, bit 2 ``CLEAR_BUSY``, bit 3 ``IDLE`` (no request, miss, write-back or metadata transfer in flight, and 0 while ``CLEAR_BUSY`` is 1)
   * - 0x08
     - ``SETS_LOG2``
     - RW
     - 15
     - bits [4:0], n. A write is refused unless the value is 15 to 22, the slice has never been enabled, and ``CLEAR_BUSY`` is 0.
   * - 0x0C
     - ``CLEAR``
     - RW
     - 0
     - bits [20:0]. Writing N writes empty metadata lines 0 to N-1 to HBM3. Refused unless the slice has never been enabled, ``CLEAR_BUSY`` is 0 and N is at most 2^(n-2). Reads give the lines still to write.
   * - 0x10
     - ``HITS``
     - RO
     - 0
     - requests that hit, read or write
   * - 0x14
     - ``MISSES``
     - RO
     - 0
     - requests that missed, merged ones included
   * - 0x18
     - ``MISPREDICTS``
     - RO
     - 0
     - read hits whose predicted way was wrong
   * - 0x1C
     - ``TAG_MISSES``
     - RO
     - 0
     - metadata lines fetched
   * - 0x20
     - ``WRITEBACKS``
     - RO
     - 0
     - dirty data lines written back to the slow tier

The counters are 32 bits and wrap.
The metadata clear starts once the ``CLEAR`` write is accepted and sets ``CLEAR_BUSY`` until its last write has been sent to HBM3.


Bring-up
--------

After a core reset every slice clears its tag banks and way predictor in 256 cycles and then sets ``READY``.
Until then every register access to it gets SLVERR. The slice is closed, and grants no mesh request credits.
Software then writes ``SETS_LOG2``, writes ``CLEAR`` with the number of metadata lines that the sets in use need (2^(n-2) for all of them), waits for ``CLEAR_BUSY`` to fall, and writes ``CONTROL.ENABLE``.
The slice then grants its mesh request credits.
Only sets whose metadata lines have been cleared may be used. A request to any other set reads whatever HBM3 holds there.


Ordering and outcomes
---------------------

Mesh requests to one line are served in arrival order at the slice's mesh pins.
A read returns the data of the last write to that line that arrived before it, or the slow tier's data if there was none.
This holds across hits, misses, merges, tag-cache misses, evictions and replays.
Responses to different requests may return in any order, and a write acknowledgement may return before or after responses to earlier requests.

HBM3 requests to one HBM3 address leave the slice in the order in which the slice decided them, and the controller must complete them in that order.
Read data may return in any order across addresses.

Slow-tier requests to one line always use one port and leave it in order. The slow tier must complete requests to one line in order.
A write-back of a line always leaves before any later read of that line.

Register accesses are handled one at a time, in the order in which the bridge takes them.
``SETS_LOG2`` and ``CLEAR`` can change only before the first enable, when no traffic can be present.


Resets
------

``rst_n`` and ``axi_rst_n`` are independent. Each passes a two-stage synchronizer in its own clock domain.
The core reset is then distributed through pipeline registers of equal depth, so every slice and the crossbar leave reset at the same clock edge.
The clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every slice and the crossbar, every counter, ``CONTROL``, ``SETS_LOG2``, the fast tier's contents (dirty lines are lost) and the core side of the bridge
   * - ``axi_rst_n``
     - 32 ``axi_clk`` cycles
     - the AXI4-Lite handshake and both sides of the bridge
   * - both
     - the longer of the two
     - everything

During a reset every ``valid``, ``credit`` and ``sender_ready`` output of that domain is low, and the AXI4-Lite ``ready`` and ``valid`` outputs are low during ``axi_rst_n``.

Core reset alone:

- In-flight mesh requests are dropped without a response. Partners must be reset with ``rst_n`` (see the integration notes).
- An AXI access that the bridge has accepted and not yet answered completes with SLVERR. An access that arrives while the core is in reset or a slice is not ``READY`` completes with SLVERR.

Register-port reset alone:

- An accepted access is dropped without a response, as AXI4-Lite allows for a reset of the slave. A dropped write may or may not have taken effect.
- A configuration response still on its way back is discarded. The minimum length covers the longest round trip (under 40 ``clk`` cycles), so no stale response can reach a later access.
- Configuration and traffic are not affected.

Scan shift leaves arbitrary state in every register, so a core reset must follow it before functional use.


Outputs between transfers
-------------------------

The output registers of every link keep defined values while their ``valid`` is low and during reset, and a partner may rely on the values below.
The core-domain outputs of the top reach their reset values at the fifth rising edge of ``clk`` after ``rst_n`` falls at the pin (two synchronizer stages, the root and leaf of the distribution, and the output register), or one edge later if the fall comes too close to an edge for the first stage.
They keep them until the fifth edge after ``rst_n`` rises.
At a slice's own ports the same registers take their reset values at the first edge with the slice's ``rst_n`` low.
The AXI4-Lite outputs reach theirs at the third rising edge of ``axi_clk`` after ``axi_rst_n`` falls, and a core reset alone leaves them alone.

"Held" means the value of the last flit or response sent, which stays until the next one is loaded.
Data registers have no reset. After power-up they are unknown until their first load, and a data register that a transfer was loading when a reset arrived may load once more at the first edge of the reset.

Credits and ``sender_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - outputs
     - out of reset
     - during reset
   * - ``mesh_req_credit``, ``hbm_rsp_credit``, ``miss_rsp_credit`` (slice), ``miss_req_credit`` (top to slice), ``slowP_rsp_credit``
     - high for one cycle per credit, low otherwise
     - low
   * - ``mesh_rsp_sender_ready``, ``hbm_req_sender_ready``, ``slowP_req_sender_ready``
     - high from the first cycle after reset
     - low

Mesh response (``mesh_rsp_*``, ``meshC_rsp_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - while ``valid`` is low
     - during reset
   * - ``write``, ``last``, ``id``
     - held
     - zero
   * - ``data``
     - held (zero after a write acknowledgement)
     - not reset, held

HBM3 request (``hbm_req_*``, ``hbmC_req_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - while ``valid`` is low
     - during reset
   * - ``write``, ``last``, ``addr``, ``tag``
     - held, except after a cancelled speculative read (below)
     - zero
   * - ``data``
     - held from the last write beat
     - not reset, held

The speculative read of a mesh read is loaded into the output register in the compare stage, and its ``valid`` is gated by the registered compare result.
When the predicted way is wrong or the read misses, the header of that read stays on the pins with ``valid`` low: ``write`` 0, ``last`` 1, ``addr`` the data line of the predicted way in the read's set, and ``tag`` a mesh read tag (0x00 to 0x1F).
A slice with no mesh read in its pipeline therefore changes this header only with a flit.
``data`` loads only with write beats, so a read flit also carries the last write beat's data.

Miss link (slice to top, ``miss_req_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - while ``valid`` is low
     - during reset
   * - ``last``
     - held, so 1 once any message has been sent
     - zero
   * - ``data``
     - held
     - zero

Miss link (top to slice, ``miss_rsp_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slices 0 to 4 are fed through one to three link stages, and slices 5 to 7 straight from their fill slots.

.. list-table::
   :header-rows: 1

   * - output
     - while ``valid`` is low
     - during reset
   * - ``last``
     - zero
     - zero
   * - ``data``, slices 0 to 4
     - held
     - not reset, held
   * - ``data``, slices 5 to 7
     - zero
     - zero

Configuration link
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - while ``valid`` is low
     - during reset
   * - ``cfg_rsp_error``, ``cfg_rsp_data`` (slice)
     - zero
     - zero
   * - ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_data`` (top to slice)
     - the last access that the bridge took, also one that it refuses itself, so they can change with ``valid`` low
     - not reset, as out of reset

Slow-tier request (``slowP_req_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - while ``valid`` is low
     - during reset
   * - ``write``, ``last``
     - zero
     - zero
   * - ``addr``, ``tag``
     - held
     - zero
   * - ``data``
     - held from the last write-back beat
     - not reset, held

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - between transfers
     - during ``axi_rst_n``
   * - ``axil_awready``, ``axil_wready``
     - high together for one cycle when the bridge takes a write, low otherwise
     - low
   * - ``axil_arready``
     - high for one cycle when the bridge takes a read, low otherwise
     - low
   * - ``axil_bresp``
     - held while ``axil_bvalid`` is low
     - OKAY
   * - ``axil_rresp``, ``axil_rdata``
     - held while ``axil_rvalid`` is low (``rdata`` is zero after SLVERR)
     - OKAY, zero


Latency and throughput
----------------------

A read whose predicted way hits reaches the HBM3 request pins at most four ``clk`` cycles after it is at the mesh request pins, with all queues empty and credits available.
A slice sustains one 64-byte read hit every two cycles (25.6 GB/s at 800 MHz) when the HBM3 controller and the mesh return credits without delay.
