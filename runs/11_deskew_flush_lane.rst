Deskew flush at alignment timeouts, and the lane rebuilt
=======================================================

The bench run ``deskew_fill`` (4170333) corrupts SKP ordered sets close
together at the largest lane skew. On the design before b818704 it filled a
deskew FIFO in every configuration tried. A lane that waits out the 16-cycle
limit at its SKP_END word holds about 16 words more than the others, settling
then raised every lane to the fullest, and the levels drained only at gearbox
bubbles. The next wait, or a second timeout, took them to 32:

.. code-block:: text

   ERROR 3511.555 ns: deskew FIFO overflow: lane 0 holds 32 of 32 words at cycle 3492, so it drops the next word
   4682.074 ns: round 1 recovered, 5 alignment errors, 4 retries so far, peak deskew levels by lane 32 32 32 31 31 30 29 28

The aligner now flushes the eight deskew FIFOs and the top's lane queues at
every timeout (b818704). On its own the flush also dropped the remote's
retraining SDS, which arrives while the leading lanes wait, and no later
flit was framed. The ``skp_errors`` run of design.json and three of the
``deskew_fill`` configurations then stopped on the bench's progress
watchdog:

.. code-block:: text

   1860.360 ns: cycle 1850 lane 0 SDS pushed, level 14
   1870.416 ns: cycle 1860 FLUSH levels 24 23 23 22 21 20 4 18 framed 1
   ERROR 21957.276 ns: no progress at the east ports or credits for 20000 cycles

The framing is therefore also counted at lane 0's FIFO tail, from two new
lane outputs, and taken from there after a flush (see the microarchitecture,
"Lane aligner"). The first try counted only the words kept, and missed the
word that the flush drops in its own cycle. Its framing was one word off, and
every flit after the realignment failed its CRC.

Bench
-----

Runs with the deskew level probe (``-DDESKEW_PROBE``), ``+skew_bits=192``.
A peak is the highest level in any round of the run.

.. list-table::
   :header-rows: 1

   * - ``deskew_fill`` run
     - Before b818704
     - Now
   * - +5600 ppm, seed 1
     - lane 0 full at cycle 3492; 5, 8 alignment errors in rounds 1 and 2
     - pass, one error a round, peak 25
   * - -5600 ppm, seed 1
     - lane 1 full at cycle 8262 (round 4)
     - pass, peak 25
   * - +5600 and -5600 ppm, seeds 2 and 3
     - not run
     - pass, peak 26
   * - +5600 ppm, ``+skp_lanes=7070``
     - lane 1 full at cycle 1916, 8 alignment errors
     - pass, peak 23
   * - -5600 ppm, ``+skp_lanes=7070``
     - lane 1 full at cycle 1912, 7 alignment errors
     - pass, peak 24

The peaks are reached in the wait that times out, just before the flush. In
the seed 1 and ``7070`` runs at both offsets, no level rose above 11 in the
1,000 cycles after any flush. The other runs of
design.json pass, and read latency stays at 9 cycles.

Sign-off's function checks (``--only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants (all, control)
   * - rx_lane
     - 17 of 17
     - 100 %, 100 %
     - 28 of 30, 19 of 20
   * - cxl_rx_wcb
     - 25 of 25
     - 100 %, 100 %
     - 25 of 30 (survivors 0, 2, 16, 26, 28 as before), 19 of 20

Lane build
----------

``make lane-view`` at 4 threads (c37b6d9). The new pins are on the east edge
with the other core-side pins, and the floorplan check passes:

.. code-block:: text

   deskew_flush x 93.93-94.014 y 11.664-11.688 M4
   PASS  pin sides: 106 pins, 0 off their edge

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 08 (97dc772, recorded at 8f31ddf)
     - c37b6d9
   * - cells (sign-off count), routed
     - 7,946, 9,028
     - 8,037, 9,163
   * - final core_clk, rx_clk setup (flow)
     - +13.1 ps, +245.5 ps
     - +9.5 ps, +233.5 ps
   * - setup, hold (sign-off)
     - +11.5 ps, +4.8 ps
     - +18.7 ps, +3.7 ps
   * - global route congestion
     - 3 cells
     - 119 cells (113 after repair), none in the ECO
   * - wire length (sign-off)
     - 80,458 um
     - 90,308 um
   * - rx_clk skew, insertion
     - 67.3 ps, 268.7 ps
     - 97.0 ps, 299.7 ps
   * - Gray pointer path, bit spread
     - 147.4 ps, 58.1 ps
     - 138.0 ps, 51.4 ps

The worst core_clk path is still ``deskew_pop`` into the read pointer.

Recorded sign-off
-----------------

``signoff run signoff/rx_lane.toml --record -j 4``:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 294 s
           fail slew/func/SS: 11 pins over; worst u_deskew.storage[15].stored[17]_reg/SI 0.4315 ns (at most 0.32)
   OPEN  sdc          23 of 24 items passed, 416 s
   SIGNOFF FAIL rx_lane (not signed off): 24 passed; failed: electrical; open: sdc

The slew misses sit on nets that an SDFHx1 flip-flop drives across 17.5 to
21.6 um of the 31.6 um lane height, each to one scan input and one read
multiplexer input. The lane ECO swaps only combinational drivers to SLVT, so
it left all six such drivers (``eco: slew driver ... left as it is``). The
rx_clk skew of 97.0 ps misses the 80 ps target in the project's clock-tree
check, from the PIPE capture branch (179.8 ps) to an elastic-buffer row
(276.8 ps). The rx side's logic did not change, so both misses are taken to
come from the new placement; neither was traced further. Both stand in
``signoff/pending``. The project's scan shift
(2 of 2 chains), four-state reset, Gray pointer and flat timing checks pass
on this lane.

Not run: the top's physical stages, so the top has not been timed with the
new lane views, and the top's ``signoff --early``.
