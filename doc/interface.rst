Interface specification
=======================

The block receives the eight lanes of one x8 CXL link, recovers 68-byte flits
from them and runs a write-combining buffer (WCB) of 16 lines of 4 KiB in
front of flash. Full 64-byte stores merge into the WCB. Reads and other
messages pass east with the state of their sector, and evicted lines are
completed from flash and streamed east. This document gives everything that is
seen at the ports and registers of both levels, the top ``cxl_rx_wcb`` and the
lane partition ``rx_lane``. You can verify the block from it alone.

All multi-bit fields are little-endian: byte 0 of a 32-byte beat is
``data[7:0]``, and bit 0 of a field is its least significant bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.000 ns
     - everything east of the elastic buffers, the link ports, the AHB
       registers
   * - ``rx_clk[i]``
     - 1.000 ns nominal, up to 5,600 ppm from ``core_clk`` and from each other
     - lane *i* from the PIPE input to the elastic buffer write side
   * - ``hclk``
     - 4.000 ns
     - the AHB-Lite slave
   * - ``scan_clk``
     - 10.000 ns
     - every flip-flop while ``scan_mode`` is 1

All clocks are mutually asynchronous. Each reset input is asynchronous and
active low. It is asserted at once and released synchronously in its own
domain, and the logic of that domain then sees it synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - Takes the link down. The WCB, store buffer, request queue, aligner and
       link control are cleared, and every lane's elastic buffer and deskew
       FIFO are held in reset through their handshake. ``link_active`` falls.
       While it is low, ``fill_ready``, ``evict_valid``, ``req_valid`` and every
       ``link_*`` valid are low, and AHB accesses to core registers end with
       ERROR. After release the block sends one RESET message on ``req_*`` and
       sends nothing else on ``req_*`` or ``evict_*`` until the east side
       answers with a RESET_DONE beat on ``fill_*``. Fill data beats before that
       answer are accepted and dropped. Credits and the expected sequence
       number restart at the next link-up (see Link control). The registers
       return to their reset values.
   * - ``rx_rst_n[i]``
     - Lane *i*'s rx logic, elastic buffer and deskew FIFO are held in reset.
       Block lock and lane alignment are lost, which is a link error: flits are
       discarded until the lanes realign and a retry acknowledgement arrives.
       It is reported as error 3, and as error 2 as well when the lane was
       locked. Nothing in the WCB is lost.
   * - ``hrst_n``
     - The AHB interface only. ``ahb_hreadyout`` is high from the third
       ``hclk`` edge after the fall. Core registers keep their values. A
       transfer started after the rise while the synchronized reset still
       holds waits and then completes. A transfer to the core side that was in
       flight is completed or dropped inside the core side and is never
       answered on the bus, so it never ends the data phase of a later
       transfer. A write in flight is completed with the data that the master
       drove before the fall, or dropped.

A reset input reaches its logic through a reset synchronizer and two more
flip-flops. The logic is reset from the third edge of its clock after the
reset input falls, and leaves reset at the fourth or fifth edge after it
rises. The ports follow the logic, so a transfer accepted in the first three
cycles after the fall is lost with the reset. ``fill_ready`` comes from a
flip-flop, so it rises one edge after the logic leaves reset.

No port accepts a transfer while the logic behind it is in reset:
``fill_ready`` is low during core reset, and ``ahb_hreadyout`` answers a core
register access during core reset with ERROR.

Top ports
---------

West edge: PIPE
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk``
     - in
     - 8
     - 
     - recovered clock of each lane
   * - ``rx_rst_n``
     - in
     - 8
     - async
     - reset of each lane's rx domain
   * - ``pipe_rx_data``
     - in
     - 256
     - ``rx_clk[i]``
     - lane *i* is bits 32i+31 to 32i. Bit 32i is the first bit received.
   * - ``pipe_rx_valid``
     - in
     - 8
     - ``rx_clk[i]``
     - the word of lane *i* is valid. Invalid words are ignored.

The PHY is in SerDes mode: each valid word is 32 raw line bits, with no block
alignment. The input budget is 0.40 ns max and 0 ns min after the ``rx_clk``
edge at the pin.

East edge: fill in
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fill_valid``
     - in
     - 1
     - a fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - the block takes the beat in this cycle. Low only during core reset,
       in the cycle after it, and for back-pressure of at most 4 cycles at a
       time.
   * - ``fill_kind``
     - in
     - 1
     - 0 DATA, 1 RESET_DONE
   * - ``fill_line``
     - in
     - 4
     - WCB line that requested the data
   * - ``fill_gen``
     - in
     - 4
     - generation from the FILL request
   * - ``fill_sector``
     - in
     - 6
     - sector within the page
   * - ``fill_half``
     - in
     - 1
     - 0 for bytes 0 to 31 of the sector, 1 for bytes 32 to 63
   * - ``fill_data``
     - in
     - 256
     - 32 bytes of flash data

East edge: eviction out
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``evict_valid``
     - out
     - 1
     - a beat is offered. Held with all fields stable until accepted.
   * - ``evict_ready``
     - in
     - 1
     - the east side takes the beat
   * - ``evict_kind``
     - out
     - 2
     - 0 LINE (line stream), 1 READ (data for a read), 2 WRITE (write-through
       data), 3 FLUSH (a dirty sector written back before a write-through)
   * - ``evict_page``
     - out
     - 40
     - page number, Addr[51:12]
   * - ``evict_beat``
     - out
     - 7
     - {sector, half}
   * - ``evict_data``
     - out
     - 256
     - 32 bytes
   * - ``evict_strb``
     - out
     - 32
     - byte enables: the write's own enables for WRITE, all ones otherwise
   * - ``evict_tag``
     - out
     - 12
     - tag of the read or write for READ and WRITE, zero otherwise
   * - ``evict_poison``
     - out
     - 1
     - WRITE beats of a poisoned write
   * - ``evict_last``
     - out
     - 1
     - last beat of a transfer: beat 127 of a line, half 1 of READ, WRITE and
       FLUSH pairs

East edge: request stream
~~~~~~~~~~~~~~~~~~~~~~~~~

``req_valid`` (out), ``req_ready`` (in) and ``req_data[127:0]`` (out). A
message is one beat, held stable until accepted. ``req_data[3:0]`` is the
kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Sent when
   * - FILL
     - 1
     - a line that is being evicted lacks sectors
   * - READ
     - 2
     - a read slot from the link
   * - OTHER
     - 3
     - any other header slot from the link
   * - WRITE
     - 4
     - a partial write passes through
   * - POISON
     - 5
     - a poisoned full write passes through
   * - RESET
     - 15
     - first message after every core reset; all other bits zero

READ, OTHER, WRITE and POISON:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:4
     - tag
   * - 61:16
     - address, Addr[51:6]
   * - 65:62
     - opcode of the slot
   * - 66
     - hit: a line holds the page
   * - 68:67
     - way of that line
   * - 69
     - dirty: the sector is dirty, and for READ its two beats follow on
       ``evict_*`` as READ data with this tag. For WRITE and POISON, the
       sector's state at the write's lookup, before its FLUSH.
   * - 70
     - present: the sector is filled or dirty. For WRITE and POISON, the
       sector's state at the write's lookup, before its FLUSH.
   * - 127:71
     - zero

FILL:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:4
     - line, {set, way}
   * - 11:8
     - generation
   * - 51:12
     - page, Addr[51:12]
   * - 115:52
     - missing mask: bit *s* set when sector *s* is to be filled
   * - 127:116
     - zero

Every format fits in 128 bits. Where a page is held in two ways (an older
copy streaming and a newer one merging), a READ reports the newer way, and
``dirty`` and the data come from the newer way if its sector is dirty there,
else from the streaming way if dirty there.

North edge: link transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``link_*`` output comes from a register on ``core_clk``. A valid is a
pulse of one cycle with no ready. The budget is 0.55 ns in and out.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``link_up``
     - in
     - 1
     - the transmitter side has trained the link
   * - ``link_active``
     - out
     - 1
     - flits are accepted. Low from core reset until the next link-up.
   * - ``link_store_credit``
     - out
     - 1
     - one store-buffer credit is returned
   * - ``link_req_credit``
     - out
     - 1
     - one request-queue credit is returned
   * - ``link_cpl_valid``, ``link_cpl_tag[11:0]``
     - out
     - 1, 12
     - completion of a full store, in the cycle its credit returns
   * - ``link_err_valid``, ``link_err_kind[2:0]``, ``link_err_seq[9:0]``
     - out
     - 1, 3, 10
     - link error with the expected sequence number. Kinds: 1 CRC, 2 block
       lock lost, 3 lane reset, 4 lane alignment, 5 malformed flit, 6
       retry sequence mismatch
   * - ``link_rx_retry_valid``, ``link_rx_retry_seq[9:0]``
     - out
     - 1, 10
     - the remote requests a replay of our flits from this sequence number
   * - ``link_rx_ack_valid``, ``link_rx_ack_seq[9:0]``
     - out
     - 1, 10
     - the remote acknowledges our flits up to this sequence number
   * - ``link_rx_credit_valid``, ``link_rx_credit_rsp[7:0]``,
       ``link_rx_credit_data[7:0]``
     - out
     - 1, 8, 8
     - credits the remote returns to our transmitter
   * - ``link_lane_lock``
     - out
     - 8
     - block lock of each lane, synchronized to ``core_clk``

North edge: AHB-Lite
~~~~~~~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready`` in; ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata[31:0]`` out, all on ``hclk``. The budget is 2.0 ns in and 2.2 ns
out.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

``core_clk``, ``core_rst_n``, ``hclk``, ``hrst_n``, ``scan_clk``,
``scan_en``, ``scan_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``. Lane *i*'s
chains use ``scan_in[2i+1:2i]`` and ``scan_out[2i+1:2i]`` (chain 0 on
``rx_clk``, chain 1 on ``core_clk``). Bits 30 to 16 are the top's
``core_clk`` chains and bit 31 its ``hclk`` chain. While ``scan_mode`` is 0,
``scan_en`` is 0 and ``scan_out`` carries no information.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk``, ``rx_rst_n``, ``pipe_rx_data[31:0]``, ``pipe_rx_valid``
     - in
     -
     - ``rx_clk``
     - as at the top
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - the top's synchronized core reset, a timed signal
   * - ``deskew_pop``
     - in
     - 1
     - ``core_clk``
     - load the FIFO head into the output register
   * - ``deskew_flush``
     - in
     - 1
     - ``core_clk``
     - empty the FIFO. The word arriving and the pop given in the same cycle
       are dropped, and in the next cycle ``deskew_valid`` and
       ``deskew_level`` are 0.
   * - ``deskew_valid``
     - out
     - 1
     - ``core_clk``
     - the output register holds a word popped in the previous cycle
   * - ``deskew_data``
     - out
     - 32
     - ``core_clk``
     - four descrambled symbols, symbol 0 in bits 7:0
   * - ``deskew_os``
     - out
     - 1
     - ``core_clk``
     - the word belongs to an ordered-set block
   * - ``deskew_os_start``
     - out
     - 1
     - ``core_clk``
     - first word of an ordered-set block. A SKP ordered set carries it
       only when its first SKP word has a corrupted symbol, since SKP words
       do not enter the FIFO.
   * - ``deskew_skp_end``
     - out
     - 1
     - ``core_clk``
     - the word starts with SKP_END
   * - ``deskew_sds``
     - out
     - 1
     - ``core_clk``
     - first word of an SDS ordered set
   * - ``deskew_level``
     - out
     - 6
     - ``core_clk``
     - words in the deskew FIFO, 0 to 32
   * - ``deskew_pushed_data``
     - out
     - 1
     - ``core_clk``
     - a data-block word arrived at the FIFO in the previous cycle, counted
       even when ``deskew_flush``, a reset or a full FIFO dropped it. A word
       that arrives at a full FIFO is dropped, even in a cycle with a pop.
   * - ``deskew_pushed_sds``
     - out
     - 1
     - ``core_clk``
     - the first word of an SDS ordered set arrived at the FIFO in the
       previous cycle, counted as above
   * - ``cfg_lane``
     - in
     - 3
     - ``core_clk``, static
     - lane number, selects the scrambler seed. Stable when an rx reset
       ends.
   * - ``cfg_prbs_en``
     - in
     - 1
     - ``core_clk``, quasi-static
     - enables the PRBS checker
   * - ``stat_lock``
     - out
     - 1
     - ``core_clk``
     - block lock, synchronized
   * - ``stat_rx_reset``
     - out
     - 1
     - ``core_clk``
     - the rx side is in reset, synchronized
   * - ``stat_prbs_errors``
     - out
     - 16
     - ``core_clk``
     - PRBS bit errors, saturating, cleared while disabled. Follows the count
       within about 10 cycles.
   * - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in[1:0]``,
       ``scan_out[1:0]``
     - 
     -
     -
     - test

Every lane output comes from a flip-flop, and every lane input reaches a
flip-flop through at most a short cone. ``deskew_pop`` may be given while the
FIFO is empty, and then ``deskew_valid`` is 0 in the next cycle. The top pops
lane *i* only while its own count of the words in that FIFO, ``deskew_level``
less the pops it issued since, is above zero. The top drives the same
``deskew_flush`` to every lane, and reads the arrival marks of lane 0 only.

Receive path
------------

Physical layer
~~~~~~~~~~~~~~

Each lane carries 128b/130b blocks as in the PCI Express Base Specification,
section 4.2.2 (Encoding for 8.0 GT/s and higher data rates). A block is a
two-bit sync header, first bit first, then 16 symbols, each sent least
significant bit first. Sync header 10b (first bit 0, second bit 1) starts a
data block and 01b (first bit 1, second bit 0) an ordered-set block.

Block lock: a lane out of lock takes its block boundary from the EIEOS, as in
section 4.2.2.2.1 (Block Alignment) of the same specification. It looks at
every bit offset for the sync header and first four symbols of an EIEOS (01b,
00h, FFh, 00h, FFh), and the first bit found starts the EIEOS block. The lane
then follows the blocks from that boundary and declares lock at the sync
header of the 31st block after the EIEOS, if that header and every one before
it back to the EIEOS are valid. An invalid sync header (00b or 11b) before
that ends the alignment, and the lane looks for the next EIEOS. Ordered sets
other than the EIEOS never give lock, however often they repeat, so the
transmitter must send EIEOS while a lane is out of lock, as it does in
training.

An aligned or locked lane ignores further EIEOS for alignment. Each next sync
header is taken right after the last symbol of the block before it, which for
every block except an SKP ordered set is 130 bits after that block's sync
header. Once locked, the lane loses lock when 4 of the last 32 sync headers
are invalid. While locked, a block with an invalid sync header is taken as a
data block of 16 symbols, so every lane keeps its word count, and the next
sync header is taken 130 bits after the invalid one. A lane that loses lock
looks for the next EIEOS. Lock is also lost at an rx reset.

Ordered sets are recognized by symbol 0:

.. list-table::
   :header-rows: 1

   * - Symbol 0
     - Ordered set
     - Length
   * - AAh
     - SKP: 4 to 20 SKP symbols (AAh) in groups of four, SKP_END (E1h), three
       more symbols
     - 8 to 24 symbols
   * - E1h
     - SDS: E1h then 15 symbols of 55h
     - 16
   * - 00h
     - EIEOS: 00h and FFh alternating
     - 16
   * - others
     - passed on as an ordered set
     - 16

Scrambling follows section 4.2.2.4 of the same specification exactly:

* Sync headers are not scrambled and do not advance the LFSR.
* Every symbol of a data block is scrambled and advances the LFSR.
* Every symbol of an ordered set bypasses scrambling.
* The LFSR advances over every symbol of every ordered set except SKP
  ordered sets, whose symbols never advance it.
* The LFSR is loaded with the lane's seed after the last symbol of every
  EIEOS, and at the end of an rx reset.

The LFSR has 23 bits, S[22:0], and the polynomial
X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1. For each scrambled bit, the data bit
is XORed with S[22]. To advance by one bit, S[0] takes S[22], and S[*k*] takes
S[*k*-1] XOR S[22] for *k* in 2, 5, 8, 16 and 21, and S[*k*-1] alone for the
other *k*. Seeds by lane number:

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - 1DBFBCh
     - 0607BBh
     - 1EC760h
     - 18C0DBh
     - 010F12h
     - 19CFC9h
     - 0277CEh
     - 1BB807h

The transmitter sends a SKP ordered set at least once every 37 blocks, and
the same blocks on all lanes. Sets may follow each other after any number of
data blocks. The elastic buffer of each lane drops at most one SKP word (four
SKP symbols) of an ordered set that has two or more, and repeats at most one.
The first SKP word of a set is never dropped. The elastic buffer also drops or
repeats empty entries (the gearbox bubble and invalid PIPE words), which carry
nothing.

The deskew FIFO takes every word except the SKP words, so a SKP ordered set
leaves it as its SKP_END word alone, without ``deskew_os_start``. Every lane's
FIFO then holds the same words, whatever its elastic buffer dropped or
repeated.

PRBS checker: while ``cfg_prbs_en`` is 1, each raw PIPE bit *b*\ :sub:`n` is
compared with *b*\ :sub:`n-31` XOR *b*\ :sub:`n-28` (PRBS31, self
synchronizing), and each mismatch adds one to ``stat_prbs_errors``.

Lane alignment
~~~~~~~~~~~~~~

The top pops the eight deskew FIFOs together. Every SKP ordered set
realigns the lanes: a lane whose next word is its SKP_END word waits until
every lane's next word is a SKP_END word, and then all eight move on
together. Since the FIFOs hold no SKP words, aligned lanes reach each SKP_END
word in the same cycle and do not wait there. A SKP word with a corrupted
symbol is not a SKP word and enters its FIFO as an ordered-set word (with
``deskew_os_start`` if it is the first of its set). Aligned lanes then wait
for that lane at their SKP_END words for one cycle, without an error.
Alignment is first gained at the first SKP ordered set that the lanes reach
after settling (see below), which starts at least 16 words after the last
lane gained block lock, or at an SDS as described below. It is lost when aligned lanes disagree on the kind of a word
(data, ordered-set start, ordered set, SKP_END, SDS), or when a lane waits at
its SKP_END word for more than 16 cycles. Lanes that lose alignment by
disagreeing stay in step. A SKP ordered set whose SKP_END words every lane
reaches in the same cycle realigns them at once. Other SKP ordered sets are
passed without waiting until the lanes move on together past a data word on
every lane, and the next SKP ordered set then realigns them. The lanes absorb
at least 6 ns of lane-to-lane skew. Loss of alignment, loss of block lock and
a lane rx reset are link errors. A wait that reaches the 16-cycle limit is
reported as a lane alignment error whether or not the lanes were aligned, so
that the remote retrains.

Lanes that are not aligned also wait at an SDS. A lane whose next word is an
SDS waits until every lane's next word is an SDS, and the lanes are then
aligned and move on together, with the SDS starting the flit framing. Since no
other block repeats an SDS within the lane skew, this aligns the lanes even
when SKP ordered sets lie closer together than the skew. Aligned lanes that
disagree at an SDS report a lane alignment error and realign at the SDS in
the same way. A wait at an SDS that reaches the 16-cycle limit is a lane
alignment error too. A remote that retrains sends IDLE flits after its SDS,
and its RETRY_ACK after the first SKP ordered set that follows the SDS.

After a wait that reaches the limit, and after a lane loses block lock or
enters rx reset, the lanes settle before they hunt for a SKP ordered set
again. Settling counts only cycles in which every lane is locked, out of rx
reset and has a word at its head. It ends when the deskew FIFO levels lie
close together and no lane has dropped a SKP_END word for 10 such cycles, and
never in a cycle in which a lane drops a SKP_END word. The lanes drop their
SKP_END words up to the skew apart, and gearbox bubbles and the gaps left by
SKP words are not counted, so with 6 ns of skew SKP ordered sets less than
about 17 data words apart can put settling off for good, as can a lagging
lane. The retraining's SDS then aligns the lanes.

A wait that reaches the 16-cycle limit drops every word held in the eight
deskew FIFOs and in the top's lane queues, in one cycle, and the lanes then
settle from empty FIFOs. A wait that ends because a lane loses block lock or
enters rx reset drops them in the same way, one cycle after the lock or reset
change is seen at the top. The flit framing continues across the dropped
words, so an SDS among them still starts the framing.

Flits
~~~~~

The aligned stream is 32 bytes a cycle, byte 8j + i from lane *i*'s symbol
*j*. Only data-block words carry flits. The first data block after an SDS
starts a flit, and flits follow each other without gaps, across ordered sets,
until the next SDS starts the framing again. When lane 0 loses block lock or
enters rx reset, the framing ends, and only the next SDS starts it again. A
flit in progress when the alignment changes or a new SDS arrives is
discarded. Both happen only after a link error that has already been
reported. A flit is 68 bytes:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 1:0
     - flit header: bits 1:0 type (0 IDLE, 1 PROTOCOL, 2 CONTROL, 3
       reserved), bits 9:2 the four slots' kinds, two bits each, slot 0 in
       bits 3:2 (0 empty, 1 header, 2 data, 3 reserved), bits 15:10 zero.
       Slot kinds are read only in PROTOCOL flits.
   * - 17:2
     - slot 0
   * - 33:18
     - slot 1
   * - 49:34
     - slot 2
   * - 65:50
     - slot 3
   * - 67:66
     - CRC-16, bits 7:0 in byte 66

The CRC covers bytes 0 to 65. It starts at FFFFh and takes each bit in line
order (byte 0 first, least significant bit first): the feedback is CRC bit 15
XOR the data bit, the CRC shifts left by one, and if the feedback is 1 it is
XORed with F053h (the generator 1F053h). There is no final inversion.

Header slot, for a PROTOCOL flit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - opcode: 1 STORE, 2 PARTIAL, 3 POISONED, 4 READ, any other passes east as
       OTHER
   * - 15:4
     - tag
   * - 61:16
     - Addr[51:6]
   * - 125:62
     - byte enables, PARTIAL only
   * - 127:126
     - zero

STORE, PARTIAL and POISONED are writes of 64 bytes. Each is followed by
exactly four data slots, bytes 0 to 15, 16 to 31, 32 to 47 and 48 to 63 of its
data, before the next header slot. The data slots may continue into later
flits. IDLE and CONTROL flits between them change nothing. An empty slot carries nothing. A data slot without a write waiting for
it, or a header slot while a write waits for data, makes the flit malformed.

Control slot, slot 0 of a CONTROL flit: bits 3:0 kind (1 RETRY_REQ, 2
RETRY_ACK, 3 ACK, 4 CREDIT), bits 13:4 sequence number, bits 21:14 response
credits, bits 29:22 data credits. Slots 1 to 3 are ignored.

Link control
~~~~~~~~~~~~

The expected sequence number counts accepted PROTOCOL flits, modulo 1024.
IDLE and CONTROL flits carry no sequence number.

.. list-table::
   :header-rows: 1

   * - State
     - Flits
     - Leaves on
   * - DOWN
     - all discarded
     - a rise of ``link_up``, sampled only in DOWN, to NORMAL with sequence
       number 0, 32 store credits and 16 request credits held by the remote
   * - NORMAL
     - PROTOCOL flits with a good CRC are accepted
     - any link error, to DISCARD
   * - DISCARD
     - PROTOCOL and IDLE flits discarded
     - a RETRY_ACK whose sequence number equals the expected one, to NORMAL

Every link error is reported on ``link_err_*``, in NORMAL and DISCARD alike,
one a cycle, the lowest kind first. A report of a kind that is already
waiting is merged with it. No error is reported in DOWN. Reserved flit types
and slot kinds make a flit malformed.
A flit with a bad CRC has no effect at all. CONTROL flits with a good CRC are
processed in NORMAL and DISCARD: RETRY_REQ, ACK and CREDIT are passed north
on ``link_rx_*``, and a RETRY_ACK with the wrong sequence number is error 6.
The remote replays every PROTOCOL flit from the expected sequence number on,
as first sent, after its RETRY_ACK. The block is ready for the replay at
once.

Messages
--------

Credits
~~~~~~~

The remote holds 32 store credits, one for each store-buffer entry, and 16
request credits, one for each request-queue entry. Each write takes a store
credit and each READ or OTHER a request credit. A full store's credit and
completion return together when its second half is written into the WCB.
Full stores complete in link order.
A partial or poisoned write's credit returns when its data has been accepted
east, and its completion is the east side's. A request credit returns when the
message is accepted on ``req_*``, except for a READ that reports its sector
dirty, whose credit returns when its second half has been read from the bank,
so that its hold is counted against the remote's credits.

Stores
~~~~~~

A STORE merges into the line that holds its page, or into a newly allocated
line, and sets its sector dirty. The page number is Addr[51:12], the set is
page bits 1:0, the tag page bits 39:2 and the sector Addr[11:6]. One store is
merged every two cycles. Back-to-back stores to one line, and to one sector,
merge with no stall.

Eviction
~~~~~~~~

One line is evicted at a time. An eviction starts when:

* a store misses in a set whose four ways are valid, and the least recently
  used line that is neither filling nor streaming is chosen. Only stores
  count as use, and a read that hits a line leaves the order unchanged. One
  miss starts at most one eviction: while a line of that set is being
  evicted, or a freed way of the set is still held by a read, the store
  waits for that way and starts none;
* a line is fully dirty and has taken no store for ``IDLE_INTERVAL`` cycles
  (each line is checked every 16 cycles, so an eviction starts up to 18
  cycles after the limit);
* a flush is requested through ``CONTROL``, for every valid line in turn;
* a line has been valid for longer than ``AGE_LIMIT`` units of 64 cycles.

A line's age is counted in whole units of a free-running 64-cycle count, and
each line is checked every 16 cycles. While no other eviction runs and
``req_ready`` is high, the FILL of a line that comes of age is therefore
offered on ``req_*`` between 64 × ``AGE_LIMIT`` + 2 and
64 × ``AGE_LIMIT`` + 80 cycles after the completion (``link_cpl_valid``) of
the store that allocated the line. A line that comes of age while another
eviction runs waits for it. It starts in the cycle after the running
eviction frees its line, and its FILL is offered two cycles after the start.
With no read holding that line and no write in the store pipeline, the line
is freed in the cycle after its last LINE beat is accepted. A waiting store
miss, and a lower-numbered line that is also due, are chosen first.

If the line lacks sectors, it is FILLING and takes the next value of a 4-bit
generation count, which advances at every FILLING start, whether or not a
FILL is sent. One FILL message carries the line's missing mask, which is
never empty, and that generation. Whether the line lacks sectors is judged on its dirty mask
in the cycle before the eviction starts, so a line that a store completes in
that cycle is also FILLING. If stores make every sector present before the
FILL has left, no FILL is sent and the line streams at once. Each fill beat whose line and generation
match is written only where its sector is still not dirty, checked in the
cycle of its bank write, so a store that lands during the fill wins. The two
beats of one sector come half 0 first and back to back. Beats that match no
FILLING line are dropped. Once every sector is present, the line becomes
STREAMING, once its FILL, if one was sent, has been accepted and both beats
of every sector in its missing mask have been taken on ``fill_*``. The line
then sends 128 LINE beats in order of ``evict_beat``. A line that stores
complete while its FILL is answered still waits for the whole answer, so no
FILL is sent while beats of an earlier one are owed, and a line and
generation are never used again while beats of an earlier FILL with them are
owed, however late the east side answers. The line keeps
its tag and reports hits to reads until its last beat is accepted east, and
only then becomes free. A store to a streaming line's page allocates a free
way of its set and merges there, or waits until one is free.

No FILL for a page is sent while a FLUSH or WRITE beat of that page waits to
be accepted.

Reads and other messages
~~~~~~~~~~~~~~~~~~~~~~~~

A READ or OTHER slot looks up the WCB when it is decoded and leaves on
``req_*`` with its own sector state, once its flit's CRC has passed. A read
that finds its sector dirty is followed by that sector's two beats on
``evict_*`` as READ data with its tag, after the READ message is accepted.
From the lookup until both halves are read from the bank, the line stays
allocated and no write (STORE, PARTIAL or POISONED) to that sector passes the
tag compare after the cycle of the lookup, so the data is that of the stores that passed it before or in
that cycle. If the flit fails its CRC, the hold ends
and nothing is sent.

Partial and poisoned writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PARTIAL or POISONED write is not merged. It takes its turn in the store
pipeline. If its page is in a FILLING or STREAMING line, it waits until that
line's last beat is accepted. If its sector is dirty in a valid line, the
sector is first sent east as two FLUSH beats. The sector stays dirty, and the
write waits, until the second FLUSH beat has been accepted. No eviction
starts from the time the write takes its turn in the store pipeline until
its WRITE or POISON message has been accepted and both WRITE beats have been
read. Then its dirty and present bits are cleared, and the
WRITE or POISON message leaves on ``req_*`` and its two WRITE beats, with the
byte enables (all ones for POISONED) and the poison mark, on ``evict_*``. A
valid line outside FILLING and STREAMING holds only dirty sectors, so the
message's ``present`` equals its ``dirty``.

Ordering
~~~~~~~~

Where requests meet on one address or resource, the outcome is:

* Two stores to one sector merge in arrival order, and the later data stays.
* A store and a fill beat to one sector: the store's data stays, whichever
  reaches the bank first.
* A store to a streaming line's page merges into another way of its set, or
  waits for the stream to end. The older copy reaches the east side first.
* A read that arrives after a store's completion either reports that sector
  dirty and returns its data on ``evict_*``, or arrives after the line's last
  beat was accepted east. A read that arrives before the completion may see
  either state: that order is free. A read never returns half of a store's
  64 bytes. A read that finds its sector clean may return, from flash, a
  store that arrived after it: only a dirty read is bounded by its place on
  the link.
* A read and a partial write to one sector, in either order on the link:
  the order east is free, because the write's completion is the east side's.
* A partial or poisoned write to a dirty sector: the sector's FLUSH beats go
  east first, then the write.
* Across a CRC error, a lost lane and their replay, no message is lost or
  delivered twice.
* At ``req_*``, READ and OTHER messages leave in link order, and a FILL
  goes ahead of a WRITE or POISON message. A FILL, WRITE or POISON message
  goes ahead of waiting READ and OTHER messages, except that after one of
  them has gone ahead of a waiting READ or OTHER message, the next four READ
  or OTHER messages go first. Besides the message already offered on
  ``req_*``, a FILL therefore waits behind at most four READ or OTHER
  messages, a WRITE or POISON message behind at most one FILL and eight READ
  or OTHER messages, and a READ or OTHER message behind at most one FILL,
  WRITE or POISON message and one more for every four READ or OTHER
  messages that leave ahead of it.
* At ``evict_*``, beats are chosen when they are read from the banks, one a
  cycle, and only while the output register and its queue of two have room
  for every beat read. The beats already read leave first, in the order in
  which they were read. READ data, FLUSH and WRITE beats, and LINE beats take
  turns: each bank read goes to the first kind with a beat waiting after the
  kind read last, in the order READ, FLUSH or WRITE, LINE. A beat therefore
  waits behind at most the three beats already read and one beat of each
  other kind. A beat whose bank is being written by a store or a fill beat
  keeps its turn, and no other beat is read in that cycle.

Rules for the east side:

* It accepts ``req_*`` and ``evict_*`` independently: neither ready waits on
  progress of the other channel.
* It applies the LINE, FLUSH and WRITE beats and the FILL messages of one
  page in the order they were accepted, so a FILL sees every earlier beat of
  its page. A beat and a message accepted in one cycle count
  beat first.
* It answers each FILL with exactly two DATA beats for every sector in the
  missing mask, the two beats of a sector back to back, half 0 first.
* After a RESET message it drops every unfinished transfer and every fill it
  owes, and then sends one RESET_DONE beat.

Read latency
~~~~~~~~~~~~

Count the core cycle in which ``deskew_pop`` takes a read slot's last word
from its lane FIFO as cycle 0. A READ is then accepted on ``req_*`` at most 9
cycles later, when the request queue is empty and ``req_ready`` is high
throughout, at
all eight positions of the flit in the aligned stream, with up to four reads
in one flit released one a cycle, one empty aligned cycle and one FILL, WRITE
or POISON message ahead.
A read cannot leave before its flit's CRC is checked, so for a read whose flit
is split by an ordered set the bound counts from the pop of the CRC's last
word.

Throughput
~~~~~~~~~~

While at least 16 stores that hit wait in the store buffer, stores merge one
every two cycles, and their credits return at that rate.

Registers
---------

The registers are on ``core_clk``, reached from ``hclk`` through a four-phase
handshake. Only 32-bit transfers (``ahb_hsize`` = 2) to aligned addresses are
supported. Other sizes end with ERROR. Unmapped addresses read zero and ignore
writes. An access that is waiting when core reset asserts, or that starts
while it is asserted, ends with the two-cycle ERROR response. Core reset
reaches hclk through a reset synchronizer of its own, so an access that
starts up to five hclk cycles after the core logic leaves reset also ends
with ERROR. The core side
takes a request only after it has seen the request line low while the hclk
side reported the core reset, so a request raised before a core reset never
executes after it. The register map repeats every 4 KiB (``ahb_haddr[11:2]``
is decoded), a misaligned access ends with ERROR, and IDLE and BUSY transfers
get a zero-wait OKAY. Write data is sampled at the end of the first
data-phase cycle. From its address phase to the end of its data phase, a
register read takes about six ``hclk`` cycles and a write about nine.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 00h
     - ``ID``
     - RO
     - 5743_0100h
     - identification
   * - 04h
     - ``CONTROL``
     - RW
     - 0
     - bit 0 FLUSH: write 1 to evict every valid line, reads 1 until done
   * - 08h
     - ``PRBS_ENABLE``
     - RW
     - 0
     - bits 7:0, one for each lane
   * - 0Ch
     - ``AGE_LIMIT``
     - RW
     - 0
     - bits 15:0, the age in units of 64 cycles beyond which a valid line is
       evicted. 0 disables the limit. A new value applies at once to the time
       that lines have already waited.
   * - 10h
     - ``IDLE_INTERVAL``
     - RW
     - 256
     - bits 15:0, cycles without a store before a fully dirty line is
       evicted. A new value applies at once to the time that lines have
       already waited.
   * - 14h
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 lane lock, bit 8 link active, bit 9 discarding, bit 10 flush
       busy, bits 20:16 lines valid
   * - 18h
     - ``CRC_ERRORS``
     - RO
     - 0
     - bits 15:0, saturating count of flits with a bad CRC. A flit that
       starts in DOWN is not checked.
   * - 1Ch
     - ``LINK_ERRORS``
     - RO
     - 0
     - bits 15:0, saturating count of reports on ``link_err_*``
   * - 20h
     - ``EVICTIONS``
     - RO
     - 0
     - lines streamed, wraps
   * - 24h
     - ``STORES``
     - RO
     - 0
     - stores merged, wraps
   * - 40h + 4i
     - ``PRBS_ERRORS``\ *i*
     - RO
     - 0
     - bits 15:0, lane *i*'s ``stat_prbs_errors``
