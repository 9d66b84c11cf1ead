Model checking of the WCB protocol
==================================

The ordering rules of the write-combining buffer are checked with two Murphi
models before and beside its RTL. The message model covers the protocol as
the link and the east side see it. The pipeline model covers the merge
pipeline cycle by cycle, with the tables that it reads and writes. Both check
ownership of a page, the data that reaches flash and every read's data against
a sequential reference, the order of beats at the east side, and deadlock.

Running the models
------------------

You run both models with ``make model``, which calls
``murphi/run_models.sh``. The script generates each verifier with rumur,
compiles it with ``-O2 -mcx16`` and runs it with a limit of 300 s. It builds
under ``build/merge/murphi``, or under ``BUILD_DIR`` if you set it, and
prints each model's state count and run time. It fails on a missing tool, an
assertion, an invariant, a deadlock, a time-out, or a log without "No error
found" and a state count. ``MODEL_THREADS`` sets the verifier's threads
(default 4) and ``MODEL_TIME_LIMIT`` the limit in seconds.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (2 threads)
     - Time (4 threads)
   * - ``wcb_messages.m``
     - one set of 2 ways, 2 pages of 2 sectors, 4 link operations, 2 store
       and 2 request credits, 4 generations, queues of 4, an ``evict_*``
       queue of 3 beats, one core reset in mid-traffic. Pages are a
       scalarset, so symmetric states count once.
     - 9,388,547
     - 103 s
     - 52 s
   * - ``wcb_pipeline.m``
     - one set of 2 ways, one page of 3 sectors each in its own bank, 3
       stores, 2 reads, 2 store-buffer entries, an ``evict_*`` FIFO of 2, 2
       generations
     - 2,520,832
     - 215 s
     - 108 s

The figures in the table and those of the seeded faults below come from the
models at commit d114602, checked with rumur 2025.02.02.

Each run ends in a state in which every operation has drained and every line
has been evicted. There the flash contents must equal the last write of each
sector in link order, and every credit must be back. The model then returns
to its start state, so rumur's deadlock check (stuttering) reports only a
state from which nothing can move.

Message model
-------------

Each step of ``wcb_messages.m`` is one message or one decision of a unit:

* the link decodes a STORE, PARTIAL or READ slot for any page and sector. A
  read looks up the WCB at decode and sets its hold, and then gets a good or
  a bad CRC verdict. A bad verdict drops the read and its hold, and the
  replay decodes it again.
* the store buffer gives its head to the merge, which is atomic here:
  allocation, hits on a FILLING line, a new way beside a STREAMING copy, the
  wait on a miss in a full set, read holds, and the FLUSH and write-through
  of partial writes.
* the eviction engine starts on any VALID line (standing for the idle, age
  and flush triggers), sends one FILL with a new generation, takes fill beats
  under the dirty mask, streams and frees the line. A FILL whose line stores
  complete before it is loaded into ``req_*`` is not sent. Once a FILL is
  loaded, its line streams only after the whole answer has been taken.
* because the fully dirty flag is a cycle old, an idle, age or flush trigger
  can also start a line with nothing missing as FILLING. The line takes a new
  generation, sends no FILL and streams. The model allows this on any complete
  line. A store miss cannot start a line late, because it starts at least
  three cycles after the previous store passed M1.
* ``req_*`` has one output register. It is loaded from any class that
  waits (the FILL, the first READ, the first WRITE message), which covers
  every order that the request arbiter's turns allow.
* ``evict_*`` has the output register and its queue of two, which hold up
  to three beats and send them in the order in which they were read from the
  banks. The READ fetch, the partial write at M1 and the line stream each
  read into it in any order, which covers the bank arbiter's turns. A partial write's
  merge and the bank read of its FLUSH or WRITE beat are one step, because
  the write stays at M1 until its beats have been read.
* the east side accepts either channel at any time, applies each item in the
  order it was accepted, answers a FILL with its missing sectors from flash,
  a clean READ from flash, and a dirty READ from its READ beats, and answers
  RESET with RESET_DONE after dropping what it owes.
* one core reset clears the block at any point. The reference then restarts
  from the flash contents, because completed stores in the WCB are lost with
  it.

An item that its receiver does not expect is an error: READ data without its
READ message, any message or beat before RESET, a FILL with an empty missing
mask, a fill beat for a sector that is not missing, a FILL sent while beats
of an earlier FILL with its line and generation are owed, and an overflow of
any queue. A read answered from a dirty sector must not return a store that
followed it on the link, and any read must return data no older than the
last store completed before it.

It leaves out OTHER messages (they take the READ path without data),
POISONED writes (the PARTIAL path with another kind), the two halves of a
sector, CRC errors on writes (the store buffer's rollback is its own unit's),
the AHB timers and LRU order among valid lines (eviction may start on any
valid line), the depth of the request queue, and the bounds of the request
and bank arbiters' turns, since the model checks no wait against a bound.

Pipeline model
--------------

``wcb_pipeline.m`` has one rule, a core clock cycle, whose parameters are the
inputs of that cycle: a store entering the store buffer, a read's lookup, a
fill beat offered, ``evict_ready``, acceptance of the waiting READ or of the
FILL on ``req_*`` in either order, a bad verdict, and an eviction trigger. In
each cycle:

* M0 reads the head's header. M1 compares, chooses the hit or a free way and
  checks the hold table. M2 writes the state update into the line state, so
  the next store's M1 sees it. The halves reach the banks' store register in
  M2 and M3 and are written in M3 and M4, which always win their bank.
* the fill receiver holds one beat for the banks and a spare entry behind
  it. The held beat is written in the first cycle that store writes leave its
  bank free, only where its sector is not dirty in that cycle, and a beat of
  no FILLING line is dropped at once. Half 1 sets the sector present. The held
  beat is loaded from the spare entry when that is full, else from the port.
  ``fill_ready`` is a register, low while the spare entry is full and in the
  first cycle of a run. A store to the bank that the held beat has found taken
  in this cycle and the last stops at M1.
* one bank read a cycle feeds ``evict_*``, only while the FIFO has room.
  The READ fetch and the line stream take turns by the kind read last
  (``last_turn``, loaded at the read), and without FLUSH and WRITE beats the
  turns alternate. Only the kind in front may read. While its bank is being
  written it keeps its place, and no bank is read for ``evict_*`` in that
  cycle.
* an eviction start reads each line's fully dirty flag, which is loaded every
  cycle from the line's dirty mask. A line without the flag starts FILLING
  with a new generation. The request arbiter takes its FILL in the next
  cycle, with the missing mask of that cycle, unless the line has nothing
  missing by then. Such a line, completed by a store in the cycle before the
  start or in M2 of the start cycle, sends no FILL and streams.
* a FILLING line becomes STREAMING when every sector is present and its FILL,
  if one was sent, has been accepted and every beat of the answer has been
  taken, and waits two cycles before its first bank read. A streamed line is freed when its last beat has been accepted
  and no read holds it.
* a read looks up the flip-flop state of its cycle, and its hold reaches the
  hold table in the next cycle (``hold_valid`` comes from a register of the
  link path). M1 checks the table, so the hold stops stores from the cycle
  after that, until the fetch reads half 1.

The checks are that a read's two halves are both the last store that passed
M1 into that line and sector by the cycle in which its hold arrives, that
flash is never written with older data, and that at most one line is
evicted. At the fill port and the eviction start, the model also checks that
a FILL never has an empty missing mask or a line and generation with beats
still owed, that a line that starts without FILLING is fully dirty, that
the spare entry is full only while ``fill_ready`` is low and a beat is held,
and that ``fill_ready`` is low for at most four cycles at a time. At the bank
reads it checks that neither the READ fetch nor the line stream waits while
two beats of the other kind are read.

It leaves out a second page (so allocation on a miss in a full set), partial
and poisoned writes with their FLUSH and WRITE beats, core reset, and the
request queue with its arbiter. A READ may be accepted in any cycle from the
one after its lookup on, and the FILL in any cycle after it was requested.
A FILL is therefore never withdrawn at the request arbiter, and a line whose
stores complete it after that first FILLING cycle waits for its FILL to be
accepted. Three sectors are the least at which a fill beat can meet a store
on a line that still lacks another sector. With three stores, one of which
allocates the line, at most two stores can take a held beat's bank, which
blocks it for four cycles. The model reaches that bound but cannot see a
store that fails to yield at M1 (see the seeded faults).

Findings and decisions
----------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Counterexample or question
     - Decision
   * - messages
     - A partial write clears a dirty sector and queues its FLUSH beats. A
       read of that sector then finds it clean and its READ on ``req_*``
       reaches flash before the FLUSH on ``evict_*``: the read returns data
       older than a completed store.
     - The sector stays dirty, and the write waits at M1, until its second
       FLUSH beat is accepted. Only then are its dirty and present bits
       cleared.
   * - messages
     - An eviction starts on the line while a partial write waits for its
       FLUSH. The FILL's missing mask lacks the sector that the write then
       clears, so the line never becomes complete (deadlock).
     - No eviction starts while a partial or poisoned write is at M1. (The
       model holds the narrower rule, while the write waits for its FLUSH
       beats.)
   * - messages
     - A read holds a dirty sector. A later partial write to that sector
       clears it, the line is evicted, and a fill beat writes the partial
       write's data into the held sector before the read's fetch.
     - A hold stops every write to its sector at M1: STORE, PARTIAL and
       POISONED.
   * - messages
     - Request credits return when a READ is accepted, while its fetch still
       waits for ``evict_*``. With ``evict_ready`` low, the remote keeps
       sending dirty reads and the fetch queue and hold table overflow.
     - A READ that reported its sector dirty returns its request credit when
       its half 1 has been read from the bank. The credits then bound the
       holds and fetches at 16.
   * - messages
     - A read finds its sector clean. A later store to that sector merges,
       the line streams, and the LINE beats are accepted on ``evict_*``
       before the READ on ``req_*``, so the read returns the later store.
     - The order is free: the host orders a read and a later write by the
       read's completion. Only a read that finds its sector dirty is bounded
       by its place on the link.
   * - messages
     - A core reset while RESET_DONE is owed for the previous RESET: the old
       RESET_DONE may arrive before or after the new RESET is accepted.
     - RESET_DONE opens the east side only after the block's RESET has been
       accepted. One that arrives earlier, or while open, is dropped. The east
       side has then already dropped everything older.
   * - messages
     - The ``evict_*`` order is chosen among the waiting beats at the output
       register. A partial write's WRITE beat waits there, a store to the
       same sector merges, the line becomes fully dirty and streams, and its
       LINE beat leaves ahead of the WRITE beat, which then writes older data
       into flash.
     - The order is applied when beats are read from the banks, and the
       beats already read leave first, in the order read. A partial write
       stays at M1 until its WRITE beats have been read, so a later store's
       LINE beat is read after them.
   * - pipeline
     - A read looks up a streaming line in the cycle in which the line is
       freed. Its hold arrives a cycle later, and a store allocates the free
       line and overwrites the held sector before the fetch.
     - A line is not freed in a cycle in which a hold for it arrives, and a
       free line is not allocated while a hold names it or a hold for it
       arrives. Its bank rows and tag then stay as they were until the
       fetch.
   * - pipeline
     - Stores fill every missing sector before the FILL has been accepted.
       The line streams and is freed, and the late FILL names a free line.
     - A FILLING line becomes STREAMING only after its FILL has been
       accepted and every beat of the answer has been taken. No beat of it
       is then owed when the line and its generation are used again.
   * - pipeline
     - The two-cycle wait before a stream's first bank read.
     - With no wait the model fails: a store that passed M1 in the cycle of
       the change writes half 0 after the stream read it. One cycle is the
       least that passes, so the two specified leave one cycle of margin.
   * - pipeline
     - The fully dirty flag is a cycle old. A store completes a line's last
       missing sector, and an idle, age or flush start comes in the next
       cycle.
     - The line starts FILLING with a new generation and nothing missing. The
       request arbiter sends a FILL only for a line that lacks a sector, so no
       FILL leaves and the line streams in the next cycle. A probe assertion
       showed that both models reach this path, and both pass.
   * - pipeline
     - The spare fill entry, with ``fill_ready`` from a flip-flop.
     - ``fill_ready`` is low for at most four cycles at a time, and four is
       reached when two stores write the held beat's bank. The data and
       deadlock checks pass with the spare entry in use.
   * - pipeline
     - When M1's update is written, and when each half reaches the banks.
     - M1's decision is written into the line state at the end of M2. A read
       that looks up in between sees the old state, which is allowed because
       the store has not completed. The store buffer's read data passes
       through a register beside the banks, so the halves are written in M3
       and M4, and the credit and completion leave with M4.

Seeded faults
-------------

Each model was run once with a fault seeded into a scratch copy. Every fault
below made the model fail except those marked as misses. With more than one
thread the state count at a failure varies from run to run.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Result
   * - messages
     - a FILL is sent while a FLUSH or WRITE beat of its page waits
     - "flash written with older data", 101,042 states
   * - messages
     - a hold does not stop partial writes
     - "read returned data of a later store", 1,951,951 states
   * - messages
     - a FILL is sent for a line with nothing missing
     - "FILL with an empty missing mask", 31,387 states
   * - messages
     - a LINE beat is placed ahead of the beats already read
     - "flash written with older data", 259,548 states
   * - pipeline
     - a fill beat is written without the dirty check
     - "read returned halves of two stores", 83,172 states
   * - pipeline
     - no wait before the first stream read
     - "final flash contents differ from the reference", 365,629 states
   * - pipeline
     - a free line is allocated although a hold for it arrives
     - "read data differs from the stores before its lookup", 293,259 states
   * - pipeline
     - the fully dirty flag is loaded with the OR of the dirty mask
     - "line started without FILLING lacks a sector", 3,662 states
   * - pipeline
     - a FILLING start always sends a FILL
     - "FILL with an empty missing mask", 44,393 states
   * - pipeline
     - ``fill_ready`` is held high
     - "spare entry full with fill_ready high or no held beat", 37,439 states
   * - pipeline
     - READ fetches and line-stream reads take a bank before the held fill
       beat
     - "fill_ready low for more than four cycles", 84,665 states
   * - pipeline
     - the READ fetch is always in front of the line stream
     - "bank read waited behind two beats of the other kind", 288,363 states
   * - pipeline
     - a kind whose bank is busy gives the cycle to the other kind
     - "bank read waited behind two beats of the other kind", 188,837 states
   * - pipeline
     - a store does not yield at M1 to a blocked fill beat
     - miss: no error, 2,521,318 states. Two stores are too few to block a
       beat for more than four cycles.
   * - messages
     - stores complete a line whose FILL has left, and it streams with beats
       of that FILL still owed
     - miss: no error, 10,014,238 states. The model is too small to use a
       line and generation again while beats are owed.
   * - pipeline
     - a line streams once its FILL is accepted, with beats still owed
     - miss: no error, 3,097,746 states, for the same reason
   * - both
     - a 3 s time limit
     - time-out reported as a failure

Bench cases
-----------

Each counterexample is a case for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
   * - ``partial_flush_then_read``
     - Store to a sector, partial write to it, then a read of it while
       ``evict_ready`` is low. The read must return the store's data or the
       merged data, never flash's older contents.
   * - ``partial_flush_with_eviction``
     - Partial write to a dirty sector of a line that lacks sectors, with
       ``evict_ready`` low and a flush requested. The line must evict and the
       flash model must see FLUSH, WRITE, then the fill and the LINE beats.
   * - ``dirty_read_then_partial_fill``
     - Read of a dirty sector with ``req_ready`` low, then a partial write to
       that sector and a flush. The read's data must be the store's.
   * - ``dirty_reads_evict_stalled``
     - Twenty reads of dirty sectors with ``evict_ready`` low and
       ``req_ready`` high. No overflow, and all 16 request credits return
       once ``evict_ready`` rises.
   * - ``read_clean_then_store_evict``
     - Read of a clean sector with ``req_ready`` low, then a store to it and
       an eviction. Either data is accepted.
   * - ``core_reset_during_reset_wait``
     - Core reset while RESET_DONE is owed, with the flash model answering
       late. Nothing leaves on ``evict_*`` before the second RESET is
       accepted.
   * - ``read_hold_at_stream_end``
     - Read of a dirty sector of a streaming line in each of the cycles
       around the acceptance of its last beat, with a store to another page
       of the set waiting for a way. The READ data must be the streamed
       line's.
   * - ``stores_complete_filling_line``
     - Flush of a line lacking two sectors with ``req_ready`` low, then
       stores to both. The FILL leaves, its beats are dropped, and the line
       streams the stores' data.
   * - ``line_completed_at_start``
     - Flush of a line lacking one sector, whose store waits behind a store
       that a dirty READ holds, with ``req_ready`` raised one cycle later in
       each of ten trials. The trial whose store completes the line in the
       cycle before the eviction starts must send no FILL, and every trial
       must stream each sector's last store in order.
