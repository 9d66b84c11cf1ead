Lane aligner: an SDS ends the skipping and is reported while the lanes settle
=============================================================================

One defect found on the RTL of 23443c0, a link that goes silent after a
retraining, was mended in two steps (8c6d3bd and 3e0ff04). The top of
8c6d3bd was laid out from synthesis at 8 threads and routed in part; the
top of 3e0ff04 was started at landing. The lane's RTL is unchanged, so the
lane signed off in run record 16 stands.

The defect
----------

After an alignment error by disagreement the lanes stay in step and skip
every SKP_END word until a data word passes on all lanes together. With one
lane 12 to 28 words behind the others (5,600 ppm, a PHY hand-over gap of 36
to 60 cycles) and a remote that retrains with training sets and a SKP ahead
of its SDS, no data run between two retrainings was long enough to pass on
all lanes together. The SKP after the retraining's SDS was then passed
unaligned, the RETRY_ACK after it was consumed without being taken, and a
later alignment reported nothing: the link stayed in DISCARD with no error.

Two mends were run on the bench:

.. list-table::
   :header-rows: 1

   * - Mend
     - Bench (25 runs)
   * - report an SDS that lane 0 consumes while the lanes hunt unaligned as
       an alignment error
     - 24 of 25: ``skp_errors`` retrained 620 times in 20,000 cycles and
       stopped on "no progress at the east ports or credits". The bench's
       remote retrains with EIEOS and SDS alone by default, so that SDS is
       always consumed unaligned, and every retraining raised a new error.
   * - end the skipping when lane 0's SDS passes with the lanes in step, as
       a data word on every lane does (8c6d3bd)
     - 25 of 25
   * - also report an SDS that lane 0 consumes while the lanes settle
       (3e0ff04)
     - 25 of 25, with the three-gap phase below added to ``skp_errors``

With the second mend the SKP ordered set after a retraining's SDS either
realigns the lanes or ends in a wait that reaches the 16-cycle limit, which
is reported, so the remote retrains again. The interface specification's
Lane alignment section says so. The bench's 25 runs pass with it; they show
only that it breaks nothing they cover.

Bench probe of the defect
-------------------------

The bench's ``skp_errors`` run was repeated with seeds 1 to 160 on the RTL
before the mend (51a9f59) and after it (8c6d3bd), with its two gap rounds
on lanes 2 and 7, SKP ordered sets every 37 blocks and four training sets a
retraining. All 320 runs passed. A scratch copy of the bench ran four gap
rounds a run on a lane drawn at random, with seeds 1 to 160 on the RTL
before the mend, and all 640 rounds recovered. With SKP ordered sets every
10 or 16 blocks (two and four training sets) all 60 seeds passed before the
mend too.

With SKP ordered sets every 6 blocks and one training set a retraining,
three gap rounds on random lanes failed on both RTLs. That setting is the
bench test ``hand_over_gaps_short_skp``, and the last phase of
``skp_errors``:

.. list-table::
   :header-rows: 1

   * - ``hand_over_gaps_short_skp``
     - 51a9f59, seeds 1 to 40
     - 8c6d3bd, seeds 1 to 40
     - 3e0ff04, seeds 1 to 160
   * - pass
     - 21
     - 9
     - 156
   * - "link silent for 1000 cycles with traffic owed"
     - 3 (seeds 31, 38, 40)
     - 3 (seeds 12, 17, 26)
     - none
   * - "no progress at the east ports or credits for 20000 cycles"
     - 16
     - 28
     - 4 (seeds 29, 97, 100, 124)

In the runs without progress every flit fails its CRC (2,387 CRC errors
and one RETRY_ACK at seed 1 on 8c6d3bd): with the lost lane lagging by
more than the SKP spacing, the lanes align on different SKP ordered sets,
so no lane error is raised, and the remote answers CRC errors with replays
alone. The silent runs are the defect of this record, and the mend of
8c6d3bd does not cure them.

A trace of the aligner at seed 26 on 8c6d3bd (a scratch build that prints
its state each cycle) shows the cause there. A hunt times out at 8,512 ns,
the error is reported and the FIFOs are flushed, and the lanes start to
settle. Settling ends only after 10 cycles in which no lane drops a SKP_END
word. With a SKP ordered set every 6 blocks and the lost lane tens of
words behind, the lanes' SKP_END words fall every few cycles, the count
reaches 9 at most, and the lanes never hunt again while the lag lasts. The
retraining's SDS is consumed at 8,555 ns while they settle, its RETRY_ACK
(sent at 8,589 ns) is dropped, and no later event reports anything. The
other silent seeds were not traced.

The mend of 3e0ff04 reports such an SDS as an alignment error, so the
remote retrains again. The four seeds that still stop on 3e0ff04 report
747 to 1,142 alignment errors and retrain as often. A trace of seed 29
from 20,000 ns shows the lanes aligning at a SKP ordered set every 24
cycles with lane 7's SDS one or two cycles away from the other lanes' SDS:
the lanes met at different SKP ordered sets, since a retraining's own SKP
ordered set and the periodic ones lie closer than lane 7's lag. Each
disagreement at the SDS is reported, the remote retrains, and its
RETRY_ACK never comes, since every retraining ends in a new error before
it. The other three were not traced. The phase added to ``skp_errors`` fails at the run's seed on
8c6d3bd ("no progress", 4,050 CRC errors) and passes on 51a9f59 and on
3e0ff04, so the run list holds no case that fails before either mend with
a silent link. ``skp_errors`` in its run-list form passes at seeds 1 to 160
on 3e0ff04.
Top of 8c6d3bd
--------------

The top was laid out again from synthesis with the mend; the lane's
stages and views were kept (inputs unchanged).

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup at SS (TNS)
     - Cells
     - Time
   * - synthesis
     - not timed
     - 59,916
     - 94 s
   * - placement
     - -0.6 ps
     - 63,500
     - 184 s
   * - clock tree
     - -25.7 ps
     - 69,673
     - 493 s
   * - global route, before repair
     - -162.8 ps
     - 69,673
     - 
   * - global route, after repair and reroute
     - -66.5 ps (-327.4 ps)
     - 70,558
     - 1,535 s

After the global-route stage the worst path runs from ``evict_ready`` into
the merge pipeline's owed-credit count through 10 stages, the same group
that led the top of 23443c0 (-1.9 ps). No cell is congested and no net's
global route runs over 50 um outside its pins' box (492 over 20 um, at most
42.2 um). Hold at FF on global routes is -241.1 ps on the PIPE inputs into
the lanes, as at 23443c0, which the later stages repair.
Cell area is 11,313.5 um2 and utilization 54.7%.

The detailed route passes left 44,645, 18,157, 20,294, 5,837, 3,337,
2,410, 1,912, 1,611, 1,483, 1,224, 644, 397, 318, 297 and 271 violations
in 15 passes over 2 hours 16 minutes at 8 threads, where the route of
23443c0 stood at 774 after 13. It was stopped there when the RTL changed
(3e0ff04), so the ECO, final stage, GDS and sign-off of the top of 8c6d3bd
did not run.

Top of 3e0ff04
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup at SS (TNS)
     - Cells
     - Time
   * - synthesis
     - not timed
     - 60,180
     - 101 s
   * - placement
     - -4.3 ps (-7.0 ps)
     - 63,665
     - 
   * - clock tree
     - -60.6 ps (-174.1 ps)
     - 70,050
     - 600 s
   * - global route, after repair and reroute
     - -42.7 ps (-101.9 ps)
     - 71,226
     - 1,738 s

After the global-route stage the worst path runs from
``u_wcb.u_evict_output.select_copies[11]`` to ``evict_data[80]`` through 10
stages. No cell is congested and no net's global route runs over 50 um
outside its pins' box (369 over 20 um, at most 40.3 um). Hold at FF on
global routes is -241.1 ps, on the PIPE inputs into the lanes as before.
Cell area is 11,383.6 um2 and utilization 54.8%. The detailed route was
started at landing and stopped with it; the databases through the
global-route stage are kept in the build folder for the next run.

The placed top of 3e0ff04 is in ``cxl_rx_wcb_place_17.png``: the eight lanes stacked
along the west edge, the eight SRAM banks above and below the core logic,
and the store buffer's register files in its middle.
