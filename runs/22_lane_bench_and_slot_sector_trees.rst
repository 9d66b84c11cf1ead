Lane testbench, the slot-sector trees, and the south-row blockage again
=======================================================================

The RTL is that of f4b4607, unchanged.

CI
--

CI of f2f4309 failed in its first lane placement. The Makefile exported
``OPENROAD`` before ``OPENROAD ?= openroad``, so an unset ``OPENROAD`` was
made defined and empty, and every OpenROAD stage ran ``-no_init`` as a
command:

.. code-block:: text

   floorplan rx_lane: running, log in build/rx_lane/logs/floorplan.log
   bash: line 10: -no_init: command not found

a792627 exports it after the defaults. ``make ci`` of a792627 in an empty
build folder at 4 threads, with ``OPENROAD`` unset, passed 13 of 13 steps
in 60 minutes.

Lane mutants
------------

The lane's mutants check caught 25 of 30 of its "all" draw (26 needed).
The sign-off replaces the ``rx_lane`` module itself, so all eight lanes of
the top's bench carry each mutant, and the top's ports could not show
survivors 8 and 22: the top reads ``deskew_os_start`` only to compare the
lanes with each other. ``tb/rx_lane_tb.sv`` (c92e910 on its own, here
cherry-picked) tests the lane alone, with a one-lane transmitter written
from the interface specification, pops the deskew FIFO every cycle and
checks:

- every delivered word and its ``os``, ``os_start``, ``skp_end`` and
  ``sds`` marks against what was sent;
- that the first word after lock starts the 31st block after an EIEOS;
- that the words on either side of a SKP ordered set leave no fewer cycles
  apart than the SKP words sent less the one that may be dropped;
- that across 24 rx resets, each after six blocks of ordered sets, no data
  word or SDS arrives at the FIFO twice, and that ``stat_lock`` falls and
  ``stat_rx_reset`` rises in each.

It runs as an extra bench of the lane's sign-off configuration, in four
runs (``stream`` and ``rx_resets`` at +5,600 and -5,600 ppm) of 0.14 to
0.15 s each. The lane's sign-off of ba4d1e9 (``signoff run --record``, at
4 threads, on the routed lane of run record 20) then passed every check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2487 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its 16 recorded figures equal those already in ``runs/signoff.csv``
(setup +10.8 ps, hold +5.2 ps).

.. list-table::
   :header-rows: 1

   * - Mutants of the lane
     - before
     - with the lane bench
   * - "all" draw (26 of 30 needed)
     - 25
     - 29
   * - control draw (14 of 20 needed)
     - 17
     - 17

Survivors 2, 8, 10 and 22 are caught, all by the ``rx_resets`` run at
+5,600 ppm. Survivor 16, the scan clock inverted in the ``rx_clk`` mux,
still survives: with ``scan_mode`` low the mux passes ``rx_clk`` as
before, the RTL has no chains to shift, and in a capture cycle the rx-side
registers only move the cycle in which a word crosses the elastic buffer,
which no rule of the specification fixes. That is an argument, not a
proof. The sign-off counts an extra bench for the mutants check but not at
a release, where the top's bench alone still catches 25 of 30. The lane
bench alone catches 23, since it has no PRBS or bad-sync-header cases.

The checks rest on two assumptions that the interface specification does
not state outright: that both sides of the elastic buffer move one entry a
cycle (the plan's lane description says so), and that a data word reaches
the deskew FIFO at most once. Survivor 2 needs an old data word in the row
that the read side restarts from, so it is caught by chance: a copy of the
mutant made by hand escaped one seed and offset out of 24.

The routing hot spot
--------------------

Run records 19 to 21 put the last markers of every top route in x 228 to
270 um, y 100 to 130 um, and called the cells there the banks' write-data
gates. Tracing them in the global-route database of run record 21 shows
otherwise. No cell in that box drives an SRAM pin. Its 1,150 OAI22x1 take
the flit assembler's slot sectors (``u_link.u_assembler.slot_a_sectors``
and ``slot_b_sectors``) and buffered selects, and feed trees of OR4x1 and
OR5x1 (918 and 179 of their loads) that end in the merge stage's
``partial_state`` and the link's release entries.

.. list-table::
   :header-rows: 1

   * - Global routes in 10 um squares (run record 21's build)
     - M2
     - M3
     - M4
   * - the box, five squares
     - 2,428 to 2,567
     - 2,414 to 2,762
     - 1,707 to 2,119
   * - mean of the die
     - 919
     - 932
     - 509

The figures are the lengths of the global router's guides whose centre
falls in each square, in um, so they count the router's own demand and
not free tracks. The box has the die's highest demand on M2 and M3, and
5,818 of the 6,149 nets whose guides pass through it have a pin in it, so
the demand is the trees' own wiring and a routing-only change (a lower
track share there) would not move it. Its cells fill only 33% of the area,
as much as elsewhere in the band, and its pins (about 1,200 in each 10 um
square) are fewer than in the squares at the east ports (up to 1,481 at
73% of the area), which routed clean. The box lies against the top edges
of banks 5 and 6, whose obstructions cover M1 to M4.

A scratch run placed the top without the blockage, then
added it, took the 2,836 cells under it out and placed them again with an
incremental global placement. It read -68.2 ps after placement, through
the slot-sector trees themselves (``u_store_buffer.address_file`` to
``partial_state``, 22 stages), against -6.5 ps without the blockage and
-43.5 ps with it from the start. That was not taken. a1ec105 puts the
blockage of b10ab06 back, the one layout on which a top route has come
close to the end (3 violations after 17 passes, run record 20).

The top
-------

The top was built again from synthesis at 8 threads, with the blockage.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup at SS (TNS)
     - cells, utilization
     - time
   * - placement
     - -43.5 ps (-90.5 ps)
     - 63,888
     - 406 s
   * - clock trees
     - -118.6 ps (-404.9 ps)
     - 70,972, 54.7%
     - 1,183 s
   * - global route
     - -47.6 ps (-156.4 ps)
     - 71,654, 54.9%
     - 2,251 s, no congested cell

Placement and the trees repeat b10ab06's figures exactly. The global-route
stage, whose repairs do not repeat exactly, reads -47.6 ps where b10ab06's
read -92.7 ps (before its repairs -95.7 ps, after the first repair -66.5
ps). Its worst path is still ``evict_ready`` into the merge stage's
``credits_owed``, whose logic stands far from the east edge, with 107 ps on
its last long-wire buffer. The port's input delay starts from the tree's
latency at the ports (511.1 ps), and the ``credits_owed`` registers are
clocked at 438.3 ps, so 73 ps of the path's budget go to the tree.

The detailed route started from the global-route stage at 8 threads at
12:39 UTC, beside CI and the two bench runs at 4 threads each for part of
its first three passes. It counted, after each pass:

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
     - 11
     - 12
     - 13
     - 14
   * - this route (a1ec105)
     - 39,150
     - 15,270
     - 15,207
     - 4,593
     - 2,332
     - 1,655
     - 1,200
     - 1,014
     - 753
     - 616
     - 267
     - 189
     - 161
     - 134
   * - run record 20 (b10ab06)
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
     - 171
     - 49
     - 40
     - 38

The first three passes took 41, 44 and 31 minutes, the fourth 15, and the
later ones 4 to 8 minutes each. After the 13th pass all 161 markers lay in
x 255 to 279 um and y 119 to 148 um, just north-east of the blockage, where
the slot-sector trees now stand. The same placement and clock
trees, with a global-route stage whose repair came out differently, route
more slowly than in run record 20. The route was still running when this
record closed, and it stops with the session.

A route that survives a stop
----------------------------

The route stage writes its database only at its end, so each stopped route
of the top has been lost. Run on the routed lane's global routes at 3
threads, ``detailed_route -droute_end_iter 3`` ran four passes (3,792,
518, 339 and 7 violations), and a second ``detailed_route`` in a new
session, from the database that the first wrote, took up its wires and
counted 7, 7, 7 and 0. The router counts passes from 0, so an end of N
gives N + 1 passes.

The top's route stage (``flow/lib/stage_route_chunks.tcl``) now runs its
passes in chunks, each in an OpenROAD session of its own
(``flow/lib/route_chunk.tcl``), and keeps the wires of each chunk with the
hash of the global-route database that they grew from. When the stage runs
again after a stop, it goes on from the saved chunk if that hash matches,
and starts again from the global routes if not. The lane keeps the single
route of ``flow/lib/stage_route.tcl``. Each chunk starts the router's own
order of passes again, which matters: on the lane, in chunks of two passes
at 3 threads, stopped in its second chunk and started again, the stage
counted:

.. code-block:: text

   route: passes 1 to 2
   route: 518 markers after 2 passes
   route: passes 3 to 4
   (stopped)
   route: going on from the saved wires after 2 passes
   route: passes 3 to 4
   route: 343 markers after 4 passes

where the unbroken route had 339 and 7 after its third and fourth passes.
Taken up again after those four passes with the rest as one chunk, it
counted 343, 343, 343, 23, 13 and 0, in passes of 1 to 2 minutes against
about 4 for the first passes. A route read back after the unbroken run's
four passes (7 violations) likewise counted 7, 7, 7 and 0. Each chunk thus
spends its first three passes without gain. The top therefore routes its
first three passes, which take most of the time, as one chunk and the rest
as a second (``ROUTE_CHUNK_PASSES="3 62"``), so a stop after the first
chunk loses at most the second, at the price of those three passes.

Top mutants
-----------

The top's mutants check of f9590f8 (``--only mutants``, 4 threads) caught
25 of 30 of the "all" draw with one more proved equivalent, and 19 of 20 of
the control draw, the same survivors as before (0, 2, 7, 28 and 29). No
better test was found. Working from the specification and the RTL,
survivor 7 changes the design only at exactly 8 owed credits, which needs a
request credit back from the remote within about 7 cycles, while the
elastic buffer alone holds a word for 12 or more. Survivor 28 needs 16
release entries in use, or 15 all waiting for their flit's CRC, where at
most five can wait. Survivor 29 acts only at a seen fill of 0, 1, 10 or 11,
and the read side repeats entries below 13. The pending row now says so.
These are arguments, not proofs.

Not run
-------

The top's ECO, final stage, GDS and sign-off, and the project's checks
that read the final top, did not run, since the top's detailed route did
not end in this session. The chunked route stage has not run on the top,
and whether the top's route converges as well in two chunks as unbroken is
not known.
