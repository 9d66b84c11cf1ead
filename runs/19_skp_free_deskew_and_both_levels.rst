SKP words out of the deskew FIFO, the settling spell, and both levels again
==========================================================================

Two lane-alignment defects of d2162e9 were mended in f4b4607, and both
levels were laid out again from synthesis at 8 threads.

SKP ordered sets a few blocks apart
-----------------------------------

Each elastic buffer repeats a SKP word below its low mark and drops one
above its high mark, lane by lane. With SKP ordered sets a few blocks apart
the lanes made their corrections at different sets. At each such set the
aligner held seven lanes at their SKP_END words while the eighth passed its
extra SKP word, and each held FIFO took in a word meanwhile. Only gearbox
bubbles drained them, so with the line 5,600 ppm slow the levels rose until
words arrived at full FIFOs and were dropped. In f4b4607 the deskew FIFO
takes every word but the SKP words (``deskew_push`` in ``rx_lane``), so every
lane's FIFO holds the same words whatever its elastic buffer repeated or
dropped, and aligned lanes reach every SKP_END word in the same cycle.

Lanes that lock apart
---------------------

The settling spell before a hunt counted cycles while a lane was out of lock
or had no word at its head, with an empty FIFO counted as close to the
others, and it could end in a cycle that dropped a SKP_END word. A lane
that locked last could then be aligned one SKP ordered set away from the
others, and the SDS that followed raised a lane alignment error. The spell
now clears while a lane is out of lock or in rx reset, counts only cycles in
which every lane has a word at its head, and cannot end in a cycle with a
SKP_END head.

Bench
-----

Both tests were written from the defects' descriptions, separately from the
mend (12d5749). ``dense_skp_slow_line`` runs the line 5,600 ppm slow with
192 bits of skew and own lane phases, with a SKP ordered set after every 2,
1 and 3 data blocks (12,000 cycles each, 4 to 20 SKP symbols a set), and
fails on any link error, retraining or unfinished store. A build with the
``DESKEW_PROBE`` define also fails when a FIFO holds more than 12 words.
``lock_apart_dense_skp`` brings the link up eight times with no skew, the
line 5,600 ppm fast and a SKP ordered set after every second block, with one
lane locking 2 to 4 blocks after the others. Sign-off allows 12 bench runs,
so ``+test=`` now takes a list of tests run one after another (3d64663).

.. list-table::
   :header-rows: 1

   * - Run
     - d2162e9 (before)
     - f4b4607 (after)
   * - ``dense_skp_slow_line``, seeds 1 to 16 (probe build)
     - 16 of 16 fail, above 12 words from cycles 858 to 7,327; 13 fill a
       FIFO and report link errors
     - 16 of 16 pass, highest level 11
   * - ``lock_apart_dense_skp``, seeds 1 to 16 (probe build)
     - 16 of 16 fail, in every round that resets the lanes with the link up
     - 16 of 16 pass, 128 link-ups
   * - ``deskew_fill``, 30 resets of lane 7 each 125 cycles after lock,
       seed 1 (probe build)
     - fails with 15 errors, peak levels 29 to 32
     - passes, peak levels 8 to 13
   * - ``latency`` at -5,600 ppm with own lane phases (not a sign-off run)
     - 4 of 4 fail at 10 or 11 cycles by the bench's figure
     - seeds 2 and 3 of 1 to 3 fail at 10 cycles by the bench's figure

The bench's latency figure counts from a fixed lane delay of 21 core edges
after the PIPE word. A build with the ``LANE_DELAY_PROBE`` define (9f62c25)
times each watched word's real pop instead. It measured lane delays of 20 to
24 edges, and every read leaving 3 to 7 cycles after its pop, at -5,600,
-250, 0 and +5,600 ppm with 0 and 192 bits of skew. The failures in the last
row, and the sign-off entry of ``latency`` at seed 2 (seed 1 passes), come
from that fixed delay, which reads up to 4 cycles high. The design review's
case S5, three empty entries in a row from the elastic buffer's read side
below its low mark, was worked from the RTL and was not seen in these runs.

The lane mutants that the lane's sign-off leaves (see below) were each
studied for a test at the top's ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why the top's ports cannot show it
   * - 2
     - the elastic buffer reads as soon as it is not empty
     - the buffer settles between the write side's high mark and the read
       side's low mark either way: at 0 ppm at a fill of 14 against 15, at
       +5,600 ppm at 15 in both, and it refills after a core reset before
       the link can retrain
   * - 8 and 22
     - ``os_start`` on every word, or on none
     - the top reads ``deskew_os_start`` only to compare the lanes, and all
       eight lanes carry the mutant. Lanes can come a word apart only at a
       SKP ordered set that differs between them, where they meet at a
       SKP_END word again or time out, and lanes a word apart that enter an
       ordered-set block from data differ in ``deskew_os``
   * - 10
     - the write side drops any number of SKP words of a set above its
       high mark
     - SKP words never enter the deskew FIFO, so the only effect is a fill
       about one word lower, inside the buffer's own spread
   * - 16
     - the lane's rx_clk mux passes an inverted scan clock
     - it acts only in scan mode, which the bench uses only for the reset
       flush at start-up, and the lane's chains are not in the RTL

Lane of f4b4607
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup at SS
     - hold
     - cells, utilization
   * - placement
     - +27.1 ps
     - +9.2 ps
     - 8,184, 59.5%
   * - clock trees
     - +15.2 ps
     - +5.3 ps
     - 9,234, 65.3%
   * - global route
     - +8.7 ps
     - +3.9 ps
     - 9,234, 65.3%
   * - final (route 0 markers, ECO)
     - +14.2 ps
     - +5.2 ps
     - 9,247, 65.3%

The lane took 15 minutes from synthesis to its views. The outline is now
94.50 x 31.86 um, since both levels size their outlines from both synthesis
reports. Sign-off of the lane (``signoff run --record`` at daafdc6, with
every bench change of this record) passed 25 items with setup +10.8 ps and
hold +5.2 ps, gate-level runs 24 of 24, and left the mutants check open at
25 of 30 (85% needed), with the control draw at 17 of 20: SIGNOFF OPEN.
With the SKP words out of the FIFO, the elastic buffer's start level and
its SKP corrections no longer show in the words that leave the lane. The
first sign-off run, before the new tests, gave the same survivors.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1449 s
   OPEN  mutants      1 of 2 items passed, 1664 s
   SIGNOFF OPEN rx_lane (not signed off): 25 passed; open: mutants

The lane's own checks on the routed lane: rx_clk skew 39.7 ps and insertion
239.3 ps, Gray pointer path 132.8 ps and bit skew 43.1 ps, flat timing of
both modes at SS and FF (setup +10.8 ps, hold +5.2 ps at FF), and both scan
chains shifted.

The top's mutants check at daafdc6 (``signoff --only
lock,design,bench,coverage,mutants``) read 25 of 30 with the same five
survivors as before, and 19 of 20 in the control draw, survivor 103 again.

Top of f4b4607
--------------

The top was laid out from synthesis at 8 threads, beside the lane's flow,
its sign-off and the bench runs. Its placement, trees and routing read the
placed lane's estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup at SS (TNS)
     - cells, utilization
     - notes
   * - synthesis
     -
     - 59,847 (yosys), 8,670 um2
     - 123 s
   * - floorplan
     - +110.0 ps
     - 59,826, 52.0%
     - 116 s
   * - placement
     - -6.5 ps (-9.4 ps)
     - 63,623, 53.0%
     - 276 s
   * - clock trees
     - -41.3 ps (-137.1 ps)
     - 70,063, 54.5%
     - hold -241.7 ps at FF on the PIPE inputs into the lanes; 564 s
   * - global route
     - +0.1 ps (0)
     - 71,083, 54.8%
     - no congested cell; no net over 50 um outside its pins' box, 419 over
       20 um (at most 42.3 um); 1,661 s

The worst path after the trees ran from ``u_link.u_assembler.word_valid``
to the request arbiter's data clock gate through 19 stages; the global-route
stage's repair took it to +0.1 ps, where the worst path runs from lane 2's
receiver read pointer into the flit assembler's word sum. The top of d2162e9
read -67.4 ps at the same stage.

The detailed route started from the global-route stage at 8 threads at 22:34
and counted, after each pass, 40,952, 16,473, 17,025, 5,087, 3,317, 2,091,
1,547, 1,199, 877, 698, 392, 293, 236, 189, 185, 152 and 117 violations, and
it was still running after its 17th pass when the record closed, at a peak
of about 23 GB. The first three passes took 18 to 23 minutes each with about 7.5
threads busy, and the later ones about 10 minutes with one thread busy, as
the markers gathered in a few routing tiles. The route of d2162e9 counted
1,265 after its tenth pass, against 698 here.

The router wrote its markers every fourth pass (``-drc_report_iter_step 4``,
f4b4607). After the twelfth pass 236 markers remained: end-of-line keep-outs
(98), metal spacing (54), shorts (43), end-of-line spacing (31) and cut
spacing (10), on M2 (96), M3 (66) and M4 (31) mostly. All 236 lie in one
box, x 230 to 270 um and y 100 to 130 um, 10 to 40 um above banks 5 and 6
and over the 6 um gap between those two pairs. After the fourth pass 3,307
of 3,317 lay within x 200 to 280 um and y 80 to 160 um. The cells in its busiest part (x 228 to 252 um, y 100 to
120 um) fill 150 of its 480 um2 and are mostly the banks' write-data
selection: 521 OAI22x1, 171 OA21x2, 117 OA22x2 and 130 OR4x1, with 92
BUFx2. The cell density there is no higher than elsewhere in the band, so
the cause is the wiring of the 256-bit write buses of the lower banks,
which the placer gathers over the gap between the lower bank pairs. A
placement that spreads those gates along the bank row, or a routing
blockage of the gap's mouth on M2 and M3, is the next layout's change; it
was not tried in this record.

make ci of 7dbb02a in an empty build folder at 4 threads passed 11 of 12
steps. The read-latency probe failed all four runs on "no read in a flit
split by an ordered set": it found split flits from the ``deskew_os_start``
marks, which a SKP ordered set no longer carries. From f5a26a7 it counts an
ordered-set word after a data word as a new block, and its four runs pass
(4 to 8 cycles from the last word, composed worst case 9; at -5,600 ppm six
reads met two or more empty aligned cycles, at most 8 cycles).
make ci of f5a26a7 in an empty build folder at 4 threads then passed 12 of
12 steps in 36 minutes, beside the route.

Not run
-------

The top's detailed route had not ended when the record closed, so the
top's ECO, final stage, GDS, sign-off and the project's checks that read the
final top did not run. The lane's ECO, GDS and views were built, and its
sign-off ran twice.
