Memory-tier remap engine specification
======================================

The remap engine makes each HBM3 channel of a server processor a 4-way set-associative cache of 64-byte lines in front of the DDR5 slow tier.
One block serves eight channels.
It is built as eight identical hardened slices, ``remap_slice``, placed in one row, and a top level, ``remap_engine``, that holds a crossbar to two slow-tier ports, the AXI4-Lite register port and the resets.
The process is ASAP7 with a restricted cell list, and both levels close at 800 MHz at the restricted slow corner.

What is seen at the ports and registers (port lists, message formats, register map, bring-up, ordering and reset outcomes) is fixed in the interface specification.
This document gives the design behind it: how the slice and the top are built, the rules that keep the interface's outcomes, the clocks, resets, floorplan and power grid, and how the design is verified.


Levels, clocks and corners
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - partition
     - ``remap_slice``
     - one abstract, placed eight times as ``u_slice_0`` to ``u_slice_7``, west to east, all in R0
   * - top level
     - ``remap_engine``
     - crossbar, register port, reset distribution, configuration pipeline, port buffers
   * - core clock
     - ``clk``
     - 1.25 ns, input port at both levels
   * - register clock
     - ``axi_clk``
     - 2.5 ns, ``clk`` divided by two outside the block and edge-aligned with it, a generated clock of ``clk`` in the functional SDC
   * - modes
     - ``func``, ``shift``
     - in ``shift`` both clock ports carry in-phase 10 ns clocks and ``scan_en`` is 1
   * - corners
     - ``SS_restricted``, ``TT_restricted``, ``FF_restricted``
     - the project's own Liberty, built from the kit by the restricted-library script

Setup uncertainty is 38 ps and hold uncertainty 8 ps in both modes.
OCV is 5% early and late on cells and nets, and 10% on the SRAM macros, which have a typical view only.
The 4% slow-down of the SLVT cells at SS is part of the ``SS_restricted`` Liberty and comes on top of the derate.
Scan chains never mix the two clock domains.


Address map
-----------

The mesh delivers a 40-bit channel-local line address.
``SETS_LOG2`` (n, 15 to 22) sets the number of sets, so that smaller HBM3 parts and short simulations use the same RTL.
The set is ``addr[n-1:0]`` and the tag ``addr[39:n]``, kept in a 25-bit field.
The HBM3 line address is packed by n, with the data of (set, way) at ``(way << n) | set`` and the metadata of sets 4m to 4m+3 at ``(4 << n) | m``.
A set's metadata record (four tags, valid and dirty bits and a recency order, 113 bits) takes 16 bytes, so four sets fill one metadata line.
The record format is in the interface specification.

The tag cache holds 128 metadata lines, one a slot, direct-mapped on metadata-line bits [6:0] (``addr[8:2]``).
A slot is four rows, row ``{slot, set[1]}`` in bank ``set[0]``.
Sets s and s + 512 therefore share a slot, which is how the testbench forces tag-cache misses.


Slice
-----

Memories
~~~~~~~~

Every macro is single-port with a whole-word write, so every read-modify-write is planned in the pipeline.
Each macro sits behind a wrapper (``tag_ram``, ``predictor_ram``, ``line_ram``), and the RTL uses a macro's output only in the cycle after its read.
Sizes are from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - function
     - macro
     - count
     - size (um)
     - use
   * - tag cache
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 512 sets, one a row, bank = set bit 0; a row adds the metadata line's upper index (13 bits) and a row-valid bit to the 113-bit record
   * - way predictor
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 4,096 two-bit predicted ways, 16 a row, indexed by a 12-bit XOR fold of the line address
   * - fill buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 32 lines of two beats: line e holds the fill of entry e, lines ``MISS_ENTRIES`` to 31 hold merged writes
   * - victim buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - line e holds the dirty victim of entry e until its write-back leaves

The five macros take 6,272 um2.
The slot's dirty state is kept in 128 flops beside the banks, not in the rows.

Lookup pipeline
~~~~~~~~~~~~~~~

Cycle numbers count from the cycle in which a flit is at the mesh request pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - receive
     - flit captured in the mesh input register
   * - 1
     - lookup
     - request taken from the input register when nothing is queued ahead, else from the request queue; tag bank row and predictor row read
   * - 2
     - compare
     - macro rows merged with the write-back buffers; tag compare, slot check and predicted way; miss-status match against every entry; the speculative read is loaded into the HBM3 output register
   * - 3
     - update
     - wait or commit, victim choice, row and predictor updates into the write-back buffers, miss-status commands; the speculative read is on the HBM3 pins with its valid gated by the registered compare result

The pipeline never stalls once a request is in it.
It admits a request in the lookup stage only when the sweep is done, no metadata read-out or install uses the banks, the target bank's write-back buffer has a free row for the request and for each request ahead of it in that bank's compare and update stages, and the HBM3 scheduler and acknowledgement queues have room beyond what the requests in compare and update may take.

- Read hit on the predicted way. The read is on the HBM3 pins in cycle 3, within the four-cycle target. Its two beats return through the HBM3 response queue to the mesh. One hit every two cycles fills the mesh response link, which is 25.6 GB/s.
- Read hit on another way. The speculative read leaves with its valid low and uses no credit. The read is reissued from the update stage with the same tag and is on the pins in cycle 4. The predictor row is updated.
- Write hit. Never speculative. It commits in the update stage, is acknowledged, and its two beats go to HBM3 in decision order.
- Miss. The request allocates or merges into a miss-status entry (below).
- A request that must wait is replayed. The compare and update stages are cleared, the lookup pointer returns to the oldest uncommitted request, which is the one that waited, and it is looked up again. A younger request therefore never passes a waiting one, and hits behind an allocated miss still go ahead because an allocated miss is not waiting.

Non-speculative HBM3 requests pass one register between the update stage and the scheduler queue, so a reissue or a queued read leaves one cycle later than the speculative path.

Write-back buffers
~~~~~~~~~~~~~~~~~~

Each tag bank and the predictor has a two-row write-back buffer.
An updated row waits there until a cycle in which its macro is neither read nor written, and is then drained.
The compare stage merges every buffered row over the macro row read in the lookup cycle.
An update to a row already in the buffer replaces it in place.
Because admission reserves a tag-bank buffer row for every request in flight to the bank, every row update finds room, recency-only updates included.
A bank whose buffer has no room for the request in lookup drains instead of being read.
A predictor update that finds the predictor's buffer full is dropped, because a stale prediction costs only a reissue.
Every row change marks the slot dirty, a change of the recency order alone included, so the order reaches HBM3 with the metadata line.
A request directly behind a recency-only update of its own set does not wait. It takes the new order as it enters the update stage.

Wait reasons
~~~~~~~~~~~~

A request waits and replays when:

- the request directly ahead (in update while this one is in compare) is in the same set and changes more than its recency order
- the slot misses in the tag cache, or was in transit when the row was read
- the line matched an entry that is no longer line-pending at update
- it would be a fifth read for an entry, a second write merged into one, or a merged write with no free fill line
- the line is the victim of an entry whose write-back has not left on the miss link
- it misses with all four ways pending
- it misses and needs an entry while the table is full

Miss-status table
~~~~~~~~~~~~~~~~~

The table has ``MISS_ENTRIES`` entries in flops, 12 by default (see the floorplan below), each matched in the compare stage.
An entry holds the line, the way being filled, the victim's tag, the line-pending and victim-pending flags, up to four merged read ids in arrival order, and the merged write's position and fill-buffer line.

- A read miss allocates an entry. The victim is the least recent way outside the mask of ways with a line-pending entry in the set. The new tag is written into the row at allocation, clean. The slow-tier read and the fill-buffer line use the entry index.
- A write miss with a clean victim needs no entry. The row takes the new tag, dirty, and the write goes to HBM3 in decision order like a write hit. A write miss with a dirty victim allocates an entry only to track the victim (not line-pending).
- A dirty victim is read from HBM3 into the victim buffer ahead of any write to its way, and written back on the miss link. Lookups match the victim line until its last flit has left.
- A read that matches a line-pending entry merges, up to four reads an entry, the read that allocated it included.
- A write that matches a line-pending entry takes a second fill-buffer line from lines ``MISS_ENTRIES`` to 31 and marks the way dirty in the row at once. Its data is moved into that line in scheduler order. Reads merged ahead of it are served from the fill, reads behind it from the write's line, and the write's line is what is installed. A second write to the same entry waits until the entry has installed.
- The install (the fill or the write's line, to ``(way << n) | set``) is pushed into the scheduler queue once the fill has arrived and any merged write has moved. Pushing it clears line-pending, so later requests to the line hit behind it in HBM3 order.
- An entry retires when it is neither line- nor victim-pending, its install has read its data and every merged read has been served.

Tag-cache miss
~~~~~~~~~~~~~~

Only one slot is ever in transit, because the request that missed holds the lookup stage until its line is installed.
At update the request displaces the slot when the slot is not in transit, no entry is pending in any of its four sets, and there is no hazard.
It marks the slot in transit and pushes one metadata operation into the scheduler queue.
The operation reads the four rows out through the lookup stage (merged with the write-back buffers) and writes them to HBM3 if the slot was dirty, then fetches the new metadata line.
The response is installed into both banks with priority over lookups, and buffered copies of those rows are dropped.
Since the write-back and the fetch are one operation in the one scheduler queue, a later fetch of the same metadata line always follows its write-back in HBM3 order.
Dirty metadata lines do not pass through the victim buffer.

HBM3 scheduler and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One request queue of depth 8 holds every HBM3 operation in decision order: reads, writes (with a victim read first where needed), victim reads, data moves into the fill buffer, metadata operations, installs and metadata clears.
The scheduler starts one operation at a time and needs credits for a whole message.
Every HBM3 request leaves in decision order, with two exceptions that cannot meet an older write to their line: the speculative read, which needs an empty queue and no write or reissue in update, and its reissue, which follows one cycle later.
Read tags 0x00 to 0x1F are mesh reads, 0x40 + entry victim reads and 0x80 the metadata fetch.

HBM3 read beats pass an input register into an 8-entry response queue, which the 8 response credits cover.
The head goes to the victim buffer, the tag banks or the mesh.
Read data for the mesh is granted the output register only when both beats are in the queue or the second is in the input register, because the controller may enter its reset between the beats while the mesh stop is still running.
In the same way, a write or a data move starts only when both of its beats are in the mesh write-data queue.
The mesh output register is shared round-robin between HBM3 read data, merged reads from the fill buffer and write acknowledgements from a 4-entry queue.
A write is acknowledged when it commits.

Miss link and buffers
~~~~~~~~~~~~~~~~~~~~~

The miss-link sender alternates between a read queue (entry indices) and a write-back queue.
A read is one header flit. A write-back waits for 9 credits and sends its header and eight data flits, and its last flit clears victim-pending and counts ``WRITEBACKS``.
The receiver packs flits into two alternating 256-bit registers and writes each full beat into the fill buffer within one cycle, so every flit is taken on arrival.
The fill buffer's port serves, in order, the second beat of a granted pair, fill beats, the scheduler and the response router.
The victim buffer serves miss-link reads ahead of HBM3 victim beats.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - holds
   * - ``mesh_ingress``
     - mesh input register, request queue with replay pointer, write-data queue (8 x 256 bits), mesh request credits
   * - ``tag_pipeline``
     - lookup, compare and update stages, both banks and the predictor with their write-back buffers, reset sweep, speculative read
   * - ``miss_status``
     - miss-status table and match, merged-read order, installs, second fill-line pool
   * - ``metadata_fill``
     - the slot in transit, slot dirty flags, metadata addresses
   * - ``hbm_scheduler``
     - the decision-order queue, HBM3 output register, request credits, read-tag pool
   * - ``response_router``
     - HBM3 response queue (8 x 265 bits), dispatch, acknowledgement queue, mesh output register
   * - ``fill_buffer``, ``victim_buffer``
     - the two line buffers and their port arbiters
   * - ``miss_link``
     - miss-link sender and receiver
   * - ``slice_registers``
     - ``cfg`` registers, counters, metadata clear engine

``cfg_req_*`` is registered at the slice boundary, so a register access is answered two cycles after its request.


Top level
---------

Crossbar
~~~~~~~~

Each slice's 64-bit miss link runs east to the crossbar core at the east end, through register stages in channels 1, 3 and 5 (channel k lies between slices k and k+1).
Flits and credits both pass every stage, and no unregistered run is longer than about two slice pitches.

.. list-table::
   :header-rows: 1

   * - slice
     - stages
     - channels
   * - 0
     - 3
     - 1, 3, 5
   * - 1, 2
     - 2
     - 3, 5
   * - 3, 4
     - 1
     - 5
   * - 5, 6, 7
     - 0
     -

The crossbar grants each slice 9 credits, which cover a write-back and the slowest round trip (about 10 cycles for slice 0).
Each slice has a nine-flit request buffer and a one-line fill slot.
A slow-tier read is issued only while its slice's fill slot is free and reserves it until the fill's last flit has been sent, so a slice that is slow to take its fill never holds up another slice.
The cost is one slow-tier read outstanding per slice, which limits a slice's miss rate to one line per slow-tier round trip.
Write-backs are not limited by this.

One port engine per slow-tier port takes the messages whose line address bit 0 equals its index, round-robin over the slices.
Each slice's buffer is served in order from its head, so requests to one line leave one port in arrival order and a write-back always leaves before a later read of its line.
Both engines share one 256-bit write-back data bus and take turns on it.
The slow-tier address is ``{slice, line}`` and the tag ``{slice, entry}``.
Every slow-tier output comes from a flop and every input is registered before use.

Register port
~~~~~~~~~~~~~

``axil_registers`` is the AXI4-Lite slave on ``axi_clk`` and holds only the handshake and the bridge.
Configuration and counters live in each slice's ``slice_registers`` in the core domain.
The crossing is synchronous (``axi_clk`` is ``clk`` divided by two and edge-aligned): each side holds its level until the other side answers, so every crossing signal is stable for at least one ``axi_clk`` cycle.
The ``cfg`` pipeline has a stage at the east end and one each in channels 5, 3 and 1, each driving the two slices west of it.
A response takes at most 8 ``clk`` cycles of pipeline plus the slice's answer (two cycles in the RTL, four at most by the interface), and the bridge adds at most four, so the round trip is at most 16 ``clk`` cycles.

Reset distribution and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` passes a two-flop ``reset_sync`` on ``clk`` and then a tree of one root flop and thirteen leaf flops: eight to the slices, three to the link and ``cfg`` stages in channels 1, 3 and 5, one to the crossbar core and one to the bridge's core side.
Every leaf is four ``clk`` edges behind the pin, so the whole core domain leaves reset on one edge.
The leaves are logically identical, so synthesis must keep them apart.
``axi_rst_n`` passes its own ``reset_sync`` on ``axi_clk`` and resets only ``axil_registers``.
Every top-level port has a buffer, added by the flow.


Ordering rules
--------------

The interface specification states the outcomes: requests to one line are served in arrival order at the mesh pins, a read returns the last write before it, HBM3 requests to one address leave in decision order, and a write-back leaves before any later read of its line.
The table gives the rule that keeps each of them and where it is checked.

.. list-table::
   :header-rows: 1

   * - hazard
     - rule
     - checked by
   * - same-set requests one apart
     - the request behind waits when the one ahead changes more than recency, and takes the new recency order when the one ahead changes only that; every request two or more ahead is covered by the compare-stage merge with the write-back buffer
     - pipeline model (CE-3), ``case_back_to_back_set``, ``case_dr1``
   * - entry retiring between compare and update
     - the update stage uses a match only if the entry is still line-pending for the line, else the request replays
     - pipeline model (CE-4), ``case_merge_at_retire``
   * - displaced slot and buffered rows
     - read-out merges the buffer, install drops buffered copies; no displacement while an entry is pending in the slot's sets
     - pipeline model (CE-5), ``case_displaced_row``, ``case_pending_miss_row``
   * - pending way chosen as victim
     - victim outside the pending mask, wait when all four are pending
     - pipeline model, ``case_dr6``
   * - read of a victim before its write-back
     - victim match until the last flit has left
     - pipeline model, ``case_dr3``
   * - read, write, read merged during a fill
     - second fill line, reads behind the write served from it, a second merged write waits for the install
     - message model (CE-1), ``case_dr4``, ``case_merged_writes``
   * - metadata fetch before the same line's write-back
     - write-back and fetch are one scheduler operation
     - message model, ``case_dr5``
   * - reissue passing a queued write
     - one decision-order queue; the speculative read and its reissue need an empty queue
     - ``case_dr7``
   * - replay overtaken by a younger request
     - replay returns the lookup pointer to the oldest uncommitted request
     - pipeline model, ``case_replay_order``
   * - credits across a reset
     - counters reset to zero, receivers grant only after their own reset and sweep and with ``sender_ready`` high, partners in reset while the block is
     - message model (CE-2), ``test=credits``, ``case_late_partner_reset``


Decisions
---------

A second review of the plan left six decisions, which the RTL implements.

1. The new tag is written into the tag-cache row at miss allocation, and a slot is never displaced while a miss-status entry is pending in any of its four sets.
2. Requests to one line are served in arrival order across replays. A request that must wait holds the lookup stage, and every younger request waits behind it.
3. Every external credited link has a ``sender_ready`` level. The receiver grants its initial credits only after its own reset and initialization and after it has seen ``sender_ready`` high.
4. ``rst_n`` alone clears only the core side of the AXI bridge. An accepted access then completes with SLVERR, and only ``axi_rst_n`` drops an access without a response.
5. ``CONTROL.ENABLE`` is sticky until a core reset. ``SETS_LOG2`` and ``CLEAR`` are refused after the first enable, so a slice can never be reconfigured over valid rows.
6. Port budgets count from the mean clock arrival at the port registers (the SDC uses ``at_mean_arrival``). The block's clock insertion delay at each corner is therefore part of the port contract, and the integration notes state it.

The protocol models added five rules, one for each counterexample they found (below).
We also decided how the models treat a reset: every partner is in reset at some time while the block is, so the models enter reset as one event, and the integration notes make this a requirement.


Resets and bring-up
-------------------

Every flop that carries control has a synchronous reset, because the kit's scan flops have none.
Data registers (queues, stage data, output data) have no reset and are covered by their valid bits.
During a reset every ``valid``, ``credit`` and ``sender_ready`` output of that domain is low, and so no port accepts a transfer while the logic behind it is in reset.

What each reset clears is in the interface specification.
The minimum lengths follow from the reset paths:

.. list-table::
   :header-rows: 1

   * - need
     - ``rst_n`` (``clk`` cycles)
     - ``axi_rst_n`` (``axi_clk`` cycles)
   * - capture by the two-flop synchronizer of an asynchronous input
     - 2
     - 2
   * - the other side of the bridge crossing sees the reset for a whole ``axi_clk`` cycle (two ``axi_clk`` cycles)
     - 4
     -
   * - a partner entering its reset up to 12 cycles after ``rst_n`` falls is still in reset with the block (the block is in reset from 4 cycles after the fall to 4 cycles after the rise)
     - 9
     -
   * - a ``cfg`` response in flight (at most 16 ``clk`` cycles) has arrived and been discarded, after the 2-cycle synchronizer
     -
     - 10
   * - largest need
     - 9
     - 10
   * - specified minimum
     - 16
     - 32

The specified lengths keep 7 ``clk`` cycles of margin on the partners' reset entry and more than three times the ``cfg`` round trip.
The bridge also ignores a ``cfg`` response while it has no request out, so a short ``axi_rst_n`` cannot match a stale response to a later access.
When both resets are asserted, the longer minimum applies.

After a core reset each slice clears its tag banks and predictor in one 256-cycle sweep and then sets ``READY``.
Until then every register access to it gets SLVERR, and it grants no mesh request credits.
Software writes ``SETS_LOG2``, clears the metadata lines of the sets it will use with ``CLEAR``, waits for ``CLEAR_BUSY`` to fall and sets ``CONTROL.ENABLE``.
A core reset discards the fast tier, dirty lines included, because its metadata may be stale after the reset.
Scan shift leaves arbitrary state, so a core reset must follow it before functional use.


Clocking
--------

Clock structure
~~~~~~~~~~~~~~~

The clock pins sit on the south edge between slices 3 and 4.
The core clock runs as an H-tree in the south strip with equal branches to the eight slices' clock pins, each at the middle of its slice's south edge, and a straight branch with repeaters to a tap in the middle of the east region.
The trunk and branch nets have double width and spacing on M6 and M7.
Under each slice a tap drives the slice's clock pin and the flop side, which clocks the top's flops and clock gates nearest that slice; the east region's flops and gates hang from the east tap.
A tap's flops that lie along a channel are cut into bands of 40 um by height, each with its own driver and tree: the tree builder stops dividing a group at 15 sinks, and in one group the leaves ran up to 145 um along a channel (197.4 ps of clock slew at TT on placement estimates, 53.3 ps with the bands).
Every group (a band, a clock gate, the east flops, the register block) is a trim point, and chains of small buffers delay each to the latest, which the slices' register mean sets.
A spine from east to west would put slice 0's clock 400 to 535 ps after slice 7's at SS, far outside the 62.5 ps that sign-off allows between port registers.
``axi_clk`` runs beside the core clock's east branch to the register block.

The top's scan chains run by clock group, with a lock-up latch (DLLx1, open while its clock is low) where a chain passes from one group to another.
The latch sits at the last flop of the launching group on that group's clock, unless the next flop lies more than 100 um away: then it sits beside the next flop on that flop's clock, so that the long wire lies in the launching flop's whole cycle, and the next flop keeps half a cycle of hold margin as long as the launching clock is not earlier by more than the wire (top clock tree 16: eight latches moved, both long changes of chain 8 closed, the scan shift check passing).

Insertion delay
~~~~~~~~~~~~~~~

The block's insertion delay is the top's tree from the clock pin to a slice's clock pin plus the slice's own tree to its registers.
The slice's figures are the mean register arrival of the finished slice ECO 6 on extracted parasitics; the top's are those of top clock tree 16 on placement parasitics, since no top on this floorplan has been routed.
TT is not measured by either tree.

.. list-table::
   :header-rows: 1

   * - corner
     - clock pin to a slice's clock pin (ps)
     - slice's own tree (ps)
     - slices' register mean (ps)
     - top's register mean (ps)
   * - ``SS_restricted``
     - 447.7
     - 320.4
     - 768.1
     - 766.9
   * - ``FF_restricted``
     - 272.7
     - 187.9
     - 460.6
     - 465.9

The targets hold on these estimates: the slices' clock pins within 1.4 ps (SS) and 1.0 ps (FF) of their mean against 10 ps, the top's register mean 1.2 ps and 5.3 ps from the slices' against 10 ps, at most 53.3 ps of clock slew at TT against 60 ps, and about 450 ps rather than 600 ps to a slice pin.
The integration notes carry the figures with the window that the neighbours' clocks must meet, to be replaced by those of the routed top.

Port budgets
~~~~~~~~~~~~

At the top, each port's budget is the time outside the block, counted from the mean clock arrival at the port registers.
At the slice, a mesh or HBM3 port also has the top's port buffer (a BUFx4, 51 ps at SS with the late derate) and about 30 um of top wire (3 ps) outside it, so its budget is the top's plus 55 ps.
The miss and ``cfg`` links, ``rst_n`` and the scan ports meet a register of the top, and the period is split evenly between the two levels.
Each level counts its budgets from its own mean register arrival.
The slices' clock pins may lie 10 ps from their mean and the top's register mean 10 ps from the slices' register mean, so every slice budget also holds the 20 ps by which the two means may differ.

.. list-table::
   :header-rows: 1

   * - ports
     - top budget (ps)
     - slice budget (ps)
     - left inside the slice (ps)
   * - ``mesh_*``
     - 563
     - 638
     - 574
   * - ``hbm_*``
     - 500
     - 575
     - 637
   * - ``miss_*``, ``cfg_*``, ``rst_n``, ``scan_*``
     - internal
     - 645
     - 567
   * - ``slowP_*``
     - 688
     -
     - 524 at the top
   * - ``axil_*``
     - 1,250 (of 2,500)
     -
     - 1,212 at the top

The last column is the period less the setup uncertainty and the budget.
For slices 1, 3, 5 and 6 the top's side of the miss and ``cfg`` split holds one or two slice spans of wire instead of a register in the next channel, so those paths must be closed in the top's timing with the slice's Liberty.
Input delays have a minimum of 0, so the hold check at a port is made against the block's own clock arrival.


Floorplan
---------

Slice
~~~~~

The slice is sized from the first synthesis and placement, which replaced the plan's estimate of 25,000 cells.
Synthesis gives 45,253 cells at 16 miss-status entries and 41,930 at 12.
The excess over the estimate is not in the miss-status table (about 800 cells an entry): the mesh write-data queue and the HBM3 response queue hold about 4,200 flops behind the 8 credits of their links.
The default is 12 entries, the value nearest the estimate.

The outline is set so that the finished slice, with its clock tree and hold buffers, is at 53% utilization (standard cells without fill, plus macros, over the core).
The first outline allowed 10% over the scan netlist for repair, the clock tree and hold padding, and the finished slice of the first full pass came to 7,668 um2 of cells from 6,454 um2 after the scan swap (19% more), so it stood at 55.6% in a 148 x 172.8 um die.
The flow now sizes the core from the scan netlist with 19% growth, and the core height is fixed at 641 rows so that the top stays about seven times as long as tall.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - outline now
   * - standard cells after the scan swap (um2)
     - 6,454
     - 6,454
   * - allowance for repair, clock tree and hold
     - 10%
     - 19%
   * - macros (um2)
     - 6,272
     - 6,272
   * - core (um2)
     - 25,229 (146.9 x 171.7 um)
     - (1.19 x 6,454 + 6,272) / 0.53 = 26,325 (152.1 x 173.07 um, 641 rows)
   * - slice die
     - 148.0 x 172.8 um (25,574 um2)
     - 153.2 x 174.15 um (26,680 um2, 645 rows)
   * - finished utilization
     - 55.60% (slice ECO 5)
     - see the README for the finished slice

The die lies inside the die-area goal of the slice's sign-off limits (26,600 to 28,000 um2).
At the first pass's finished area of 13,940 um2 the core must hold at least 26,300 um2 for 53%, and the floorplan check holds the finished slice to 53% within one point.

The macros are placed in R0 or MY only, with a 2 um halo.
The two tag banks sit in the north-west, ``MY`` against the west edge and ``R0`` beside it, facing a shared logic region of about 14 um where the tag compare and write-back buffers are placed.
The predictor is in the south-west, facing east.
The victim and fill buffers are stacked on the east edge, facing west, with the miss-link and ``cfg`` pins on the east edge above them.
Those 208 pins are spread evenly over the whole edge above the fill buffer (y 98.5 to 173.6 um, 0.36 um apart), in the order that the pin placer gives them, because the top runs every slice's links east over the slices beyond it at the height of these pins.
A central column of about 35 um carries the three 256-bit north-south paths (mesh write data to HBM3, HBM3 read data to the mesh, and fill data both ways), with M5 over the macros.
Mesh pins are on the north edge above the column, HBM3 pins on the south edge below it, and ``clk`` at the middle of the south edge.
A 12 um band in front of each macro's pin edge has at least 357 um2 free, against 308 um2 for five BUFx2 of hold padding on each of the 846 macro inputs.

Top
~~~

The eight slices sit in one row with 10 um channels between them, a 12 um channel at the west end and 10.8 um strips along the north and south edges.
Beyond slice 7 the east region, 70 um wide and the full height of the die, holds the crossbar core (both slow-tier port engines, the per-slice request buffers and fill slots), the register block and the bridge.
The slow-tier and AXI4-Lite ports leave by the east edge beside it.
The die is 1,377.9 x 195.75 um, 7.04 times as long as tall.

We read the 12 um channel limit as the limit on the spaces between and along the slices, where the top's logic must stay thin: every channel between slices, the west channel and both strips are at most 12 um.
The east region is not a channel between slices but the top's own logic area at the edge where its ports leave, and it is 70 um wide.
A reader who takes the stricter reading (every space outside the slices at most 12 um) will find the east region 58 um over it.
The floorplan check reports both figures.

The region is sized from what it holds at no more than 60% density.
The first full pass put about 9,400 um2 of top cells, hold and repair buffers included, into 10.8 um strips and a 12 um east channel at 86% density, where the crossbar's own 256-bit wiring ran east-west over slices 5 to 7 on M6 and overflowed there.
A region 70 um wide offers about 13,300 um2 of rows, so 7,800 um2 of core and buffers sit at about 59%.
The placed top (top 11 in runs/runs.rst) holds 5,995 um2 of standard cells in 13,328 um2 of rows there, 45.0%, before its clock tree and hold padding.

Placement fences, written as queries on the netlist, hold the region's contents and the link and ``cfg`` stages in place through global placement:

- the east region takes ``u_crossbar.g_port*``, each lane's ``u_request`` and ``u_unpack``, the write-back bus turn, ``u_registers``, the AXI reset synchronizer and ``cfg`` stage 0;
- channel c (between slices c and c+1) takes the link stages that the RTL puts there (lane k's stage s in channel k + 1 + k mod 2 + 2s), each lane's stage in a band of its own, stacked from the south in lane order over the lower three quarters of the slices' height, and above them ``cfg`` stage 1, 2 or 3 in channels 5, 3 and 1;
- logic without a unit name joins a fence when every fenced cell that it shares a net with lies in that fence, and otherwise the fence that most of its nets reach (nets to slice pins and ports are not counted), so that the fewest wires run between two fences; on a tie it joins the fence of the cells that it drives, and otherwise it is left to the placer (16 gates in top 14).

Left to the placer, the gates between fences settled half-way along the links, the crossbar's pick loop among them (-418.6 ps at top clock tree 10); joining the region whenever a gate touched it took the link stages' resets to the region and back, and joining the fence of the loads ran both inputs of each response multiplexer over slice 7 (runs/top_13_cell_homes.rst).
The region stops 2.16 um short of the core's east edge: the east ports' buffers, 1,272 of them, are made at placement and belong to no fence, and a fence keeps every other cell out, so the strip keeps them beside their pins.
The fences are taken off after global placement, because the buffers that repair adds belong to none.
Over slices 5 to 7 M6 is the only horizontal layer, with about 2,180 usable tracks over a slice's height, and over slice 7 it carries the links of seven lanes, about 1,460 wires; the lane bands make the staged lanes cross there spread over the height, where with every stage beside the link pins all of them crossed in the pins' band and the global route overflowed (runs/top_14_link_repeaters.rst).
The global router halves a layer's capacity wherever the layer below is obstructed and the layer's vias are wide, and M6 over a slice's M5 obstruction meets that rule, so it saw about 1,100 tracks there.
No signal via goes below M6 over a slice, so the route stage raises M6 by 0.9 and cuts it by half outside the slices, which gives M6 the same 5% reserve everywhere (runs/top_16_route_capacity.rst).
The links' long runs need repeaters at the spacing of the real layers, not of the estimate's average wire (32 ohm/um): left to the router, a run along a strip took M2 (46 ohm/um), and 160 um of it behind a small buffer gave over 500 ps of slew against the 320 ps limit.
The route stage therefore spaces repeaters at 150 um before the route, the length at which a repeater's delay is lowest in the resizer's model, lets the router weigh each layer's resistance for the timing-critical nets, and keeps 40% of M2 in the strips over the slices for the cells' own wiring, so that long runs there climb to M4 and M6; on the same tree the slew misses fell from 578 pins to 5 and setup before repair from -69.8 ps to +26.7 ps (runs/top_17_route_slew.rst).
Repeaters that serve only links are moved from the strips over the slices to the nearest channel after the tree's repairs, so that the strips keep the ports' own buffers.
The other port buffers are placed by the placer beside their pins, in the strips over each slice.
The placed top 14 holds 5,691 um2 of standard cells in the region's rows, 42.7%, and 47.1% after its clock tree and hold padding.
Each slice's scan chain leaves the die on the south edge beside that slice, and the top's own chains (8 and 9) leave by the east edge, so every scan port meets a half-period budget in the functional mode like a link port.
Clocks and resets enter at the middle of the slice row on the south edge, between slices 3 and 4.

Synthesis of the top gives 28,774 cells with the slices as black boxes, 11,823 of them flops (nine-flit request buffers and one-line fill slots for eight slices, link stages and the 256-bit slow ports).
Sign-off's size check holds the synthesized netlist, buffers and ties aside, to 1.5 times the planned 32,000 cells, so the port buffers that the flow adds do not count, and the top's whole sign-off runs have passed it.


Power grid and IR drop
----------------------

Slices use M1 and M2 rails and M5 straps (0.12 um wide, 5.4 um pitch) with their supply pins on M5, and route signals on M1 to M5.
The top routes signals on M1 to M7 and carries its grid on M8 (1 um straps, each net every 10.8 um, narrow because their via stacks block the M6 tracks below them) and M9 (2 um straps every 21.6 um), joined by stacked vias to the slices' M5 straps and to its own M5 straps in the channels.
The static IR-drop limit of 3% a rail (19 mV at the slow corner's 0.63 V) is shared out as 2% for the top and 1% inside a slice, because the two drops add.
The slice's sign-off IR check is fed only where the top's stacked vias land on the slice's M5 supply pins: every 10.8 um along each strap, 16 points on each of the 29 straps of a net, the same on all eight slices.
The points are written from the top's power grid by ``scripts/slice_feed_points.tcl`` into ``signoff/remap_slice_feeds.toml`` (``make slice-feeds``), which the slice's sign-off configuration includes as ``power.sources``, and ``make slice-feeds-check`` (a step of ``make signoff``) writes them again from the built top and fails on any difference.
Fed over the whole length of its pins instead, as the sign-off command does without sources, the check would count no drop along the straps between the vias.

Macro power for the analysis is 3 mW a tag bank, 2.5 mW a line buffer and 1 mW for the predictor, 12 mW a slice.
A first-order check of the slice's share, as an estimate:

- An M5 strap 0.12 um wide has about 3.9 ohm/um. A slice has 29 straps per net over 172.8 um, and a segment between feeds is 10.8 um, so a slice current I, spread evenly, drops I x 3.9 x 10.8² / 8 / (29 x 172.8) = 0.011 ohm x I at the middle of a segment.
- The M1 and M2 rails between straps 5.4 um apart add about 0.001 ohm x I.
- The slice's 6.3 mV thus allows about 510 mA a slice (about 320 mW), against 19 mA for the macros alone.
- The sign-off check fed at the vias reads 0.33% (2.28 mV) on slice 13 at its 30.06 mW, against 0.31% (2.17 mV) in its whole sign-off run fed over the whole pins (runs/signoff_07_slice13.rst).

The logic's share comes from the workload run's activity at sign-off.
The top's 2% depends on where its supply feed points are, which the integration notes leave to the chip.


Restricted library
------------------

For the volume ramp the foundry's yield review withdraws the 3- and 4-input NOR families, the AOI211 and OAI211 families, and every fractional drive strength except the fillers.
These cells show the widest delay spread under gate work-function variation, the dominant source of process variability in FinFET devices (dissertation "Impact of Process Variability on Circuit-Level Radiation-Hardening Techniques", Section 2.2, with the delay spread against work-function fluctuation in Section 5.2; paper "Circuit design using Schmitt Trigger to reliability improvement", Sections 2 and 3, for logic cells).
The review also scales the SS delay tables of the remaining SLVT cells up 4%, over the common OCV.

``scripts/restricted_lib.py`` builds run-time Liberty for all three threshold flavours at the three corners from the kit.
It removes the withdrawn cells and multiplies the ``cell_rise`` and ``cell_fall`` tables of the SLVT cells at SS by 1.04.
The same list is the DONT_USE list of every synthesis, repair, clock-tree and ECO step. Synthesis also leaves alone a few flops that stay in the library but have no scan twin or use an asynchronous set or reset (DFFHQx4 among them).
The stock adder map is not used, because it names HAxp5 and slips past DONT_USE.
``scripts/cell_report.py`` writes the banned-cell and SLVT reports of every netlist at both levels. No withdrawn cell is allowed, and SLVT stays at or below 28% of cells (9.8% in the slice and 7.6% at the top after synthesis).


Verification
------------

The testbench
~~~~~~~~~~~~~

The self-checking testbench holds the whole block and is written from the interface specification by an engineer other than the RTL's authors.
It drives every port through a model of its partner and checks every read against the reference model, ``model/remap_model.sv``.
Its runs are listed in the testbench document.
They cover bring-up on every slice, a directed case for each design-review finding that a bench can show and for each model counterexample, random traffic against the scoreboard, each reset alone and together at their minimum lengths, and the sustained read-hit workload, which prints ``hit_gbps`` and ``hit_issue_cycles``.
The slice is tested where it stands in the top bench.

Sign-off (``signoff``) checks the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at the slow and fast corners, port budgets and skew, electrical rules, layout, the power grid and static IR drop, DRC and LVS.
Our own scripts cover the scan shift through every chain, a four-state reset check (Icarus), flat timing across the levels, and the floorplan targets.
The flow stops on an unconstrained endpoint of the slice, on an object query in a constraint file that matches nothing (with ``-filter`` or ``-quiet`` too), on a macro that is not fixed, is turned, lies off the placement grid or outside the core, or overlaps another, and on an unconnected supply pin.
``make script-tests`` runs each of these checks on a tiny design of kit cells and one macro (``tests/flow_checks.tcl``), and each must pass on its good case and stop the run on its bad one.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol at the smallest size at which requests collide.
``make model`` compiles each with rumur (4 threads, ``cc -O2 -mcx16``) and runs it with a five-minute limit. It is not part of CI.
Both check every invariant in every reachable state, stuck states, and a liveness property.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - states
     - time
   * - ``model/murphi/messages.m``
     - the messages between mesh, slice, HBM3 controller and slow tier: requests, merges, fills, write-backs, metadata fetches and write-backs, the metadata clear, credits on all six external links across a reset
     - 5,751,229
     - 127 s
   * - ``model/murphi/lookup_pipeline.m``
     - one tag bank cycle by cycle: lookup, compare and update stages, request queue and replay, bank rows, the two-row write-back buffer, miss-status entries with victim match and pending-way mask, the tag-cache slot in transit
     - 5,962,933
     - 191 s

The message model checks that every read returns the last write before it in arrival order (each write toggles its line's value), that no response comes for an id with no request and no message reaches a state that does not expect it, that at most one dirty copy of a line exists, that a slow-tier read never passes the write-back of its line, that credits are conserved on every link, and that from every state all requests can still be answered.
The pipeline model compares every set's row, wherever it lives (buffer, macro or HBM3), with a reference that applies each decision atomically in order, checks the victim and hit decisions against that reference, checks that requests to one line are decided in arrival order, and that some request is decided again from every state.

The models are smaller than the design, and leave out:

- in the message model, the second way, the second entry and the predictor. With one way and one entry the victim match cannot matter, because a read of the victim always waits for the entry, so DR-3 is checked in the pipeline model. Its HBM3 link holds one request, so the controller's reordering across addresses is not exercised. It holds a write miss's data in the entry as the plan first had it, where the RTL writes it to HBM3 in decision order; both give the same data at the ports, and the RTL's path is covered by the testbench. Lines A and B share set 0, and C (read only) is in set 1, whose metadata line shares the one tag-cache slot.
- in the pipeline model, the recency order (a miss takes the lowest way outside the pending mask, and a hit still writes back a recency-only update), the predictor and the HBM3 scheduler (DR-2 and DR-7 are left to the testbench), writes to any line but one, more than two requests in flight, and more than one merged read an entry. A read-out and an install each take one cycle, and a miss-side event (victim leaves, install pushed, fetch returns) never falls in the cycle of an arrival.
- in both, the slow-tier and HBM3 data paths of more than one line at a time, and the top's crossbar.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample is a testbench case in ``test=counterexamples``.

.. list-table::
   :header-rows: 1

   * - name
     - model
     - failing case
     - rule now in the design
     - case
   * - CE-1
     - messages
     - Write A (miss), read A merged behind it and still waiting for a response credit, write A again: the read returned the second write's data.
     - A second write to an entry waits until the entry has installed.
     - ``case_merged_writes``
   * - CE-2
     - messages
     - A partner enters its reset only after the block has left its own. It keeps its old grant, and the block's counter, cleared by its reset, never gets credits back.
     - Every partner must be in reset at some time while the block is (integration notes). ``rst_n`` is long enough for a partner entry delay of 12 cycles.
     - ``case_late_partner_reset``
   * - CE-3
     - pipeline
     - Two misses to one set on consecutive cycles. The second reads its row before the first's new tag is in the write-back buffer, and its update erases that tag. A write hit followed by a hit to the same set loses the dirty bit the same way.
     - The compare stage merges the buffer, and a request waits when the one directly ahead changes its set beyond recency.
     - ``case_back_to_back_set``
   * - CE-4
     - pipeline
     - A read matches an entry in compare, and the entry retires before the read's update. The read merges into nothing and is never answered.
     - The update stage uses a match only if the entry is still line-pending for the line, else the request replays.
     - ``case_merge_at_retire``
   * - CE-5
     - pipeline
     - A displaced slot is read out of the macro while the write-back buffer holds a newer row, so the metadata line goes back without a new tag. The stale buffered row can later drain over the new line's row.
     - The read-out merges the buffer, and the install drops buffered copies of its rows.
     - ``case_displaced_row``

The counterexamples came from running the models against the plan as written and again after each rule was added. CE-2 came from a run in which ``rst_n`` could end before a partner had entered its own reset.

Checks of the models
~~~~~~~~~~~~~~~~~~~~

Each protection was removed from a copy of the model to see that the checker notices.

.. list-table::
   :header-rows: 1

   * - protection removed
     - model
     - result
   * - ``sender_ready`` before the initial grant
     - messages
     - fails: credits not conserved
   * - metadata fetch waits while its line is in the victim buffer (DR-5)
     - messages
     - fails: stale read
   * - metadata clear before enable (DR-9)
     - messages
     - fails: slow-tier read passes a write-back
   * - victim match (DR-3)
     - messages
     - passes (not reachable at one way and one entry)
   * - victim match (DR-3)
     - pipeline
     - fails: slow-tier read would pass the write-back
   * - pending-way mask (DR-6)
     - pipeline
     - fails: a pending line leaves its row
   * - same-set hazard (CE-3)
     - pipeline
     - fails: a miss on a line that the stale row no longer shows
   * - match revalidated at update (CE-4)
     - pipeline
     - fails: read of a retired entry
   * - read-out merged with the buffer (CE-5)
     - pipeline
     - fails: rows differ from the reference
   * - install drops buffered copies (CE-5)
     - pipeline
     - fails: a stale row drains over the new line's row
   * - head-of-line replay (decision 2)
     - pipeline
     - fails: requests to one line decided out of order
   * - no displacement while an entry is pending (decision 1)
     - both
     - passes

With the tag written at allocation, neither model shows a failure when a slot is displaced with a miss pending in one of its sets, because no later step writes the row without a lookup of its own.
The rule stays in the design as decided, but the models do not show that it is needed.
