LRU victim test, ECO pin access, and a blockage over the south bank row
======================================================================

The RTL is that of f4b4607, unchanged. Both levels were built again from an
empty build folder at 8 threads.

An inverted LRU update
----------------------

With the rank update in ``line_state`` inverted (the ways at or below the
touched rank move down instead of those above it), every bench run of CI
passed, since no case checked which way a miss evicts. ``lru_victim``
(e9a0a41) fills each set's four ways, stores to them again in orders drawn
from the seed, misses three times a set, and checks that the single FILL on
``req_*`` and the single LINE stream on ``evict_*`` of each miss carry the
page that the bench's own order of stores makes least recently used. Age
and idle evictions are held off (``AGE_LIMIT`` 0, ``IDLE_INTERVAL``
ffffh). It runs in the sign-off's bench entry after ``ordering,partial``.
The interface specification now says that only stores set a line's place
in the order (1c4abea), as the RTL does.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of f4b4607
     - inverted rank update
   * - ``lru_victim``, seeds 1 to 8
     - 8 of 8 pass, 12 misses checked each
     - 8 of 8 fail, 3 or 4 wrong victims each

``scripts/patched_bench.sh`` builds the bench on a copy of ``rtl/`` with a
patch applied. CI runs ``lru_victim`` on
``tests/cases/line_state_lru_inverted.patch`` and passes only when it fails
with a wrong victim; a patch that no longer applies fails the step. That
build runs at -O0 and without sign-off's ``--x-initial unique``, so it is
not the sign-off's bench build.

.. code-block:: text

   ERROR 1878.000 ns: lru_victim: trial 0 miss 2 in set 1 evicted page 1704 (FILL ddec6008a1,
     LINE ddec6008a1), not the least recently used page 1703 (db654221dd)
   PASS bench-lru-inverted: refused a bad input (217 s)

ECO stop on a pin without access point
--------------------------------------

At a51bbbf the top's ECO stopped in its detailed route with DRT-1231 on
``u_wcb.u_merge.m1_valid_reg/SE``, a pin of a cell that the ECO had not
changed, and ``make signoff`` ended there. The message stands among the
detailed-route worker's net setup, so the router met the pin when it
ripped up a kept net near a new cell and found no access point made for
it. From 89a47c5 the ECO routes inside a catch with its output teed to a
string. On DRT-1231 it destroys the wires of every net on each named pin's
cell, so that those nets are routed from their global routes, and routes
again, at most ten times; any other error still stops the stage.

Two attempts to provoke the stop on the routed lane, a buffer placed over a
scan flop's SE pin and M1 and M2 obstructions over a flop, routed with
markers and raised no error. The retry has therefore not yet run on a real
stop, and whether a second ``detailed_route`` in the session recovers is
not shown.

Lane
----

The lane of f4b4607 was built again to its views, and its sign-off
(``signoff run --record``, -j 4) gave the same figures as run record 19:
25 items passed, setup +10.8 ps, hold +5.2 ps, gate-level runs 24 of 24,
mutants 25 of 30, SIGNOFF OPEN. ``runs/signoff.csv`` did not change.

Top
---

The detailed route of f4b4607's top left its last 117 markers above the gap
between the south bank pairs, where the write-data gates of banks 5 and 6
gathered at the centre of the shared store and fill buses. A soft placement
blockage now covers x 230.1 to 264.1 um and y 90.2 to 125.2 um (b10ab06).
The global placer kept out of it (62 taps, about 100 repair buffers and two
flops stand there after placement), but the gates moved north of it rather
than towards their banks' pin edges.

.. figure:: cxl_rx_wcb_place_20.png

   Placed top of b10ab06: the empty square above the south bank row,
   between its two bank pairs, is the soft blockage.

.. list-table::
   :header-rows: 1

   * - Box
     - cells
     - cell area
     - most common
   * - x 230 to 264, y 90 to 125 um (blockage)
     - 166
     - 11.7 um2 of 1,190
     - TAPCELL 62, BUFx2 55
   * - x 230 to 264, y 125 to 160 um
     - 3,075
     - 384.0 um2 of 1,190
     - OAI22x1 855, OA22x2 420
   * - x 196 to 230, y 90 to 125 um
     - 2,869
     - 450.8 um2 of 1,190
     - SDFHx1 610, AO22x1 359
   * - x 264 to 298, y 90 to 125 um
     - 2,319
     - 342.4 um2 of 1,190
     - OAI22x1 394, SDFHx1 358

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup at SS (TNS)
     - cells, utilization
     - notes
   * - synthesis
     -
     - 59,847 (yosys)
     - 183 s
   * - floorplan
     -
     -
     - 184 s
   * - placement
     - -43.5 ps (ideal clocks)
     -
     - 476 s
   * - clock trees
     - -118.6 ps (-404.8 ps)
     - 70,972, 54.7%
     - 1,342 s
   * - global route
     - -92.7 ps (-269.7 ps)
     - 71,693, 54.9%
     - no congested cell, no net over 50 um outside its pins' box, 244 over
       20 um (at most 40.4 um); hold -241.5 ps on the PIPE inputs; 2,484 s

From the trees on, the worst path runs from the port ``evict_ready`` (east
edge, y 131.5 um) to ``u_wcb.u_merge.credits_owed``, whose logic the placer
put at x 159 to 198 um, y 261 um, 250 um of wire away; one buffer pair
carries it with 212 ps of wire delay. The top of f4b4607 without the
blockage read -41.3 ps after its trees, from ``u_link.u_assembler.word_valid``
to the request arbiter's data clock gate, and +0.1 ps after its global
route.

The detailed route started from the global-route stage at 8 threads at
00:53. Its passes counted the violations below, against the route of run
record 19 without the blockage. The first pass took 36 minutes, the second
and third ended with one thread busy for many minutes, and from the fourth
on each pass took about five minutes.

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - without the blockage (run 19)
     - 40,952
     - 16,473
     - 17,025
     - 5,087
     - 3,317
     - 2,091
     - 1,547
     - 1,199
     - 877
     - 698
   * - with the blockage
     - 38,721
     - 14,747
     - 15,204
     - 3,726
     - 2,113
     - 1,318
     - 775
     - 596
     - 413
     - 332

Passes 11 to 17 counted 171, 49, 40, 38, 38, 38 and 3. After the
thirteenth pass the last 40 markers lay in x 259 to 274 um and y 120 to
151 um, shorts and metal spacing mostly. The route of run record 19 still
had 117 after its 17th pass. The 18th pass was running at 3 violations
when the record closed, and the route stopped with the session.

After the fifth pass its 2,113 markers lay in x 220 to 280 um and y 100 to
160 um, 973 of them in x 260 to 280 um, y 120 to 140 um: the spot moved
north and east with the gates, and did not go away. End-of-line keep-outs
(890), shorts (532) and metal spacing (301) led.

A second build of the same RTL without the blockage, in its own folder at
the same 8 threads (db4c2f2), repeated run record 19's figures after
placement (63,623 cells, -6.5 ps, with ``evict_ready`` into
``credits_owed`` as its worst path) and after the trees (70,063 cells,
-41.3 ps). Its global-route stage read -6.0 ps, from
``u_wcb.u_merge.m1_first`` to ``partial_line``, against +0.1 ps in run
record 19, since its repair does not repeat exactly. The blockage
therefore cost 37 ps at placement, 77 ps after the trees and 87 ps at the
global-route stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - without the blockage (db4c2f2)
     - with the blockage (b10ab06)
   * - placement
     - -6.5 ps
     - -43.5 ps
   * - clock trees
     - -41.3 ps
     - -118.6 ps
   * - global route
     - -6.0 ps
     - -92.7 ps
   * - detailed route, violations after 17 passes
     - 117 (run record 19)
     - 3

The blockage lets the route end in about 17 passes, but the global-route
stage misses by 93 ps, far from the few picoseconds that a detailed route
should start from. db4c2f2 takes it out again, and the floorplan is that
of a51bbbf. A next attempt has to spread the write-data gates without
moving the merge stage's credit logic, which now sits 250 um from
``evict_ready``.

make ci of b10ab06 in an empty build folder at 4 threads, beside the top's
route, passed 13 of 13 steps in 53 minutes.

Not run
-------

The top's detailed route had not ended when the record closed, so the
top's ECO, with its new retry, its final stage, GDS, sign-off and the
project's checks that read the final top did not run. The build of
db4c2f2's top without the blockage reached its global-route stage and went
no further. No top of this RTL
has a sign-off, and the top's rows of ``runs/signoff.csv`` are still those
that the recorded sign-off of 830a0ae wrote.
