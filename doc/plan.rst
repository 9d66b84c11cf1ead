Design plan
===========

The block is the receive side of the single x8 CXL port of a memory-semantic
SSD controller. Eight lane partitions take 32-bit PIPE words in SerDes mode,
each on its own recovered clock, find block lock, descramble, and hand the
words to ``core_clk`` through an elastic buffer and a deskew FIFO. The top
aligns the lanes, assembles 68-byte flits, checks their CRC-16, decodes the
slots and runs a write-combining buffer (WCB) of 16 lines of 4 KiB. Full-line
stores merge into the WCB. Reads and other messages pass east with the state
of their sector, and evicted lines are completed from flash and streamed east.

The ports, formats, registers and ordering rules are in the interface
specification. The units and the signals between them are in the
microarchitecture document. This plan gives the structure, the floorplan, the
clocks, the resets, the power plan and the derivation of the main sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Routes to
     - Cells (estimate)
   * - lane partition
     - ``rx_lane``
     - 8 times, hardened once
     - M5
     - 19,000
   * - top
     - ``cxl_rx_wcb``
     - once
     - M7
     - 20,000 and 13 SRAMs

Both levels have the modes ``func`` and ``shift``. In ``shift``, ``scan_mode``
and ``scan_en`` are 1, and ``scan_clk`` clocks every flip-flop through the
clock muxes that each level places at its own clock roots.

Lane partition
--------------

In the ``rx_clk`` domain the data runs west to east through the PIPE capture
register, the block aligner, the descrambler and SKP marker, and the write
side of the elastic buffer. The PRBS checker watches the raw PIPE word. In
the ``core_clk`` domain the read side of the elastic buffer feeds the 32-entry
deskew FIFO, whose output register is popped by the top.

The elastic buffer has ``EB_DEPTH`` entries (an even number from 16 to 48),
each a 32-bit word with its valid bit and its marks. Both sides move one entry
a cycle, gearbox bubbles included as invalid entries, so the fill level moves
only with the clock offset. Pointers are Gray-coded and cross through two-flop
synchronizers. The write side drops one SKP word when the fill is above its
high mark, and the read side repeats one when it is below its low mark. SKP
words do not enter the deskew FIFO.

Top
---

The link path holds the lane input registers, the lane aligner, the flit
assembler with its running CRC-16, the slot decoder, the read lookup and the
link control. Writes go to the store buffer, which holds 32 entries, one for
each store credit. The merge pipeline takes one write every two cycles
through stages M0 to M3. The line state (valid, state, tag, dirty and present
masks, LRU) is in flip-flops. The eviction engine fills and streams one line
at a time. The bank arbiter gives each of the eight 256x256 banks one access a
cycle, and stores always win. The request arbiter drives ``req_*`` and the
evict output drives ``evict_*``. The AHB-Lite slave runs on ``hclk`` and
reaches the core registers through a four-phase handshake.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Wrapper
     - Size (um)
   * - WCB banks, 64 KiB
     - fakeram7_256x256
     - 8
     - ``sram_256x256``
     - 33.25 x 84.0
   * - store data
     - fakeregfile_64x64
     - 4
     - ``regfile_64x64``
     - 8.36 x 28.0
   * - store headers
     - fakeregfile_32x46
     - 1
     - ``regfile_32x46``
     - 6.08 x 16.8

A line of 4 KiB is 128 beats of 256 bits. Sector *s* of line *l* lives in
bank *s* mod 8, at rows {*l*, *s* / 8, half}, so 16 lines fill the 256 rows of
all eight banks exactly, and the two halves of one sector are in one bank.
The store data macros hold two 256-bit rows for each entry, 64 bits in each
macro, and each 16-byte data slot is written into its two macros as soon as it
is decoded.

The project's simulation models stand in for the kit's: the kit's register
file models have other ports, and its 256x256 model ORs a write into the old
word. All 13 macros have typical timing views only, so their timing is an
estimate: 218 ps clock to output, 50 ps setup and hold, and 240 and 55 ps
after the 10% derate.

Sizes and margins
-----------------

Link payload against merge rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligned stream carries 32 bytes a cycle, less one empty cycle in 65 from
the sync headers. A flit of 68 bytes takes 2.125 cycles and carries four
slots, and a store takes five slots, so the link brings at most one store
every 2.66 cycles. The merge pipeline takes one every two cycles, so a backlog
drains at least 25% faster than it can build.

Elastic buffer
~~~~~~~~~~~~~~

A SKP ordered set comes at least every 37 blocks, which is 37 x 130 = 4,810
bits or 150 words. At 5,600 ppm the two clocks drift apart by 0.84 words in
that time, so one dropped or repeated SKP word for each ordered set keeps the
fill level bounded. The level then moves by less than one word between
corrections, and the synchronized pointers lag by up to three cycles each
way, so 16 entries would hold the traffic. The sizing parameter is set from
the first synthesis against the lane's cell estimate (see the run records).

Deskew FIFO
~~~~~~~~~~~

6 ns of lane-to-lane skew is six words at 1.0 GHz. A lane waiting at its
SKP_END word for the slowest lane holds up to six words, plus three in flight
between the pop and the top's lane input register. 32 entries leave more than twice that. A wait that reaches
the 16-cycle limit brings the leading lanes to about 25 words. The aligner
then flushes all eight FIFOs, so the lanes settle again from empty FIFOs,
and a second timeout or the next wait starts from the skew alone.

Read latency
~~~~~~~~~~~~

A flit occupies three aligned words at every one of its eight positions, and
its slot 3 always ends in the word that holds the CRC. Counting the pop of a
read's last word as cycle 0, the lane output register is loaded at 0, the
top's lane input register at 1 and the aligned word at 2. The slots of a word
are decoded and looked up at 3, and the CRC of a flit that ends in that word
is checked at 3. A read from an earlier word of the flit is loaded into the
``req_*`` register at 3 and leaves at 4. A read in the CRC word is loaded at
4 and leaves at 5.

.. list-table::
   :header-rows: 1

   * - Flit of four reads
     - Last word of slot (before the CRC word)
     - Loaded
     - Leaves
     - Latency
   * - slot 0
     - 1 or 2
     - 3
     - 4
     - 5 or 6
   * - slot 1
     - 1
     - 4
     - 5
     - 6
   * - slot 2
     - 0 or 1
     - 5
     - 6
     - 6 or 7
   * - slot 3
     - 0
     - 6
     - 7
     - 7

The worst read leaves at cycle 7, so one empty aligned cycle and one FILL,
WRITE or POISON message ahead of it still meet the bound of 9. A read whose
flit is split by an ordered set counts from its CRC word.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Rule
   * - lane
     - 2,600 um2 of cells, 4,500 um2 outline (138 x 32 um)
     - 58% utilization
   * - top region
     - 3,000 um2 of cells and 23,383 um2 of SRAM, 50,700 um2
     - 52% utilization, SRAMs counted
   * - die
     - about 90,000 um2, 330 x 275 um
     - width 1.2 times height

Lane utilization is the lane's cells over its core. Top utilization is the
top's own cells and its 13 SRAMs over the die core less the lane outlines.
The starting utilization counts the netlist as placement starts, so every
flip-flop is counted as its scan twin (SDFHx1 is 25% larger than DFFHQNx1).
Sized from the plain synthesized area, the lane stood at 67% once its flops
were swapped, and its routing did not converge. The estimates are replaced by
the measured areas at the first synthesis, and the run records give the
outlines they set.

The lanes form a column on the west edge, lane 0 at the north and lane 7 at
the south, each the column's full width and in R0, with channels of at most
12 um. Each lane's PIPE pins sit on the die's west edge at the lane's own
height. Inside a lane the data runs west to east, and the core-side pins are
on its east edge.

East of the column, the lane input registers and the aligner sit at
mid-height, then flit assembly, CRC and decode. The store buffer macros are
in the centre with their pins facing the decode and merge logic. The banks
stand at the east in two rows of four, as mirrored pairs (MY and R0) whose pin
edges face a shared channel of about 15 um, in which the write data, the
eviction read mux and the fill path run. The east ports sit at mid-height
beside the eviction and fill registers, and the AHB block is at the north
beside its pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion (max)
     - Skew (max)
     - Enters
   * - ``core_clk``
     - 1.000 ns
     - 600 ps
     - 100 ps across both levels
     - middle of the north edge
   * - ``rx_clk[i]``
     - 1.000 ns
     - 350 ps
     - 80 ps in each lane
     - beside lane *i*
   * - ``hclk``
     - 4.000 ns
     -
     -
     - north edge
   * - ``scan_clk``
     - 10.000 ns
     -
     -
     - north edge

All clocks are asynchronous to each other. Setup uncertainty is 3% of each
period and hold uncertainty 10 ps. Cells and nets carry 5% derates early and
late, and the SRAMs 10%. Setup is signed off at SS (0.63 V, 100 C), hold at
SS and FF.

The top's ``core_clk`` tree starts at the clock multiplexer beside the pin in
the middle of the north edge. Each lane's ``core_clk`` pin is driven early by
that lane's own insertion delay, read from its timing view (the
``max_clock_tree_path`` arc), so that every ``core_clk`` sink of both levels
lands within 100 ps. The SRAM clock pins take 25 fF each and need 55 ps of
hold. They are held out of the tree build and hung on a branch of their own
from the root of the register tree, one LVT buffer beside each pin, so they
land with the registers that they exchange data with.

Inside a lane, the 33 PIPE capture registers hang on a branch of their own
right after the ``rx_clk`` multiplexer, lengthened a buffer at a time until
they sit within 70 ps of the latest ``rx_clk`` sink, so the lane keeps its
80 ps of skew. The PHY launches on the ``rx_clk`` edge at the pin with no
minimum delay, so at the full insertion every PIPE bit would need about
260 ps of hold delay. The lane's sign-off configuration lists these
registers as clocked apart.

Every Gray-coded pointer bit has at most 800 ps of data path, bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and at
most 150 ps of bit-to-bit skew. Every other crossing is bounded the same way.

Resets
------

Each clock domain has its own asynchronous reset, asserted at once and
released through a reset synchronizer followed by two ordinary flip-flops, so
that the logic of the domain sees the assertion synchronously. The top
synchronizes ``core_rst_n`` once and passes it to the lanes as a timed
``core_clk`` signal. What a reset of one domain alone does is stated in the
interface specification. An elastic buffer is reset through a full handshake,
so outside reset a synchronized Gray pointer only moves forward, by at most
two steps between samples, because the other clock may be up to 0.56%
faster.

The side that is reset raises its request at once and stops writing or
reading, but clears its own pointer only on the third edge of its clock after
the request rises. The other side sees the request through a two-flop
synchronizer and holds from the next edge, clearing its own pointer as it
holds and then acknowledging with its zero. Three periods of one clock are
longer than two of the other at the largest offset, so the request reaches the
other side at least two cycles before the first bit of the cleared pointer,
and still one cycle before it when either synchronizer resolves a cycle late.
The hold is then up when the pointer jumps. The request falls once the other
side's zero has arrived and at least one edge after the side's own zero,
which is two edges after its cleared pointer, so the other side has the
cleared pointer before it leaves its hold, one cycle after it sees the fall.

Power
-----

The lanes have M1 and M2 rails and M5 straps, which are their supply pins.
The top has M5 straps over its SRAMs for their M4 stripes, and M6 and M7
straps over the whole die, with its supply pins on M7. The 3% static IR-drop
limit is shared between the levels, since their drops add: 1% in the lane and
2% at the top, at the workload's power with 5 mW for each 256x256 macro and
2 mW for each two-port macro.

Scan
----

Flip-flops are swapped to SDFHx scan cells after the floorplan and stitched by
location after global placement. Within a domain, the flip-flops behind one
clock gate (or on the ungated tree) are kept together on a chain, and the
groups follow their centroids. A shift path between two gated branches sees
their skew and the derate on both, and with the chain following location
alone almost every link of the lane needed a hold buffer (2,300 of them).
Each lane has chain 0 on ``rx_clk`` and chain 1 on ``core_clk``. The top has chains of at most 1,000 flip-flops, one
domain a chain, and brings every lane chain straight to its own ports.
Synchronizers are not scanned, and no chain ends on a synchronizer's first
stage.
