Lane aligner: unaligned lanes meet at an SDS
============================================

One defect found on the RTL of 3e0ff04 was mended in d2162e9: after a lane
rx reset with a SKP ordered set after every block or two and 6 ns of lane
skew, the lanes never settled and the link retrained without end. The top of
d2162e9 was laid out from synthesis at 8 threads. The lane's RTL is
unchanged, so the lane signed off in run record 16 stands.

The defect
----------

After a lane loses lock or enters rx reset, and after a wait that reaches
the 16-cycle limit, the lanes settle before they hunt for a SKP ordered set
again. Settling ended only after 10 cycles in which no lane dropped a
SKP_END word. With a SKP ordered set after every block (about one SKP_END
word per lane every 9 cycles) and the eight lanes' SKP_END words spread over
3 to 5 cycles by the skew, that spell never came. Every retraining's SDS
then met lanes that were still settling, the settling alignment error of
3e0ff04 was raised, and the remote retrained again.

SKP timing alone cannot resolve such a link: when SKP ordered sets lie
closer together than twice the lane skew, a lane 6 words behind and a lane
3 words ahead of the others look the same at the SKP_END words. The SDS of a
retraining is the one marker that no other block repeats within the skew.
In d2162e9 lanes that are not aligned, whether they settle or hunt, wait at
an SDS as at a SKP_END word, with every FIFO free to pop. When every head
is an SDS the lanes are aligned and the SDS starts the framing. A wait that
reaches 16 cycles is reported and flushed. Aligned lanes that disagree at an
SDS report it and realign there. The settling error of 3e0ff04 is dropped,
since such an SDS now aligns the lanes.

Bench
-----

The test ``rx_reset_dense_skp`` was written from the defect's description,
separately from the mend (3d5bffc): two rounds of a lane rx reset of 20 to
100 cycles in mid-traffic, at a SKP ordered set after every block
and after every second block, 192 bits of skew and 5,600 ppm, with at most
8 retrainings a round. It also runs as the last phase of ``skp_errors``.

.. list-table::
   :header-rows: 1

   * - Run (+offset_ppm=5600 +skew_bits=192)
     - 3e0ff04
     - d2162e9
   * - ``rx_reset_dense_skp``, seeds 1 to 8 (first runs) and 1 to 160
     - 0 of 8 at each interval, 9 retrainings when stopped
     - 160 of 160, one retraining in each of the 640 rounds
   * - ``hand_over_gaps_short_skp``, seeds 1 to 160
     - 156 of 160 (run record 17)
     - 160 of 160
   * - ``skp_errors``, seeds 1 to 40
     - not run
     - 38 of 40, and 40 of 40 with the bench of dc7b748 (see below)
   * - ``deskew_fill`` with three lane resets, seeds 1 to 40
     - not run
     - 40 of 40
   * - ``acceptance``, seeds 1 to 20
     - not run
     - 20 of 20
   * - ``link_errors``, seeds 1 to 20 (1 to 40 with 58a6096)
     - seed 7 fails
     - 19 of 20, seed 7 fails as on 3e0ff04; 40 of 40 with the bench of
       58a6096
   * - bench (25 runs, signoff)
     - 24 of 25 (``skp_errors`` stops in its new phase)
     - 25 of 25

The hand-over gap rounds still take hundreds of retrainings each (668 in
seed 1 of ``hand_over_gaps_short_skp``): a lane that lost 36 to 60 words
lies beyond the 16-cycle wait until the 5,600 ppm offset lets it catch up,
and every SDS wait in between times out and is reported.

Mutant tests written in this record (89665c3, bec1f85, 496c9f9) add two
phases to ``link_errors``: control flits at all eight flit positions with
slots 1 to 3 filled, and a wait that times out while lane 0 is locked but
has seen no SDS since it locked again. Sign-off's mutants check at 496c9f9
reads 25 of 30 in the main draw, with the same five survivors, and 19 of 20
in the control draw, against 17 of 20 at 6c21d07 (survivors 101 and 106
caught). Survivor 103, the SDS wait's term of the flush on an abandoned
wait stuck at 1, flushes every FIFO in every cycle that a lane is out of
lock, and no test catches it.

Seeds 19 and 30 of ``skp_errors`` failed in the new phase with 9
retrainings after the reset of a lane that the gap phase before it had left
19 words behind its line. The gap case set its line back to full rate with
the lane still behind, so the rest of the run had about 19 ns of skew,
beyond the 6 ns that the lanes absorb. From dc7b748 the gap case keeps its
line slow until every lane has caught up (at most 3,272 cycles for 19 words
at seed 19), and seeds 19 and 30 then pass with one retraining a round.

Seeds 7 and 37 of ``link_errors`` (of 1 to 40) fail the same way on 3e0ff04
and d2162e9: after the phase with invalid PIPE words on every lane, every
retraining ends in an alignment error (every 150 ns on 3e0ff04, every 25 ns
on d2162e9, where the SDS wait times out) and the run stops on "no
progress". A trace of seed 7 showed the cause in the remote model: an
invalid word holds its lane's stream back by one word for good, so at
5 per mille the lanes drift apart, and lane 5 ended 20 words behind lanes 0
and 4, beyond the 6 ns that the lanes absorb and the 16-cycle wait. The
retraining itself is correct: every lane carries the SDS of the same block,
and lane 5's SDS is still four words away when the wait ends. Seed 37 ends
18 words apart, and seed 39 recovers after 115 errors at 17 words. From
58a6096 an invalid word comes from a spare cycle of a line that runs slower
than rx_clk by the invalid rate, and the lane hands the held word over at
its next spare cycle, so each lane stays within two words of its line.
``link_errors`` then passes seeds 1 to 40, and the bench 25 of 25.


Top of d2162e9
--------------

The top was laid out from synthesis at 8 threads beside CI and the bench
sweeps. The lane's views of 23443c0 were kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup at SS (TNS)
     - cells, utilization
     - notes
   * - synthesis
     - 
     - 59,914 (yosys), 8,668.5 um2
     - 106 s
   * - placement
     - -0.2 ps (-0.2 ps)
     - 63,525, 53.0%
     - 221 s
   * - clock trees
     - -10.5 ps (-21.8 ps)
     - 68,967, 54.4%
     - hold -241.2 ps at FF on the PIPE inputs into the lanes; 609 s
   * - global route
     - -67.4 ps (-457.1 ps)
     - 70,006, 54.6%
     - no congested cell; 3 nets over 50 um outside their pins' box (at most
       53.0 um), 529 over 20 um; 1,813 s

The worst path after global routing runs from
``u_link.u_assembler.slot_b_sectors[163]`` to ``u_link.u_decoder.hold_line[5]``
through 12 stages. Its OA22 gate takes 343 ps behind a buffer that drives
57.6 fF at a 134 ps slew: the sector-select bits fan out to every line's
dirty and present bits, as in the recorded sign-off of 830a0ae. The top of
3e0ff04 read -42.7 ps at the same stage.

The detailed route started from the global-route stage at 8 threads at
18:30 and counted, after each pass, 44,779, 18,393, 19,829, 6,120, 3,987,
2,760, 2,266, 1,845, 1,417, 1,265, 765, 473, 368, 310, 210, 164, 150, 150,
115, 115, 113, 112 and 112 violations, at a peak of 23.9 GB. The first passes
took about 25 minutes each and the later ones 11 to 21 minutes, with about
1.3 to 1.5 of the eight threads busy. After the twenty-second pass the 112
markers were metal spacing (21 on M1, 27 on M3), shorts (13 on M2, 6 on M3,
3 on M4), end-of-line keep-outs (12 on M2, 8 on M3, 6 on M4), end-of-line
spacing (8) and cut spacing (7 on V3 and V4). The route of b1d078c came
down to 19 markers by its twentieth pass and ended after 28, so this route
stalls at about five times that count. Where its markers lie is not known:
the router writes its marker report only when it ends. The route was
stopped at the end of this record's session, so the top's ECO, final stage,
GDS and sign-off of d2162e9 did not run.

make ci of 52ecc0c (the RTL of d2162e9 with every bench change of this
record) passed 12 of 12 steps in an empty build folder at 4 threads.

Four-state reset simulation of the top's synthesized netlist
(``scripts/reset_x.sh cxl_rx_wcb``) passes on d2162e9.

Not run
-------

The top's ECO, final stage, GDS, sign-off and the project's checks that
read the final top did not run in this record. The lane was not laid out
again, since its RTL is unchanged.
