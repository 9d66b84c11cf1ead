Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the levels and corners, the clock and power
plans, and the design's own hazards. A second review of the plan followed,
and the Murphi models of the protocol added their own counterexamples. Each
row shows a case that failed on the plan as it then stood, its severity, the
fix that is now in the specification, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg. The run records say which of
them pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With CRC and decode after assembly, then the compare, then the output,
       a read in slot 0 waits 9 to 10 cycles, and the last of four reads in
       one flit 10 to 12.
     - A running CRC per beat, slots decoded and looked up as their bytes
       arrive, and reads released into the ``req_*`` register in the cycle
       their CRC passes. The worst of four reads leaves at cycle 7 (design
       plan, "Read latency").
     - ``latency`` (reads in every slot at all eight rotations, with empty
       aligned cycles and a FILL ahead)
   * - R2
     - high
     - ``req_data`` cannot carry an address, tag, opcode, hit, way and a
       64-bit dirty mask.
     - Each message carries the state of its own sector. Only a FILL carries
       a 64-bit mask. Every format fits in 128 bits.
     - assertions on the unused bits in the request arbiter; the flash model
       decodes every field in every run
   * - R3
     - high
     - Reads of dirty sectors wait for their lines' evictions, the east side
       holds ``req_ready`` low, and the eviction's FILL never leaves.
     - A dirty read gets its sector's data on ``evict_*`` and the line
       stays. A FILL waits behind at most four reads. The east side accepts
       ``req_*`` and ``evict_*`` independently.
     - ``ordering`` (reads to dirty sectors of four lines against a
       4-entry flash buffer); deadlock check of the message model
   * - R4
     - high
     - A lane that loses lock or is reset drops flits with no CRC error and
       no retry, so stores and their credits are lost.
     - Lost lock, a lane reset and lost alignment are link errors, reported
       with the expected sequence number, and flits are discarded until the
       retry acknowledgement.
     - ``link_errors`` (``rx_rst_n[3]`` low for 100 ns under a store
       backlog; sync headers corrupted on lane 5 until lock drops)
   * - R5
     - high
     - A core reset alone re-advertises 32 credits while the remote still
       holds some, restarts the sequence number, and lets a late fill beat
       fill the wrong line.
     - Core reset takes the link down until the next link-up. FILLs carry a
       generation, and a RESET message and its RESET_DONE separate old fill
       beats from new ones.
     - ``core_reset`` (core reset under a backlog of 22 stores with a fill
       owed)
   * - R6
     - high
     - A line freed when its last beat is read, not accepted, lets a later
       read miss and return stale flash data. A page filled again before its
       eviction is written loses writes.
     - A streaming line reports hits until its last beat is accepted. The
       east side applies the beats and FILLs of one page in acceptance
       order.
     - ``ordering`` (``evict_ready`` low over the last two beats, then a
       read of the last sector; evict, store again, evict again); message
       model
   * - R7
     - high
     - With no bank arbitration rule, an eviction read can beat the last
       store's write, and a fill that checks the dirty bit early can
       overwrite a store.
     - Store writes always win. A fill beat checks the dirty bit in the
       cycle of its bank write. Streaming starts after the last merged
       store's writes.
     - pipeline model; ``ordering`` (a store and a fill beat to one sector
       at every offset)
   * - R8
     - high
     - The descrambler held over symbols that bypass scrambling but advance
       the LFSR, and never reseeded on EIEOS, so no block after the SDS
       descrambles.
     - The scrambling rules of the PCI Express Base Specification for
       128b/130b encoding, with EIEOS detection and reseed. The bench's
       transmitter is written from that text.
     - every run (SDS and data at bring-up); ``link_errors`` (EIEOS in
       mid-stream, a lane reset followed by EIEOS)
   * - R9
     - medium-high
     - After a one-cycle core reset, the read side of an elastic buffer runs
       while the write pointer jumps, and words are lost or repeated.
     - A full reset handshake: the side reset first holds its pointer at zero
       until the other side's acknowledgement returns. It clears its pointer
       three edges after its request rises, so the other side holds before
       the pointer jumps even when a synchronizer resolves a cycle late.
     - ``core_reset`` (pulses of 1, 2 and 3 cycles at random phases);
       ``deskew_fill`` with three resets of lane 7 at a gap of 125 cycles,
       where the request and the cleared pointer used to cross in one cycle;
       the lane's assertion that a synchronized pointer moves only forward,
       by at most two steps
   * - R10
     - medium-high
     - An AHB transfer in flight when core reset falls gets no acknowledge
       and the bus hangs, or a write from before the reset lands after it.
     - Core reset reaches ``hclk`` at once. Waiting transfers end with
       ERROR, and the core side arms only after seeing the request low during
       the reset.
     - ``core_reset`` (core register accesses in every ``hclk`` cycle from
       two before to three after each edge of ``core_rst_n``)
   * - R11
     - medium
     - A fully dirty line streams at once, and every later store to its page
       waits about 128 cycles, so stores take four cycles each.
     - A fully dirty line is evicted after an idle interval or when its set
       needs a way. A store to a streaming page merges into another way.
     - ``workload`` (one page rewritten four times with read-back,
       ``cycles_per_store``)
   * - R12
     - medium
     - Partial writes had no data path, and the poison bit was dropped.
     - Partial and poisoned writes take a store-buffer entry and write
       through, after a FLUSH of a dirty sector.
     - ``partial``
   * - R13
     - medium
     - The kit's 256x256 model ORs a write into the old word, so "the later
       data stays" cannot be tested.
     - The project's own models of all three SRAM types.
     - ``workload`` (complementary stores to one sector, read back)
   * - R14
     - medium
     - The SRAM views' own power is added to the specification's 5 and 2 mW
       a macro, so the drop is analysed at about twice the macro power.
     - Sign-off reads run-time copies of the SRAM views without power
       groups (``make sram-views``).
     - not run yet: the power check needs the routed top
   * - R15
     - low-medium
     - An early PIPE capture branch meets the skew target but not sign-off's
       port-register rule.
     - The capture registers are listed under ``[[timing.offset]]`` in the
       lane's sign-off configuration, on a branch lengthened until they sit
       within 70 ps of the latest ``rx_clk`` sink.
     - ``scripts/clock_tree_check.sh`` after the lane's CTS: 64.3 ps of
       ``rx_clk`` skew in each lane; sign-off's clock check waits for the
       routed lane
   * - R16
     - medium
     - A Gray pointer bound looser than 0.8 ns would pass sign-off.
     - The lane's limits set 0.8 ns for every crossing.
     - ``signoff run --early`` on the lane, in CI
   * - R17
     - low
     - A store's data row split across two flits is half written when a
       replay starts.
     - Each 16-byte data slot is written straight into its own two register
       file macros and committed with its flit, so a replay rewrites only
       its own slots.
     - ``link_errors`` (CRC error on the flit that carries the second half
       of a store's data)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A partial write to a sector of a filling page passes east, and the
       later stream overwrites it with the old data. A dirty sector's write
       clears a sector that no fill brings back.
     - A partial or poisoned write waits while its page is FILLING or
       STREAMING, and no FILL is sent while a FLUSH or WRITE beat of its page
       waits.
     - ``partial`` (partial writes to a filling and a streaming page)
   * - S2
     - high
     - A dirty read waits for ``req_ready`` while its line finishes
       streaming and is reused by another page, so its data is the other
       page's. A store between its two bank reads returns half a store.
     - From the lookup until both halves are read, the line stays allocated
       and no write to that sector passes M1. The hold ends if the flit fails
       its CRC.
     - ``holds``; pipeline model
   * - S3
     - high
     - After a core reset the generation restarts, and late fill beats of a
       FILL from before the reset fill a new line. A write-through's header
       and data are separated by the reset.
     - A RESET message after every core reset, answered by RESET_DONE, before
       which nothing else is sent and fill beats are dropped.
     - ``core_reset`` (late fill beats after a core reset)
   * - S4
     - medium
     - An asynchronously asserted reset reaches synchronous logic in the
       setup window, so state bits of the AHB slave disagree and the bus
       hangs. RTL simulation and timing analysis both miss it.
     - Every reset synchronizer is followed by two ordinary flip-flops of its
       domain, so the logic sees every reset edge synchronously and its
       paths are timed.
     - the crossings check (reset scheme) and setup and hold of the
       synchronized reset paths in sign-off
   * - S5
     - high
     - The remote's retry request for our transmitter arrives as a control
       flit and is dropped, and while this receiver discards, it drops that
       flit too, so the link hangs.
     - RETRY_REQ, ACK and CREDIT go north on ``link_rx_*``, and control flits
       with a good CRC are processed while discarding.
     - ``link_errors`` (control flits while discarding)

Model checking
--------------

The Murphi models of the protocol found the cases below, which the second
review had not.

.. list-table::
   :header-rows: 1
   :widths: 4 8 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - A partial write clears a dirty sector and queues its FLUSH beats. A
       read of that sector then finds it clean and reaches flash before the
       FLUSH, returning data older than a completed store.
     - The sector stays dirty, and the write waits, until the second FLUSH
       beat is accepted.
     - message model; bench case ``partial_flush_then_read``
   * - M2
     - high
     - An eviction starts while a partial write waits for its FLUSH, and its
       missing mask lacks the sector that the write then clears (deadlock).
     - No eviction starts while a partial or poisoned write waits at M1.
     - message model; bench case ``partial_flush_with_eviction``
   * - M3
     - medium
     - A hold did not stop partial writes, so a fill beat wrote flash data
       into a held sector before its read's fetch.
     - A hold stops every kind of write to its sector.
     - message model; bench case ``dirty_read_then_partial_fill``
   * - M4
     - medium
     - Request credits returned at acceptance let dirty reads overflow the
       hold table while ``evict_ready`` is low.
     - A dirty READ's credit returns when its second half has been read.
     - message model; bench case ``dirty_reads_evict_stalled``
   * - M5
     - medium
     - A line freed in the cycle a hold for it arrives is allocated again
       and overwritten before the fetch.
     - No line is freed or allocated while a hold for it arrives or names
       it.
     - pipeline model; bench case ``read_hold_at_stream_end``
   * - M6
     - medium
     - Stores fill every missing sector before the FILL is accepted, the line
       streams and is freed, and the late FILL names a free line.
     - A FILLING line becomes STREAMING only after its FILL is accepted.
     - pipeline model; bench case ``stores_complete_filling_line``

Review of the deskew flush
--------------------------

The deskew flush (b818704) adds three lane ports and a second framing
count, so it was reviewed in the same way, from the RTL, the documents and
the plan, with no simulation. The review found the flush timing and the
handover of the framing count sound for a flush with a push, a pop or the
elastic buffer's clear, a second timeout, an SDS inside the flush, lane 0
earliest or latest by 6 words, core reset and lane 0 losing lock near a
flush. D1, D2 and D4 were fixed after the review. D5 was found later, in
scratch runs that extended the D1 rounds, and has since been fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 8 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - The lanes hunt, one lane's SKP_END is corrupted and the others wait.
       About 12 cycles in, that lane loses block lock or its rx reset is
       asserted, so the hunt ends with no timeout and no flush. Settling
       raises every FIFO to about 23 words, and the next wait fills lane 0
       before its timeout; the word refused at full is not marked either,
       so lane 0's framing comes out one word off.
     - The aligner also flushes when the hunt ends during a wait, and the
       deskew FIFO marks every word offered at its tail, a word refused at
       full included.
     - bench run ``test=deskew_fill``, rounds 5 and 6, which reset lane 3
       or drop lane 2's block lock 11 cycles into the wait (checked at 8 to
       15 in the DESKEW_PROBE build). They also pass without the fix,
       because the FIFOs drain to 11 to 16 words before the hunt starts
       again, so the next wait does not fill them. Scratch runs that add
       two corrupted sets at the restart of the hunt, with the remote's
       retraining held until they pass, overflow lane 0's FIFO and lose the
       framing without the fix, and pass with it (run record 13).
   * - D2
     - medium
     - The lane rebuilt with the new ports misses the slew limit on 11
       scan-input nets (up to 0.4315 ns at SS) and rx_clk skew (97.0 ps
       against 80 ps), and global route found 119 congested cells against 3.
     - The lane ECO sizes each SDFH driver of a slow net and sets the PIPE
       capture branch on the routed wires. The long scan links come from
       the chain order, which sorts on the position along a strip ahead of
       the strip, and the congestion from the deskew pointers and row gates
       placed at the east edge beside the new pins. The chain order now
       sorts on the strip first, at both levels.
     - lane sign-off and ``scripts/clock_tree_check.sh --level lane``
       (run records 11 and 12)
   * - D3
     - low
     - Lanes 1 to 7 leave ``deskew_pushed_data`` and ``deskew_pushed_sds``
       unread at the top, 2 flip-flops and 2 pins each.
     - None: one hardened lane serves all eight places, and only lane 0's
       marks frame flits.
     - none; a property of the partitioning, not of a run
   * - D4
     - low
     - The interface specification does not say that the marks also flag
       words dropped by the elastic buffer's clear, nor that a word refused
       at full is not marked.
     - The interface specification gives both, in the lane ports and
       lane alignment sections.
     - none; a change of the document
   * - D5
     - low
     - A lane loses block lock during a wait, the flush empties the FIFOs
       and the hunt starts again before the remote's retraining has passed.
       Two corrupted SKP ordered sets on another lane then reach a hunt
       that has not gained alignment: their waits time out with no link
       error, and the lane's descrambler stays 128 bits ahead for each,
       since a block with an invalid sync header is taken as data while the
       lane is locked. Every flit then fails its CRC, and a RETRY_ACK sent
       in that spell is dropped without an error, until an EIEOS from the
       remote reseeds the lane.
     - A wait that reaches the 16-cycle limit is a lane alignment error
       whether or not the lanes were aligned, so the remote retrains and its
       EIEOS reseeds the lane. The interface specification states it in the
       lane alignment section.
     - bench run ``test=skp_errors``, its case of a lane that hands over
       no valid word for 36 to 60 cycles at 5,600 ppm (run record 16), and
       scratch runs of the D1 rounds with two more corrupted sets at the
       restart of the hunt (run record 13)

Review of the SKP-free deskew FIFO
----------------------------------

Keeping SKP words out of the deskew FIFO and counting the settling spell only
in cycles in which every lane is locked and holds a word (f4b4607) change the
lane's data path and the aligner, so they were reviewed in the same way, from
the RTL, the documents and the plan, with no simulation. The review found
the framing marks, ``agree``, lanes in step at 5,600 ppm either way with a
SKP ordered set after every block, the level comparison with FIFOs that
empty during SKP ordered sets, the 16-cycle wait, relock and the deskew
FIFO's sizing sound.

.. list-table::
   :header-rows: 1
   :widths: 4 8 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - medium
     - The README says that the lane's RTL has not changed since its last
       sign-off, which the change makes untrue.
     - The lane is laid out and signed off again, and the README names the
       run.
     - lane sign-off (run record 19)
   * - S2
     - medium
     - Lane alignment said that alignment is first gained at a SKP ordered
       set at least 16 words after the last lane locked, which reads as the
       first such set. With 6 ns of skew and one gearbox bubble in the
       spell, the set 16 words on is missed and a later one, or the SDS,
       aligns the lanes.
     - Lane alignment says that alignment is first gained at the first set
       after settling, which starts at least 16 words after the last lock.
     - none; a change of the document
   * - S3
     - low
     - The specification put off settling for good only for sets closer
       than 10 data words. With a set after every third block and 6 words
       of skew the spell counts at most 6, since the SKP_END drops spread
       by the skew and the SKP gaps are not counted.
     - Lane alignment and the microarchitecture give about 17 data words at
       6 ns of skew, and the SDS then aligns the lanes.
     - bench run ``test=dense_skp_slow_line``, whose sets come after every
       one to three blocks
   * - S4
     - low
     - A SKP word with a corrupted symbol is not removable, so it enters its
       FIFO with ``os`` (and ``os_start`` if first). Aligned lanes then wait
       one cycle at their SKP_END words without an error, against the
       documents' claim that aligned lanes never wait and that SKP ordered
       sets carry no ``deskew_os_start``.
     - The interface specification (lane ports, Lane alignment) and the
       microarchitecture state the one-cycle wait and the start mark.
     - bench run ``test=skp_errors``, which corrupts SKP ordered sets
   * - S5
     - medium
     - Below its low mark the elastic buffer's read side repeats an empty
       entry in every cycle until its registered fill passes the mark, so a
       lane can leave three empty entries in a row. If that lane is the last
       to arrive while a read's flit waits for its CRC word, the aligned
       stream pauses long enough for the read to leave 10 cycles after its
       last word, over the bound of 9. The case is worked from the RTL and
       is older than the change.
     - Open: not mended here, and not shown by a run. The README lists it.
     - none. The bench's latency figure counts from a fixed lane delay of
       21 edges, while the lanes pop 1 to 4 edges later, so it reads up to
       4 cycles high. A build with ``LANE_DELAY_PROBE``, which times the
       real pops, measured every read at 3 to 7 cycles after its pop at
       -5,600, -250, 0 and +5,600 ppm (run record 19).
