Microarchitecture
=================

The top ``cxl_rx_wcb`` holds eight ``rx_lane`` partitions, the link path,
the write-combining buffer and the AHB slave. This document names the units,
their files and the signals between them, so that each unit can be written and
reviewed on its own. What is seen at the ports is in the interface
specification.

Conventions
-----------

* One module per file, named as the module, under ``rtl/``.
* Every flip-flop outside a ``reset_sync`` has no asynchronous reset. Logic
  that needs a reset uses the synchronized reset of its domain synchronously,
  as ``if (!rst_n)`` inside ``always_ff @(posedge clk)``.
* Synchronizers, reset synchronizers, clock gates, clock muxes and SRAMs are
  reached only through their wrappers: ``sync_bit``, ``reset_sync``,
  ``clock_gate``, ``clock_mux``, ``sram_256x256``, ``regfile_64x64`` and
  ``regfile_32x46``.
* ``reset_sync`` asserts at once through two flip-flops with an asynchronous
  reset, and then passes the reset through two ordinary flip-flops of the
  destination domain, so that no logic sees an assertion at an arbitrary time.
  In ``shift`` mode (``scan_mode`` = 1) its output follows the raw reset
  input.
* ``clock_gate`` has ``clk``, ``enable``, ``test_enable`` and ``gated_clk``.
  Its RTL is a latch and an AND gate. Synthesis maps it to
  ICGx1_ASAP7_75t_R.
* Scan ports are in the RTL. Until scan insertion, every ``scan_out`` is
  driven low. A unit with clock gates has a ``scan_en`` input for their test
  enable.

Stages of the link path
-----------------------

Cycle numbers count from the ``core_clk`` edge at which a lane's
``deskew_pop`` is sampled (0). A number is the edge at which the named
register is loaded.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - lane output register (``deskew_*``)
   * - 1
     - lane input register at the top
   * - 2
     - aligned word, 32 bytes, with its kind
   * - 3
     - slots extracted, decoded and looked up; CRC verdict of a flit that ends
       in this word; a read of an earlier word of that flit is loaded into
       the ``req_*`` output register at this edge when the CRC passes
   * - 4
     - a read decoded at edge 3 whose CRC passed at edge 3 is loaded into the
       ``req_*`` output register

A read released at edge *n* is offered on ``req_*`` from edge *n* and
accepted at edge *n* + 1 at the earliest. Reads of one flit are released in
slot order, one an edge. With a flit of four reads, the worst read leaves at
cycle 7, which leaves one cycle for an empty aligned cycle and one for a FILL,
WRITE or POISON message ahead within the bound of 9. The request arbiter lets
four reads go first after one of those messages has gone ahead of a waiting
read, so no read of a flit meets two of them.

Lane aligner
------------

While the lanes are aligned, ``lane_aligner`` pops the eight deskew FIFOs
together and takes a word only when all eight agree on its kind. The lanes
keep the SKP words that their elastic buffers add or drop out of the deskew
FIFOs, so aligned lanes reach every SKP_END word together. They wait there
only for a SKP word with a corrupted symbol, which enters its FIFO as an
ordered-set word.

Every cycle that a lane waits adds a word to its deskew FIFO, and the FIFO
loses that word again only when the elastic buffer passes an empty entry,
such as a gearbox bubble (about one in 65 cycles). If one lane's extra SKP
word held the other seven, SKP ordered sets a few blocks apart would fill
their FIFOs with the line slow. For the same reason the lanes are kept in
step after they disagree, and nothing waits at the ordered set where the
disagreement was seen:

* The disagreement is a link error (lane alignment lost), and no data word is
  taken until the lanes are aligned again.
* The lanes are still popped and consumed together. At a SKP_END word they
  do not wait, and the set is passed in step. A SKP ordered set whose SKP_END
  words are every lane's head in the same cycle realigns them at once.
* After all eight lanes have consumed a data word together, the next SKP
  ordered set realigns them as usual.

A lane that waits at its SKP_END word for more than 16 cycles ends the
attempt. By then the waiting lanes hold about 16 words more than the others.
The aligner raises ``deskew_flush`` for one cycle, which empties the eight
deskew FIFOs, their output registers, the lane receivers' queues and their
level registers at one edge, and cancels the pops in flight. Every head is
then at its lane's write position, so the heads differ by the lane skew alone
and the levels start from zero.

The timeout is reported as a lane alignment error even when the lanes were
not yet aligned. A hunt that keeps timing out would otherwise leave the link
silent, with nothing to make the remote retrain.

The lanes are then settled again: every word is dropped, and a lane whose FIFO
level is more than one two-word step below the fullest is held until it
catches up. A new hunt starts after a quiet spell with the levels close. Lost
block lock and a lane rx reset take the same path without a flush, since the
levels are then those of aligned lanes.

Lanes that are not aligned also wait at an SDS, whether they settle or hunt,
in the same way as at a SKP_END word, and every FIFO may pop while a lane
waits there. When every head is an SDS the lanes are aligned, the hunt state
is set and the SDS starts the flit framing. A wait at an SDS that reaches 16
cycles is reported and flushed like a timeout at a SKP_END word. Aligned
lanes in step that meet an SDS on some lanes only report the disagreement and
then wait at the SDS. The SDS is the one marker that the lanes can match when
SKP ordered sets lie closer together than the lane skew. With 6 ns of skew,
settling may never see its quiet spell when sets are less than about 17 data
words apart, and a hunt may pair different SKP ordered sets when they lie
closer than the skew.

Lane 0 counts its consumed data words for the flit framing whether or not the
lanes are aligned, but the words dropped by a flush are never consumed. The
flit assembler therefore keeps a second framing count from the lane's
``deskew_pushed_data`` and ``deskew_pushed_sds`` marks, which count every word
that arrives at lane 0's FIFO, including the one that the flush drops in its
own cycle. Three edges after the lanes drop their words, when that count has
taken the last of them, it replaces the framing count of the consumed words.
Without it a retraining SDS that arrives during the timed-out wait would be
dropped, and no later flit would be framed.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Files
     - Function
   * - common
     - ``rtl/common/``: ``sync_bit``, ``reset_sync``, ``clock_gate``,
       ``clock_mux``
     - wrappers
   * - memories
     - ``rtl/mem/``: ``sram_256x256``, ``regfile_64x64``, ``regfile_32x46``;
       simulation models in ``sim/``
     - SRAM wrappers
   * - lane
     - ``rtl/lane/``: ``rx_lane`` and its units
     - PIPE capture to deskew FIFO
   * - link
     - ``rtl/link/``: ``lane_receiver``, ``lane_aligner``, ``flit_assembler``,
       ``slot_decoder``, ``read_lookup``, ``link_control``, ``link_path``
     - lane input registers to decoded slots, read messages and ``link_*``
       errors and received control
   * - store buffer and requests
     - ``rtl/wcb/``: ``store_buffer``, ``request_queue``, ``request_arbiter``
     - write intake with commit and rollback, store buffer macros, ``req_*``
   * - merge and eviction
     - ``rtl/wcb/``: ``merge_pipeline``, ``line_state``, ``eviction_engine``,
       ``bank_array``, ``bank_arbiter``, ``read_fetch``, ``fill_receiver``,
       ``evict_output``, ``wcb_core``
     - WCB state, banks, ``fill_*``, ``evict_*``, store credits
   * - AHB
     - ``rtl/ahb/``: ``ahb_slave``, ``ahb_bridge``, ``core_registers``
     - hclk slave, handshake, registers
   * - top
     - ``rtl/cxl_rx_wcb.sv``, ``rtl/top_clocking.sv``
     - clock muxes, reset synchronizers, instances

Signals between units
---------------------

All on ``core_clk``. "Comb." marks an output that is not taken straight from a
flip-flop.

The link path also takes each lane's ``stat_lock`` and ``stat_rx_reset``,
and lane 0's ``deskew_pushed_data`` and ``deskew_pushed_sds``. It drives
every lane's ``deskew_flush`` from one register in the aligner.
Element 0 of ``wslot`` and ``hold`` is always the older slot, and is filled
first.

Link path to store buffer (write slots)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wslot_valid``
     - 2
     - a write's slot; element 0 is older
   * - ``wslot_header``
     - 2
     - 1 for a write's header slot, 0 for a data slot
   * - ``wslot_index``
     - 2 x 2
     - data slot number 0 to 3 within its write
   * - ``wslot_data``
     - 2 x 128
     - the slot's 16 bytes
   * - ``wslot_next_flit``
     - 2
     - the slot belongs to the flit after the one given a verdict in this
       cycle
   * - ``verdict_valid``, ``verdict_good``
     - 1, 1
     - verdict of the flit whose slots were given up to now, less those marked
       ``next_flit`` in this cycle

Only writes (STORE, PARTIAL, POISONED) and their data slots are given. Every
slot given since the last good verdict is tentative. A good verdict commits
them. A bad verdict drops them, together with the ``next_flit`` slots of the
same cycle, and the store buffer returns to its state at the last good
verdict, including the progress of a write whose data slots continue into the
next flit. A verdict is given for every flit framed while the link is in
NORMAL. A link error other than a CRC error gives a bad verdict for the flit
in progress at once. No slot is given in DOWN or DISCARD.

Link path to request arbiter (reads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rmsg_valid`` (1) and ``rmsg_data`` (128), comb.: a READ or OTHER message,
formatted as on ``req_*``, released after its flit's CRC passed, at most one a
cycle, in link order. The arbiter never refuses one: the remote holds at most
16 request credits and the queue has 16 entries.

Link path to merge and eviction (read holds)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold_valid`` (2), ``hold_line`` (2 x 4), ``hold_sector`` (2 x 6),
``hold_next_flit`` (2): a read found its sector dirty in this line. With the
verdict above, the hold table keeps committed holds and drops tentative ones
on a bad verdict. A hold set in cycle *t* stops a store to that line and
sector at M1 from cycle *t* + 1 on, and keeps the line from being freed. It
ends when ``read_fetch`` reads the sector's second half.

Merge and eviction to link path (line state)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From flip-flops: ``ls_valid`` (16), ``ls_tag`` (16 x 38), ``ls_dirty`` (16 x 64), ``ls_present``
(16 x 64), ``ls_newer`` (16: this line holds the newer copy of a page that a
streaming line also holds). Line *l* is set *l*/4, way *l* mod 4.

Store buffer to merge pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``sb_ready``
     - to merge
     - 1
     - a committed write is at the head
   * - ``sb_head_read``
     - from merge
     - 1
     - M0: read the head's header
   * - ``sb_head_op``, ``sb_head_tag``, ``sb_head_addr``, ``sb_head_be``
     - to merge
     - 4, 12, 46, 64
     - the header, valid in the cycle after ``sb_head_read``
   * - ``sb_data_read``, ``sb_data_half``
     - from merge
     - 1, 1
     - read one 256-bit half of the head's data
   * - ``sb_data``
     - to merge
     - 256
     - the half, valid in the cycle after ``sb_data_read``
   * - ``sb_pop``
     - from merge
     - 1
     - the oldest entry is free, no later than its credit return

``sb_data_read`` addresses the entry whose header was read last, so the
merge pipeline reads no new header while data reads of the current entry are
pending. ``sb_head_tag``, ``sb_head_op`` and ``sb_head_be`` hold until the
next ``sb_head_read``, and ``sb_head_addr`` is valid only in the cycle after
it. ``sb_head_be`` is all ones for STORE and POISONED.

Merge and eviction to request arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fillreq_valid``, ``fillreq_ready``, ``fillreq_data`` (128): the FILL
message. ``wthdr_valid``, ``wthdr_ready``, ``wthdr_data`` (128): a WRITE or
POISON message. ``east_reset_done`` (to the arbiter): a RESET_DONE beat was
accepted on ``fill_*``.

Request arbiter to merge and eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``east_open``: the RESET message was sent and RESET_DONE came back, so
``evict_*`` and ``fill_*`` data may flow. ``fetch_done`` (to the arbiter):
the second half of a dirty READ has been read, and its request credit may
return. ``fetch_valid``, ``fetch_line``
(4), ``fetch_sector`` (6), ``fetch_tag`` (12), ``fetch_page`` (40): a READ
with ``dirty`` set was accepted on ``req_*``; its two beats are to be read
and sent.

Registers
~~~~~~~~~

``core_registers`` drives ``cfg_flush`` (pulse), ``cfg_age_limit`` (16),
``cfg_idle_interval`` (16) and ``cfg_prbs_en`` (8), and reads
``stat_flush_busy``, ``stat_lines_valid`` (5), ``stat_evictions`` (32),
``stat_stores`` (32) from the WCB, ``stat_crc_errors`` (16),
``stat_link_errors`` (16), ``stat_link_active``, ``stat_discarding`` from the
link path, and each lane's ``stat_lock`` and ``stat_prbs_errors``.

Merge pipeline
--------------

One write enters every two cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - M0
     - read the head's header from the store buffer
   * - M1
     - compare the set's four tags, choose the hit or a free way, check the
       hold table; read data half 0. A write that finds no way, or a held
       sector, waits here and stops the pipeline.
   * - M2
     - set the sector dirty and present, update LRU, so that the next write's
       M1 sees it; read data half 1
   * - M3
     - write half 0 from the register beside the banks to bank (sector mod
       8), row {line, sector / 8, 0}
   * - M4
     - write half 1, row {line, sector / 8, 1}; return the credit and the
       completion, and free the store-buffer entry

A partial write frees its entry at its last data read. A free line is not
allocated again while a hold names it, or while a lookup of the previous
cycle may still set one. A store to a bank that a fill beat has already
waited a cycle for waits at M1, so a fill beat waits at most four cycles for
its bank. The fill receiver holds that beat and one spare beat behind it.
``fill_ready`` is a flip-flop that is low while the spare entry is full, so it
is low for at most four cycles at a time and never waits on the bank grant.

The bank arbiter gives each bank one access a cycle. M2 and M3 writes always
win, then fill writes, then the one eviction read of the cycle. READ fetches,
FLUSH and WRITE beats, and line-stream reads take that read in turn, by the
kind read last, and only the kind in front may take it. A line that becomes
STREAMING waits until the last
write that passed M1 before the change has written both halves.
