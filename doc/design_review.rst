Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
They worked concrete cases through it and recomputed its budgets, and every finding below comes with the case that fails.
A second review of the plan, and the protocol models, added the later rows.

Severity is high for wrong data, a lost write, a hang or a missed sign-off target, medium for a missed performance target, and low for the rest.
Run and case names are those of the testbench (``test=...`` runs, ``case_...`` cases).


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A write hit writes its tag row back while a lookup two behind reads the same single-port bank. A read of the same line right after it drops the dirty bit, so the write never reaches DDR5. Reads to sets s, s+2, s+4 miss the four-cycle latency.
     - high
     - Two-row write-back buffer per bank and for the predictor, searched by every lookup and drained in idle cycles. Lookups stall only when it is full.
     - ``test=review_ordering``, ``case_dr1``; ``case_back_to_back_set``
   * - DR-2
     - Wrong-way speculative reads use response-link time. One mispredict in four gives 20.5 GB/s, alternating aliased lines 12.8 GB/s.
     - medium
     - The compare result is registered and gates the speculative read's valid, so a wrong read never leaves. The hit is reissued in cycle 4.
     - ``test=review_tags``, ``case_dr2``; ``test=workload``
   * - DR-3
     - A read of a dirty victim right behind the miss that evicts it misses, and its slow-tier read passes the victim's write-back. Stale data is returned and installed clean.
     - high
     - Every lookup matches the victim line of every entry, including one allocated in the same cycle, until the write-back has left.
     - ``test=review_ordering``, ``case_dr3``; pipeline model
   * - DR-4
     - Read, write and read of one line merged during its fill. One fill line either loses the write or serves the write's data to the first read.
     - high
     - A merged write takes a second fill line. Reads ahead of it get the fill, reads behind it the write's data, and the line is installed dirty.
     - ``test=review_ordering``, ``case_dr4``
   * - DR-5
     - A dirty metadata line stays valid in the tag cache for 60 to 100 cycles after being displaced. A write hit in that window sets a dirty bit that is then lost.
     - high
     - The slot is in transit from read-out, and lookups of it replay. The fetch of a line cannot pass its own write-back.
     - ``test=review_tags``, ``case_dr5``; message model
   * - DR-6
     - A second miss in a set picks the way whose fill is still pending. The second victim read returns the wrong data, which goes to DDR5 under the first line's address.
     - high
     - Mask of pending ways from the lookup. The victim is chosen outside it, and a miss waits when all four ways are pending.
     - ``test=review_ordering``, ``case_dr6``; pipeline model
   * - DR-7
     - A mispredict reissue with top priority passes an older queued write to the same line while HBM3 credits are held, and returns stale data.
     - high
     - One HBM3 queue in decision order. The speculative read and its reissue need an empty queue.
     - ``test=review_ordering``, ``case_dr7``
   * - DR-8
     - With the tag fixed at bits [39:22], smaller ``sets_log2`` values alias lines (0x0 and 0x100000 at 20), and the HBM3 map runs past a smaller part.
     - high
     - Tag ``addr[39:n]`` in a 25-bit field, n from 15 to 22, HBM3 map packed by n.
     - ``test=review_tags``, ``case_dr8``; ``test=random,seed=2,sets_log2=spread``
   * - DR-9
     - A core reset drops dirty tag-cache rows and the slice reopens on stale metadata, so a read returns another line's data. A full clear takes 2.6 ms, not the 256-cycle sweep.
     - high
     - A core reset discards the fast tier. The slice stays closed until software sets ``SETS_LOG2``, clears the sets it uses and sets ``ENABLE``.
     - ``test=config`` (core reset under traffic, bring-up again); message model
   * - DR-10
     - ``axi_rst_n`` alone changed ``sets_log2`` under traffic. A core reset during a register read left RVALID low for ever. A short ``axi_rst_n`` matched a stale response to the next read.
     - high
     - Configuration and counters in the core domain, only the handshake in the AXI domain. SLVERR for a slice in reset or not ready. ``axi_rst_n`` outlasts the ``cfg`` round trip.
     - ``test=config``; ``test=core_reset``; ``test=axi_reset``
   * - DR-11
     - A reset drops flits inside the slice while the partner keeps its credits, and a fresh grant then overflows the receiver. Reset reaching the crossbar four cycles before slice 0 loses slice 0's grants and deadlocks its first miss.
     - high
     - One credit rule for every link. Reset distributed with equal depth. Partners reset with ``rst_n``.
     - ``test=credits``; message model
   * - DR-12
     - The four-state check fails on the first hit, because the predictor is never written and the kit's macro models OR writes and drive X when idle.
     - high
     - Predictor cleared in the sweep. Macro models that replace a word on write, and macro outputs used only in the cycle after a read.
     - ``test=both_resets`` (first hits from a random start); ``scripts/xcheck.sh`` (four-state check)
   * - DR-13
     - A clock spine from east to west puts slice 0's clock 400 to 535 ps after slice 7's at SS, against 62.5 ps allowed between port registers. One abstract cannot take a different arrival per copy.
     - high
     - Clock pins at the middle of the south edge and an H-tree with equal branches to the slices. Channel and crossbar flops at matched depth.
     - the port-register skew check of the top's sign-off run (top route 4: 316 ps at SS, failed, on the first pass's tree); on the new floorplan the H-tree of top clock tree 10 matches the slices' register means within 3.4 ps at SS on placement parasitics (runs/top_12_east_region.rst). Open until a routed top passes it
   * - DR-14
     - The planned macros do not fit 133 x 148 um, and the cell budget left out hold buffers on the 846 macro inputs, scan and port buffers. The top needs about 21,000 cells, and its crossbar core does not fit a 12 um channel.
     - high
     - Macro arrangement around a central column, slice sized from placed counts, ``MISS_ENTRIES`` set on the placed count, crossbar core spread over the east channel and strips.
     - slice placement runs 2 and 3 (``runs/``), ``scripts/check_floorplan.py`` in CI; the slice's outline is now sized from the finished area (DR-18). The crossbar core moved from the east channel and strips to the east region (DR-15); the top's sign-off size check passes (top route 4)


Lesser faults
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The stock adder map names HAxp5, which slips past DONT_USE.
     - high
     - Not used. HAxp5 is on the DONT_USE list as well.
     - ``scripts/cell_report.py`` on every netlist
   * - L-2
     - The drop along a slice's M5 straps between the top's vias was counted at neither level.
     - high
     - The slice's IR check is fed only where the top's vias land, every 10.8 um along each strap (``signoff/remap_slice_feeds.toml``, written from the top's grid by ``scripts/slice_feed_points.tcl``).
     - the slice's sign-off power and IR checks on slice 13 fed at those 464 points a net: 0.33% (2.28 mV), against 0.31% fed over the whole pins in its whole sign-off run; ``make slice-feeds-check`` holds the list to the built top's grid and fails on a changed point
   * - L-3
     - LRU-only updates dirtied metadata lines, so almost every tag-cache miss wrote back.
     - medium
     - Reversed at ``1a00b6f``: every row change, a recency change included, marks the slot dirty, because an order kept only in the tag cache is lost when the slot is displaced, and the requirements ask for the LRU to be written back with the metadata. Hits on a set's most recent way change nothing and leave the slot clean. The extra write-backs are accepted.
     - ``test=recency_and_cut_messages`` (set 56, a recency change in a clean slot must be written back); the number of metadata write-backs is not measured
   * - L-4
     - The shift mode, the chains' clock domains and the reset after scan were not stated.
     - low
     - Both clocks in phase at 10 ns in ``shift``, chains never mix domains, a core reset follows shift.
     - shift-mode SDC; ``scripts/scan_shift_check.py``; ``test=both_resets`` (random start state)
   * - L-5
     - The strip ends leave only about 20 um of west edge for the top's scan ports.
     - low
     - Scan ports on the west edge in a 12 um end channel, since moved beside the logic each chain threads (DR-17): a slice's chain on the south edge beside it, the top's chains on the east edge.
     - ``scripts/check_floorplan.py`` (pin sides)
   * - L-6
     - One slice's slow unpacking could block another slice's fill, and a fifth merged read had no rule.
     - medium
     - Per-slice fill slots at the crossbar. A fifth merged read waits.
     - ``test=random,seed=1``; ``case_replay_order`` (five reads of one line)
   * - L-7
     - Mesh response back-pressure on HBM3 read data needs a response buffer sized for the mesh credit round trip.
     - medium
     - HBM3 response queue of 8 entries behind the 8 response credits.
     - ``test=random`` runs (random mesh credit delays)
   * - L-8
     - Slow-port responses went straight into the unpack buffers across the crossbar.
     - low
     - Every slow-tier input is registered before use.
     - top placement timing; not clean yet
   * - L-9
     - The top's 2% IR share depends on where its feed points are.
     - medium
     - The integration notes ask for feeds along the whole strip.
     - the top's sign-off IR check, which feeds every M9 pin: top route 4, on the first pass's grid, read 30.6% on VSS (failed, ``signoff/pending``); open until a sign-off run of a routed top on the current floorplan


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - A miss is still pending when its set's row leaves the tag cache, so the write or the new tag is lost.
     - high
     - New tag written at allocation, and no displacement while an entry is pending in the slot's sets.
     - ``test=review_ordering``, ``case_pending_miss_row``; pipeline model
   * - S-2
     - A request waiting for replay is overtaken by a younger request to the same line.
     - high
     - A waiting request holds the lookup stage, and every younger one waits behind it.
     - ``test=review_ordering``, ``case_replay_order``; pipeline model
   * - S-3
     - Initial credits are lost when the two ends of a link leave reset at different times.
     - high
     - ``sender_ready`` on every external link. Grants only after the receiver's own reset and with ``sender_ready`` high.
     - ``test=credits``; message model
   * - S-4
     - A core reset alone drops an accepted AXI4-Lite access, and the master hangs.
     - high
     - ``rst_n`` clears only the core side of the bridge, and the access completes with SLVERR.
     - ``test=core_reset``
   * - S-5
     - Reconfiguring a slice after use leaves valid rows of the old configuration in the tag cache.
     - high
     - ``ENABLE`` is sticky until a core reset. ``SETS_LOG2`` and ``CLEAR`` are refused after the first enable.
     - ``test=config``, ``enabled_refusals``
   * - S-6
     - Port delays had no stated reference to the block's clock insertion delay.
     - high
     - Budgets count from the mean clock arrival at the port registers. The integration notes give the insertion delay per corner and the window for the neighbours' clocks.
     - constraints (``at_mean_arrival`` in both functional SDCs); the slice's port budgets pass in slice 13's whole sign-off run on its built tree (runs/signoff_07_slice13.rst); the top's wait for a sign-off run of a routed top on the current floorplan


Review of the revised floorplan
-------------------------------

The first full pass showed that the top's crossbar core did not fit the east channel and strips, and that the slice finished above its utilization target.
The revised floorplan, power and clock sections of the plan were reviewed again with the pass's measured figures.
Every row is open until the run that covers it has been made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The 70 um east region is measured as a 70 um end channel against the 12 um limit on top channels. A 12 um east channel holds about 1,400 um2 of cells at 60%, against about 7,800 um2 of crossbar core and buffers, and its M4 and M6 tracks carry under half of the slow-tier ports' 1,024 data wires.
     - high
     - Kept, with the reading stated. The limit applies to the channels between the slices, the west channel and both strips, all at most 12 um. The east region is the top's logic area where its ports leave. The specification and the README give the reading and the region's width.
     - ``scripts/check_floorplan.py`` items ``channels`` and ``east_region_density`` on the placed top 14 and its clock tree 13 (widest channel 11.66 um, east region 69.98 um at 42.7% and 47.9%; top 11 and clock tree 10 read 45.0% and 52.7%); the 12 um reading in the specification (Floorplan) and the README. Open at final: no top has been detail-routed on this floorplan.
   * - DR-16
     - Sign-off holds each level to its own mean, so no check covers the 62.5 ps window across the block. A slice passes with port registers 62.5 ps from its mean and clock pins 20 ps apart, so a register can stand 72.5 ps from the block's mean. The slice budgets had no term for the gap between the top's register mean and the slices', and at FF the gap was not bounded.
     - high
     - Slices' clock pins within 10 ps of their mean and the top's register mean within 10 ps of the slices' register mean, at SS and FF. A slice's port registers within 45 ps of its own mean. Slice budgets hold the 20 ps by which the means may differ. The block is checked as a whole by the clock report and flat timing.
     - planned, open: block-wide targets of ``scripts/clock_report.py`` at SS and FF; ``scripts/flat_timing.py`` at SS and FF. The slice's part runs: the port registers of slice 13 against its mean (``make clock-report-slice``: 24.3 ps at SS, 13.6 ps at FF, within the 45 ps). The top's block-wide figures run on placement parasitics after the tree (top clock tree 22 in runs/top_15_fence_buffers.rst) and wait for a routed top to be judged.
   * - DR-17
     - Case analysis on the scan enable leaves the scan paths in functional timing, because the kit's scan flops carry SI setup and hold checks with no condition. A scan input on the west edge is then timed at 800 MHz across the die (-1.8 ns in the first pass), and sign-off refuses a false path on a clocked port.
     - high
     - Each chain's scan ports sit beside the logic that the chain threads, so the half-period budgets close in the functional mode without an exception.
     - planned, open: functional timing of every scan port and SI pin, read from the sign-off run of a top on this floorplan, which has not been made
   * - DR-18
     - The plan's example slice outline of 153 x 174 um gives 53.4% at the first pass's cell area, because the division by 0.53 gave the core and not the die, and 174 um is not a whole number of 0.27 um rows.
     - high
     - At least 26,300 um2 of core, about 154.2 x 174.15 um (645 rows), inside the slice's die-area goal of 26,600 to 28,000 um2.
     - ``scripts/check_floorplan.py`` item ``utilization`` at final: 53.18% on slice 13, the clean make of the current scripts that sign-off passed (runs/signoff_07_slice13.rst); 53.32% on slice ECO 6 (runs/slice_route_10_outline.rst)


Protocol model findings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - CE-1
     - A second write merged into a pending miss overwrites the data owed to a read merged behind the first write.
     - high
     - A second write to an entry waits until the entry has installed.
     - ``test=counterexamples``, ``case_merged_writes``; message model
   * - CE-2
     - A partner that enters reset after the block has left its own keeps a stale grant, and the link's credits are lost.
     - high
     - Partners must be in reset while the block is (integration notes), with ``rst_n`` long enough for a 12-cycle entry delay.
     - ``test=counterexamples``, ``case_late_partner_reset``; message model
   * - CE-3
     - A request one cycle behind another to the same set reads the row before the other's update and erases its new tag or dirty bit.
     - high
     - The request behind waits when the one ahead changes its set beyond recency.
     - ``test=counterexamples``, ``case_back_to_back_set``; pipeline model
   * - CE-4
     - A read matched an entry that retired before the read's update, and is never answered.
     - high
     - The match is used only if the entry is still line-pending for the line, else the request replays.
     - ``test=counterexamples``, ``case_merge_at_retire``; pipeline model
   * - CE-5
     - A displaced slot is read out past a newer row in the write-back buffer, and a stale buffered row can drain over the new line.
     - high
     - Read-out merges the buffer, and the install drops buffered copies.
     - ``test=counterexamples``, ``case_displaced_row``; pipeline model
