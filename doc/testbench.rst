Testbench
=========

The testbench ``remap_engine_tb`` holds the whole block once, as ``dut``, and drives every port through a model of the partner behind it.
Expected outcomes come from the interface specification and from the reference model, the package ``remap_model``, which is untimed.
The slice is tested where it stands in the block, as ``u_slice_0`` to ``u_slice_7``, so the slice and the top share one bench and one set of runs.

The bench runs under Verilator (``--binary --timing``) from the root of the repository, once for each run below, and each run ends with ``BENCH PASS`` or ``BENCH FAIL``.
A run stops at its tenth error, and a watchdog ends it after 400,000 ``clk`` cycles.


Structure
---------

``clk`` runs at the period given by ``+period_ns`` (1.25 ns in every run), and ``axi_clk`` toggles on every rising edge of ``clk``, so its rising edges are aligned with those of ``clk``.
The bench changes the block's inputs on falling edges and samples its outputs on rising edges.
Each partner has its own reset, asserted with ``rst_n`` and released at an offset from it that a case can choose.

.. list-table::
   :header-rows: 1

   * - model
     - ports
     - what it checks
   * - ``mesh_agent`` (one per channel)
     - ``meshC_req_*``, ``meshC_rsp_*``
     - Sends requests in the order a case queues them, as fast as its credits allow. Fixes the expected outcome of each request when its first flit is at the pins. Checks every response against it, and checks that every request gets exactly one response with its id, flit formats, credit counts (at most 8 request credits, none before ``CONTROL.ENABLE`` is written) and the ``sender_ready`` rule.
   * - ``hbm_agent`` (one per channel)
     - ``hbmC_req_*``, ``hbmC_rsp_*``
     - HBM3 controller with a line memory. Completes requests to one address in order and returns read data after a random latency, so data of different addresses can come back out of order. Checks the address map, metadata record formats, that every data line written belongs to its set and slice, that no read finds a line not written since the core reset, tag reuse, flit formats and credits.
   * - ``slow_agent`` (one per port)
     - ``slowP_req_*``, ``slowP_rsp_*``
     - Slow tier holding every line written back. Completes requests to one line in order, with a random latency. Checks the port (line address bit 0), the tag, that a write-back carries data written to that line, flit formats and credits. A case can hold back the fills of chosen lines.
   * - AXI4-Lite master
     - ``axil_*``
     - One read and one write may be in progress at a time. Every answer is checked against the register model. A response that no access waits for is an error.

Tags of the lines that cases use carry a pattern in their upper bits, drawn from the run's seed, so tag compares are exercised on more than small numbers.
Data of every line names its slice and address in its first word, both for the slow tier's initial contents and for the data the bench writes, so a line seen at any port can be traced to the line it belongs to.


Reference model
---------------

``model/remap_model.sv`` gives:

- the address map (set, line address from tag and set, HBM3 data and metadata lines at each ``sets_log2``, slow-tier port);
- the metadata record format and the faults a written record can have;
- the slow tier's initial data of each line, as a function of slice and address;
- the expected data of every read: the last write to that line that arrived before it at the mesh pins, else what the slow tier holds (a core reset discards every write not yet written back);
- the register model: which accesses get SLVERR, and the values of ``CONTROL``, ``STATUS``, ``SETS_LOG2`` and ``CLEAR``.

The event counters are checked by the cases alone, over sequences whose outcome does not depend on timing.


Checks in every run
-------------------

- Every read returns the expected data, and every request gets exactly one response with its id.
- No link sends a flit without a credit, and no receiver grants more credits than its depth (8 on ``mesh_req`` and ``hbm_rsp``, 4 on ``slowP_rsp``).
- A credit pulsed while the partner shows ``sender_ready`` low, with the block out of reset, is an error.
- ``sender_ready`` never falls without a reset.
- Once ``rst_n`` has been low for 16 cycles, every ``valid``, ``credit`` and ``sender_ready`` output of the core domain is low until ``rst_n`` rises. Once ``axi_rst_n`` has been low for 16 ``axi_clk`` cycles, every AXI4-Lite ``ready`` and ``valid`` output is low.
- In the same window of ``rst_n``, the headers of ``meshC_rsp`` (``write``, ``last``, ``id``), ``hbmC_req`` and ``slowP_req`` (``write``, ``last``, address and tag) are zero.
- With ``rst_n`` high, the ``meshC_rsp`` header and the ``slowP_req`` address and tag change only in a cycle with ``valid`` high. The ``hbmC_req`` header also changes when a speculative read is loaded and then killed, which needs a mesh read in the slice, so it is held to the same rule only while its slice has no mesh request open.
- After a core reset, ``STATUS`` answers SLVERR until ``READY``, and ``READY`` comes no earlier than 256 cycles after ``rst_n`` rises.
- Bring-up follows the interface specification on all eight slices: ``SETS_LOG2``, ``CLEAR`` of 256 metadata lines (sets 0 to 1023, so every tag-cache slot can be displaced), wait for ``CLEAR_BUSY`` to fall, then ``CONTROL.ENABLE``. The HBM3 model must hold the 256 zero lines, and each slice must then grant its 8 mesh request credits.
- At the end, once idle, the mesh holds 8 request credits on each enabled slice, each HBM3 model 8 response credits and each slow-tier port 4.
- At the end, ``STATUS.IDLE`` is set on every ready slice. A miss-status entry, write-back or metadata transfer left behind shows nowhere else at the ports.

The header checks above hold the block to the values that the interface specification gives for its outputs between transfers, so that a lost reset or a wrong load enable on them shows at the pins.


Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - what is checked
   * - ``test=workload``
     - sustained read hits on slice 0
     - 64 lines are filled and read once more, then 1,200 reads cycle over them with every credit returned at once. The rate is taken between the 100th and the 1,100th response, and no read may miss or mispredict. Eight reads, each alone with all queues empty, give the issue latency. Then every slice takes a write hit in a stream of 48 read hits (below).
   * - ``test=random,seed=1``
     - random traffic, ``sets_log2`` 15
     - 400 reads and writes a slice on all eight slices, over 20 sets and six tags a set. Sets 0 to 7 share tag-cache slots with sets 512 to 519. A quarter of the requests repeat the previous line, which gives hits and merges. Random latencies and credit delays on every partner, HBM3 and slow-tier request credits held now and then, and the HBM3 models and the mesh granting a random depth (4 to 16 and 2 to 16 credits). Each slice must count hits, misses, tag-cache misses and write-backs.
   * - ``test=random,seed=2,sets_log2=spread``
     - random traffic, slice c at ``sets_log2`` 15 + c
     - As above, at every ``sets_log2`` from 15 to 22.
   * - ``test=review_ordering,seed=3``
     - DR-1, DR-3, DR-4, DR-6, DR-7, second review cases 1 and 2, miss-status entries one by one
     - Every slice runs all seven cases, each slice starting at another. See the review table below. Then every slice takes each of its 12 miss-status entries in turn (below).
   * - ``test=review_tags,seed=4,sets_log2=spread``
     - DR-2, DR-5, DR-8, miss bursts
     - Every slice runs DR-2, DR-5 and DR-8, then takes 24 read misses and 24 write misses back to back, more than the miss-status table holds, and reads every line again. Two reads that mispredict in consecutive cycles, in two predictor rows, must leave both rows trained. Eight read misses on one tag bank in consecutive cycles must leave every new tag in its row, so reading them again adds no miss. Then every one of the 128 tag-cache slots is displaced while its metadata line is dirty, after a request to another slot, and the written line must come back with its data. Fetched back and only hit, the slot is displaced once more and must write no metadata. Last, the write-back backlog (below). See the review table below.
   * - ``test=config,seed=5``
     - register map, configuration refusals, counters, ``STATUS.IDLE``, bridge alternation, ``axi_rst_n`` under traffic (DR-10), ``rst_n`` under traffic (DR-9)
     - Bit 11, unlisted offsets, writes to read-only registers, a partial ``wstrb`` and ``SETS_LOG2`` outside 15 to 22 get SLVERR and change nothing. Every value from 15 to 22 is taken. A clear in progress refuses ``SETS_LOG2``, ``CLEAR`` and ``ENABLE`` (HBM3 credits are held meanwhile, so the clear also waits for credits). On every slice, counters over a quiet sequence: two hits, the misses, one write-back when a dirty line leaves its set, two metadata fetches for two sets sharing a slot. After hits in a known order, a miss must push out the least recent line and no other. A metadata line fetched again and then only hit must not be written back when it is displaced once more. With a read and a write always waiting, the bridge alternates.
   * - ``test=core_reset,seed=6``
     - ``rst_n`` alone
     - Twice in mid-traffic at a random length of 16 to 48 cycles, with an access in the first ``axi_clk`` cycle after it (SLVERR, and it must complete). Reads during a long core reset get SLVERR. A register read at every ``clk`` offset from 12 cycles before to 23 cycles after its address handshake, and a write at every third offset: each must complete, an OKAY read must carry the value from before the reset, an OKAY later than 24 cycles after ``rst_n`` fell is an error, and some must be refused. A read and a write pending when a core reset of 640 cycles starts must be answered with SLVERR before ``rst_n`` rises. Traffic after a final bring-up.
   * - ``test=axi_reset,seed=7,sets_log2=spread``
     - ``axi_rst_n`` alone
     - In mid-traffic, with register reads before and after, and a read in the first cycle after it ends. Then ``axi_rst_n`` asserted in each ``axi_clk`` cycle of a register read and of a register write, one transfer for each offset, each followed at once by a read of another slice's ``SETS_LOG2``, which must return that slice's value (the slices hold different values, so a stale response shows).
   * - ``test=both_resets,seed=8,...``
     - both resets, from random register and memory contents
     - The run starts from random values in every register, memory and bench variable (``+verilator+rand+reset+2``). Both resets are held together for 32 ``axi_clk`` cycles from time zero. First hits on every slice after bring-up (DR-12). Then in mid-traffic both at their own minimum lengths from the same edge, and once more with ``rst_n`` falling in a random cycle of ``axi_rst_n``.
   * - ``test=credits,seed=9``
     - second review case 3, DR-11, a victim read with no request credit
     - Four core resets of 64 cycles in which the mesh, HBM3 and slow-tier models leave reset at different offsets from ``rst_n`` (20 cycles before it, and 5 to 60 cycles after). After each bring-up every partner must hold exactly its credits, a first miss on every slice must complete, and a stream of hits on slice 0 must reach 25.6 GB/s. Last, every slice uses up its 16 HBM3 request credits on write hits while the HBM3 model holds them back, and then takes a read miss whose victim is dirty. The victim read must wait and go out once the credits return, and every line is read back.
   * - ``test=counterexamples,seed=10``
     - protocol model counterexamples CE-1 to CE-5
     - Every slice runs the cases of CE-1, CE-3, CE-4 and CE-5, each slice starting at another, with the slow-tier latency fixed at 40 cycles. Each also takes twelve missing lines, each read three times, written and read again, while the mesh holds back response credits until long after the fills. Then CE-2 on all slices. See the table of counterexamples below.
   * - ``test=recency_and_cut_messages,seed=11``
     - recency order in metadata write-backs, a read response and a write cut by a partner's reset
     - Directed hits on slice 0, each followed by a read that displaces the set's metadata line, whose write-back must carry the expected order. Then an HBM3 read response cut between its beats and a mesh write cut between its flits, each by a core reset. See below.


Miss-status entries and the write-back queue
--------------------------------------------

The table takes the lowest free entry, so a case lands in entry k when entries 0 to k-1 are busy.
Write misses that evict dirty lines keep them busy, because the HBM3 model answers their victim reads only after 2,000 cycles.
Held fills cannot do this, since a slice has one slow-tier read outstanding and a held fill stops every later read of the slice.
In each entry the sweep runs:

- a read miss whose install must wait, because write hits to another set of its tag-cache slot have used up the HBM3 request credits, and then a read miss in a third set of the slot. The entry keeps its fill line until the install has read it, so the second miss must take another entry and another line. Both lines are read back after the sweep;
- four merged reads of a missing line, a merged write and a read behind it, which must return the write's data;
- a miss that evicts a dirty line, with a read of that line one cycle behind, which must wait for the write-back;
- 21 rounds of a read miss with a merged write and a read, one more than the 20 second fill lines, so a line not returned to the pool ends in a write that waits for ever.

The write-back backlog holds the slow tier's request credits while every slice evicts 17 dirty lines on port 0.
The first write-backs stop in the crossbar, the rest wait in the slice until the credits return 250 cycles later, and ``WRITEBACKS`` must then count all 17.
The queue and the table hold 12, and each round moves the queue's pointers on by 17, that is five places, so in 12 rounds the queue is full once at each of its 12 places.
The lines evicted in the first and last rounds are read back from the slow tier.


Write acknowledgement in a stream of hits
-----------------------------------------

The mesh response register is shared round-robin between HBM3 read data, merged reads from the fill buffer and write acknowledgements.
At the end of the workload run every slice fills 16 lines and reads them once more, with a 17th line written once.
It then reads the 16 lines in a stream of 48, with a write hit to the 17th line after the 16th read.
The HBM3 latency is fixed at 12 cycles and every credit is returned at once, so read data is always waiting for the response register.
The write is acknowledged when it commits, before any later read can have its data back from HBM3.
Its acknowledgement must therefore leave before the data of every read that reached the pins after the write.
With a fixed priority for read data, the rest of the stream would pass it.


Recency order and cut messages
------------------------------

The run ``recency_and_cut_messages`` uses slice 0 at ``sets_log2`` 15 and the exact line addresses below, without the tag pattern.
To fill a set, the case reads tags 1 to 4 of it one at a time, each a miss that waits for its response.
Tag 1 then sits in way 3 and tag 4 in way 0, and the recency order is index 0, (0, 1, 2, 3).

The record of set s is read from the HBM3 write of its metadata line ``(4 << 15) | s/4`` when a read of set s + 512 displaces the line.
Its recency order (interface specification, Metadata line format) must be the one in the table.

.. list-table::
   :header-rows: 1

   * - sets
     - requests after the fill
     - order written
   * - 40
     - read hits of lines 0x8028 (tag 1, way 3) and 0x10028 (tag 2, way 2) at the mesh pins in consecutive cycles
     - 16, (2, 3, 0, 1)
   * - 52
     - metadata line 13 displaced by a read of set 564, then a read of tag 1, which waits for the fetch, and a write of tag 2 five cycles behind it
     - 16, (2, 3, 0, 1)
   * - 0, 2, 4, 6
     - read hits of tag 1 (way 3) in the four sets, one a cycle, which are rows 0 to 3 of tag bank 0
     - 18, (3, 0, 1, 2) in each
   * - 56
     - metadata line 14 displaced by a read of set 568 (written with order 0), then a read hit of tag 1 after the fetch, which changes only the recency order
     - 18, and line 14 must be written back

The case checks the arrival cycles at the mesh pins, because the orders above hold only for that timing.

Two messages are then cut by a partner entering its reset, each followed by a core reset of 16 cycles and a bring-up:

- HBM3 read response. Slice 0 reads line 0x91a0007 (set 7), which hits. In the cycle after beat 0 of its response is on ``hbm0_rsp``, ``rst_n`` falls and the HBM3 model enters its reset, so beat 1 never comes. The mesh model enters its reset 12 cycles after the fall. Until then ``mesh0_rsp`` may carry no response to the read, or one with the line's data in both beats.
- Mesh write. Slice 0 writes line 0x91a000b (set 11), which hits. The mesh model enters its reset between the two flits, so beat 1 never comes, and ``rst_n`` falls three cycles later. The HBM3 model enters its reset 12 cycles after the fall. No HBM3 write to a way of set 11 may carry data other than the line that the mesh sent, and no write at all is correct.

Six other lines are read twice before the read, and written before the write, so the HBM3 response queue and the write-data queue hold no copy of the line that is cut.
The integration notes bound a partner's reset entry only from above, so the mesh model may enter its reset before ``rst_n`` falls.
We chose the lead of three cycles so that a slice that started the HBM3 write on beat 0 alone would still send it before its outputs are reset.
A write hit's beat 1 is on the HBM3 pins seven cycles after its beat 0 is at the mesh pins, and the outputs take their reset values at the fifth edge after the fall.


Review coverage
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - run and case
     - what the case does
   * - DR-1
     - ``review_ordering``, ``case_dr1``
     - A write hit with reads of the same line and of another set in the same bank right behind it, then the line is pushed out of its set and read back from the slow tier. Three predicted hits to sets 8, 10 and 12, two cycles apart, must each reach the HBM3 pins within 4 cycles.
   * - DR-2
     - ``review_tags``, ``case_dr2``
     - Two lines of one set that share a predictor entry (bits n and n + 12 flipped). Eight alternating quiet reads must count 8 mispredicts. 400 alternating reads must send exactly 400 data reads to HBM3 and reach 25.6 GB/s.
   * - DR-3
     - ``review_ordering``, ``case_dr3``
     - Four dirty lines in a set, the first least recent. A miss in the set with a read of that line one cycle behind it. At least one write-back must be counted. A second round uses tags with their upper bits inverted.
   * - DR-4
     - ``review_ordering``, ``case_dr4``
     - Read, write, read of one line back to back during its fill, three misses counted. The line is later pushed out and read back.
   * - DR-5
     - ``review_tags``, ``case_dr5``
     - A clean line of set 48, its metadata line made dirty by a write to set 49, then a read of set 560 (same tag-cache slot) with a write hit to the clean line 1, 3, 6, 10, 20 and 40 cycles behind it. The line is then pushed out of its set and read back from the slow tier. Also a read of set 48 right after the displacing read, so its metadata is fetched while the old copy may still be leaving.
   * - DR-6
     - ``review_ordering``, ``case_dr6``
     - Fills held in the slow tier while hits move the pending way to least recent, then a second miss in the set, then all four ways pending and a fifth miss, which must wait and complete once the fills are released. A write merged into each of the first two misses makes the pending lines dirty, so a victim taken from a pending way would be written back under the wrong line. Every line is read again after the set is emptied.
   * - DR-7
     - ``review_ordering``, ``case_dr7``
     - HBM3 request credits held and used up by eight write hits, then a write hit and a mispredicted read of the same line. The read must return the write's data. Then six write misses that evict dirty lines with the credits held, so the sixth victim read takes the last credit and its write waits for two more.
   * - DR-8
     - ``review_tags``, ``case_dr8``
     - On each slice at its own ``sets_log2`` (15 to 22), lines 0, 2^n, 2^39 and 2^39 + 2^n of set 0 are written, read, pushed out and read again.
   * - DR-9
     - ``config``, last part
     - ``rst_n`` under traffic. Reset values, no mesh credits before ``ENABLE``, and reads after bring-up return what the slow tier holds (dirty lines are lost).
   * - DR-10
     - ``config``, ``axi_reset``, ``core_reset``
     - ``axi_rst_n`` under traffic leaves ``SETS_LOG2``, ``CONTROL`` and the counters. Accesses cut by either reset at every offset never hang and never see a stale answer.
   * - DR-11
     - ``credits``
     - First misses on every slice after each reset, partners out of step.
   * - DR-12
     - ``both_resets``
     - First hits after a reset from random contents. The four-state check after reset is not part of this bench.
   * - DR-13, DR-14
     - none
     - Layout findings, covered by the floorplan and timing runs.
   * - second review 1
     - ``review_ordering``, ``case_pending_miss_row``
     - The fill of A held, A's victim dirty, then a read of a set sharing A's tag-cache slot, a write to A, a read of the victim and of A. A's write is then checked after A leaves its set.
   * - second review 2
     - ``review_ordering``, ``case_replay_order``
     - A read and a write of one line right behind it while its set misses in the tag cache, both orders. Five reads of a line with its fill held, then a write and a read of it.
   * - second review 3
     - ``credits``
     - See the run above.
   * - second review 4
     - ``core_reset``
     - See the run above.
   * - second review 5
     - ``config``, ``enabled_refusals``
     - After enable, ``SETS_LOG2``, ``CLEAR`` and ``CONTROL`` = 0 get SLVERR and ``ENABLE`` stays set until the next core reset.
   * - second review 6
     - none
     - Port timing reference, covered by the constraints and the timing sign-off.


Protocol model counterexamples
------------------------------

.. list-table::
   :header-rows: 1

   * - counterexample
     - case
     - what the case does
   * - CE-1
     - ``case_merged_writes``
     - The mesh holds back response credits while a write, a read and a second write reach one pending miss (a write miss waiting for a slow HBM3 read of its dirty victim, and a read miss with its fill held). The read must return the first write's data and a later read the second's.
   * - CE-2
     - ``case_late_partner_reset`` (all slices)
     - In mid-traffic, ``rst_n`` at its minimum length with the mesh, HBM3 and slow-tier models entering their resets 2 to 12 cycles after it and leaving 2 cycles before to 30 cycles after it. After bring-up every link holds exactly its credits, first misses complete and hits on slice 0 reach 25.6 GB/s.
   * - CE-3
     - ``case_back_to_back_set``
     - Two misses to one set on consecutive cycles, then both lines read again, which must add no miss. A write hit and a read hit of another line of the set on the next cycle, then the written line pushed out and read back from the slow tier.
   * - CE-4
     - ``case_merge_at_retire``
     - With a fixed slow-tier latency, a second read of a missing line sent at each of 13 cycles around the time its first read is answered. Every read is answered once with the line's data.
   * - CE-5
     - ``case_displaced_row``
     - A line filled, then 0, 1 or 2 cycles after its answer a read of a set sharing its tag-cache slot, then both lines read again. The two reads again must add no miss.


Figures
-------

The workload run prints two figures:

- ``hit_gbps``: 64 bytes times the read responses completed between the 100th and the 1,100th response of the stream, over that time in ns.
- ``hit_issue_cycles``: the largest number of ``clk`` cycles, over eight reads of trained lines sent alone, between the cycle a read is at the mesh request pins and the cycle its data read is at the HBM3 request pins.

The workload run prints both figures and then fails if the rate is below 25.6 GB/s or the latency above 4 cycles, so a failing run still shows its figures in its log.
It also fails if a read of the stream misses or mispredicts, since every line was read once after its fill.
The credits and DR-2 cases also fail below 25.6 GB/s, and DR-1 above 4 cycles.

``scripts/workload_figures.py`` reads the figures from the workload run's log and holds each against the ``[[goal]]`` bounds of the limits files (``bench_hit_gbps`` at least 25.6, ``bench_hit_issue_cycles`` at most 4).
It fails on a miss, on a bound with no figure, on a figure with no bound and on a ``FIGURE`` line that it cannot read.
``make workload-figures`` runs the bench into ``build/verif/workload`` when the RTL or the bench has changed, or reads the run given as ``WORKLOAD_RUN=FOLDER``.
On ``build/verif/function_top`` it gives 25.6 GB/s and 3 cycles, and on a copy of that log with the rate changed to 24.90 it fails.


Running it
----------

``signoff run signoff/remap_engine.toml --only design,bench`` builds and runs the bench for the top, and ``signoff run signoff/remap_slice.toml --only design,bench`` for the slice.
One run can be repeated with the command in the ``.cmd`` file beside its log.
CI runs ``--only lock,design,bench,mutants,coverage`` at both levels side by side with ``-j 7`` each.
In the CI run below (commit ``1373384``, on a 15-core machine shared with other jobs), the slice took 1,579 s and the top 1,550 s.
Most of it is Verilator elaborating the RTL, once for the bench, once for coverage and once for the mutants at each level, while the runs simulate in 21.2 s (slice) and 24.7 s (top) together, against the 40 s that the sign-off command allows.


Mutants and coverage
--------------------

The figures come from the RTL of ``1a00b6f``: the mutants from the CI run of commit ``b96e700`` (``signoff run signoff/remap_slice.toml -j 6 --only lock,design,bench,mutants,coverage --out build/ci/function_slice`` and the same run of ``signoff/remap_engine.toml`` into ``build/ci/function_top``), the lines and branches from ``--only design,bench,coverage`` runs of both levels with the victim read of the ``credits`` run added. Without that case the branch at ``rtl/hbm_scheduler.sv`` line 289 that lets a victim read wait for a request credit went uncovered (360 of 361 and 482 of 483 in the CI run of ``b96e700``).

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all modules (bar 26 of 30)
     - mutants, control logic (bar 14 of 20)
     - lines
     - branches
   * - ``remap_slice``
     - 30 of 30
     - 19 of 20
     - 900 of 900
     - 361 of 361
   * - ``remap_engine``
     - 29 of 30
     - 18 of 20
     - 1,196 of 1,196
     - 483 of 483

Before the header checks, the held install and the write hit in a stream of hits were added, the same draw left the top at 28 of 30 and 17 of 20 and the slice at 29 of 30 and 17 of 20 (CI run of commit ``c59dbdd`` and the whole runs of signoff_02 and signoff_01).
These mutants were caught by the new cases, some of them in a draw of a draft crossbar whose mutants of the slices were the same:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - caught by
   * - top 102 (control)
     - slice 6's response turn held at its reset value, so HBM3 read data always goes first
     - the write hit in a stream of hits (``workload``)
   * - slice 31
     - ``install_done`` of entry 6 inverted where it is stored and read, so it toggles and the entry can retire before its install has read the fill line
     - the held install in the entry sweep (``review_ordering``), where the next miss overwrites the line and the install writes another set's data to HBM3
   * - slice 101 (control)
     - ``hbm_req_tag`` loaded in every cycle
     - the HBM3 header check (first in ``workload``)
   * - slice 105 (control)
     - ``mesh_rsp_last`` keeps its value through a core reset
     - the reset value of the mesh response header (first in ``workload``)

   * - top 8
     - ``slow0_req_tag`` resets to 2
     - the slow-tier header's reset value (first in ``workload``)

A copy of ``rtl/slow_port_engine.sv`` with the reset value of ``req_tag`` changed to 2 fails every run on the slow-tier header check.

The survivors left change no output, or need more than the block holds:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why no case catches it
   * - top 1
     - entry 2 of slice 7 never returns second fill line 13
     - An entry holds at most one second line, and lines are taken lowest free first. With 12 entries at most 12 lines are taken at once, so lines 12 to 19 are never used.
   * - top 92 (control)
     - in slice 4 every lookup made while a slot is in transit is taken as one of that slot
     - The request that displaced the slot is the oldest uncommitted one and replays until the install, and the slot in transit is its own. A younger lookup is cancelled by that replay in the update stage, and no speculative read is loaded while the update stage holds a request that must wait, so its result reaches nothing.
   * - top 94 (control)
     - bit 31 of slice 1's ``WRITEBACKS`` never sets
     - It needs 2^31 write-backs.
   * - slice 98 (control)
     - word 3 of the miss-link receiver's first beat register also taken from the last flit of beat 1
     - Beat 0 has left for the fill buffer by then, because fill beats come second at its port, and the next fill writes word 3 again before that register is full.

For top 1, the transit mutant (top 92) and slice 98 (then numbered 96) we also ran every run on the drawn mutant with a scratch copy of the bench that folds every output in every cycle into one hash, on the draft crossbar's draw.
The hashes were those of the unmutated design in every run, so the bench's traffic does not reach these changes either.
Under the bench as it was before the new cases, the response-turn mutant changed the hash of six runs and slice 31 of two.


Four-state check
----------------

``make xcheck`` runs ``scripts/xcheck.sh``, which builds the top with Icarus and the bench ``tests/xcheck_tb.sv``.
The partners stay idle, and every ``valid``, ``ready``, ``credit``, ``sender_ready``, ``write``, ``last`` and AXI4-Lite response output is sampled at each falling edge of ``clk`` for 1,000 cycles after both resets end.
The bench runs twice:

- The reset synchronizers and the distribution tree start unknown, and both resets are held for exactly their minimum lengths.
- The synchronizers and the tree start asserted (``+reset_tree=asserted``), so that no flop is ever clocked with an unknown reset. The leaves then see three more cycles of core reset than in the first run.

The second run is there because an unknown reset leaf makes Icarus take the ``else`` branch of ``if (!rst_n)``.
A flop whose own reset is missing is then loaded during the first cycles, for example through the ``default`` arm of a case on an unknown state, and comes out of reset known.
A copy of ``rtl/response_router.sv`` without the reset of ``mesh_rsp_last`` passes the first run for that reason and fails the second.

``make script-tests`` makes two such copies in its build folder and expects the check to fail on each:

.. list-table::
   :header-rows: 1

   * - reset taken out
     - first run
     - second run
   * - ``mesh_rsp_last`` in ``rtl/response_router.sv``
     - passes
     - ``XCHECK FAIL: 8 control outputs unknown after reset``
   * - first ``bvalid <= 1'b0`` in ``rtl/axil_registers.sv``
     - ``XCHECK unknown axil_bvalid in 1000 cycles``
     - ``XCHECK unknown axil_bvalid in 1000 cycles``

The design passes both runs in ``make script-tests``.
Two kinds of missing reset stay unseen: on a flop that is loaded with known values while the leaves are asserted, which the length of the reset makes harmless, and on a flop that reaches no control output.


What is not checked
-------------------

- The outcome counters are not compared with a model over random traffic, only for being nonzero there, because a request that waits and replays may count as a hit or a miss depending on timing.
- Way placement and the recency order are read from metadata write-backs only in ``recency_and_cut_messages``, after directed hits on a few sets. Elsewhere replacement is checked only through which line a miss pushes out of a full set after quiet hits (least recent first), not under traffic or with ways pending.
- Merges are caused on purpose (requests repeating a line, fills held), but the ports cannot show that a request merged rather than hit after the fill, except through ``MISSES`` in DR-4.
- The reset windows start 16 cycles after a reset is asserted, so an output that stays high for up to 16 cycles into a reset is not caught.
- Of the outputs between transfers, the slow-tier ``write`` and ``last`` are checked only in reset, and no data field, no AXI4-Lite response field and nothing on the miss and ``cfg`` links inside the block is checked.
- While ``rst_n`` is low, before the block's own reset has surely acted, a message cut short, a slow-tier request for a line whose slice was reset, and a metadata record naming such a line are accepted without an error. The exceptions are the cut read response and the cut write of ``recency_and_cut_messages``.
- Scan shift and the four-state check are separate scripts.
- The entry sweep reaches each entry through the lowest-free-first rule and the ports alone, so a change of that rule in the RTL would leave the sweep on fewer entries without failing it.

Fills of slice 0 and its next read
----------------------------------

A slice's fill slot at the crossbar is freed when the fill's last flit leaves the slot, and the flit then still has to pass the slice's link stages.
A freed slot reaches the slow-tier pins in three cycles (the ``reserved`` flop, the engine's ``READ`` state and the request register).
Slice 0 has three link stages, so its next read can be at a slow-tier port in the same cycle as the last flit of its previous fill is at ``miss_rsp``.
For slices 1 to 7 the fill always reaches the slice first.

A testbench that keeps a slice's read open until its fill has reached the slice will report a second read on slice 0.
If it then pairs every fill with the latest read, it will also report wrong data for each later fill of that slice and an unasked fill at the end.
These are not design errors.
The specification reserves the slot until the fill's last flit has been sent, not until it arrives, and the slow tier never holds more than one read of a slice.
A testbench should pair a slice's fills with its reads in issue order and check the rule at the slow-tier pins, where a read is open from its request to its last response beat.

We saw this with a crossbar-only testbench outside this bench, with slice models on the miss links and slow-tier models on both ports.
With 20 reads streamed on slice 0 and a slow-tier latency of 30 cycles, it reported 21 errors on ``miss_crossbar`` as it stands.
Its cycle log shows the slot sending its last flit in cycle 80, the flit at slice 0's pins in cycle 83 and the next read at port 1 in cycle 83, 14 cycles after the slow tier's last beat for the previous read.
The bench's port and slice checks run in separate processes on the same edge and share one flag, so the simulator's order decides a tie.
With fills paired in issue order and the rule checked at the slow-tier pins, the same testbench passed streamed reads and write-backs on every slice, the isolated messages and 66 random runs (11 seeds, slow-tier latencies of 2, 30 and 60 cycles, 2 or 8 request credits).
On a copy of ``slow_port_engine`` that ignores ``reserved``, it reported a second read at once.
