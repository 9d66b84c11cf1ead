Rebuild with the deskew flush, per-set read lookup and an ECO on estimated wires
================================================================================

Both levels were rebuilt from synthesis at 8 threads with the RTL of the
deskew flush and its D1 fix (cd90800), the top's timing changes of 09c6ec4
and the corrected scan chain order (01abc7d). Ahead of it, three scratch ECO
runs on the routed top of 830a0ae, each stopped after the ECO's global
route, decided how the ECO treats the nets that it adds.

ECO on estimated wires
----------------------

The ECO reads the routed level's SPEF and then inserts buffers, so the nets
that it adds have no parasitics, and the setup sizing and the hold repair
that follow see them as bare pins. The first scratch run, with the far-load
buffers grouped by place and the hold repair at 15 ps of margin, put in
7,536 hold buffers, one of them on the ``req_ready`` path:

.. code-block:: text

   [INFO RSZ-0046] Found 5300 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7536 hold buffers.
        2    1.3   15.9   27.4 1101.9 ^ hold33695/Y (BUFx2_ASAP7_75t_R)
                                -123.6   slack (VIOLATED)

The ECO now estimates every net from its placement after the first
far-load pass and reads the SPEF back over the routed nets, so that only
the added nets keep the estimate. Setup then read -82.6 ps where it had
read -62.6 ps with the added nets bare, and the hold repair met the same
1,555 endpoints with 410 buffers. A second far-load pass after the hold
repair, on the same estimates, found 106 nets still over 250 ps, most of
them the buffers' own nets.

.. list-table::
   :header-rows: 1

   * - ECO on the routed top of 830a0ae
     - setup on the ECO's global routes (TNS)
     - slew misses there
     - hold buffers
   * - 08dcac3, as recorded in run record 10
     - -90.7 ps (-658.8 ps)
     - 84
     - 3,111
   * - far-load groups, hold margin 15 ps
     - -123.6 ps (-705.4 ps)
     - 18
     - 7,536
   * - groups, added nets estimated, hold margin 5 ps
     - -72.7 ps (-400.6 ps)
     - 89
     - 410
   * - as above, second far-load pass
     - -66.7 ps (-453.4 ps)
     - 61
     - 410

The ECO of 23eaca0 takes the last row with a hold margin of 10 ps. These
runs stopped before the detailed route, so their hold after routing was not
measured.

Top floorplan
-------------

The first floorplan of the new RTL failed its supply check:

.. code-block:: text

   [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (141.3900 um, 124.4700 um) for VSS
   [ERROR PSM-0069] Check connectivity failed on VSS.

The die grew to 336.6 um, and the VSS strap in the 6 um gap between the
first two register files touched a macro halo and lost its vias. Row pieces
under 6 um, too narrow to be sure of an M5 strap pair, are now removed
(8f672d2): 2,404 rows instead of 3,485, and 1.7% fewer sites.

Lane
----

The lane was rebuilt with the marks of cd90800, the ECO of 52b2219 and the
chain order of 01abc7d, which sorts each chain on the strip first. Its scan
wire fell from 90.3 mm to 68.4 mm (sign-off's wire length), global route
left no congested cell, and the ECO found no flip-flop to size. The
recorded sign-off run is SIGNOFF OPEN with 25 checks passed and sdc open on
the PIPE budget row, as before the flush.

.. list-table::
   :header-rows: 1

   * - Lane
     - c37b6d9 (run record 11)
     - 52b2219 with cd90800 (run record 12, not recorded)
     - 23eaca0 (recorded)
   * - sign-off verdict
     - FAIL on 11 slew misses, sdc open
     - electrical fails only on the stale pending row, sdc open
     - OPEN, sdc only
   * - setup, hold in sign-off
     - +18.7 ps, +3.7 ps
     - +5.0 ps, +2.7 ps
     - +20.5 ps, +5.0 ps
   * - worst slew at SS
     - 0.4315 ns (11 over the limit)
     - 0.2964 ns
     - within the limit
   * - rx_clk skew, insertion
     - 97.0 ps, 299.7 ps
     - 61.1 ps, 263.1 ps
     - 42.3 ps, 241.2 ps
   * - core_clk skew, insertion
     - not recorded
     - 33.3 ps, 268.3 ps
     - 14.4 ps, 243.1 ps
   * - Gray data path, spread
     - 138.0 ps, 51.4 ps
     - 134.1 ps, 46.9 ps
     - 132.7 ps, 45.5 ps
   * - global route congestion
     - 119 cells
     - 13 cells
     - none
   * - cells routed, cell area
     - 9,163, 1,862 um2
     - 9,208, 1,869 um2
     - 9,055, 1,855 um2

Mutants catch 28 of 30 and 19 of 20 in control, gate-level runs pass 24 of
24 from random and all-ones starts, IR drop is 0.18% of VDD, and power is
3.31 mW. Scan shift passes both chains (1,570 and 1,369 flip-flops), flat
timing passes both modes at SS and FF, and SLVT is 11.8% of cells.

Deskew flush fix and bench
--------------------------

The D1 fix (cd90800) flushes the deskew FIFOs when a hunt ends during a
wait because a lane lost lock or entered reset, and marks every word
offered at a FIFO's tail. The bench's ``deskew_fill`` run gained two
rounds that reset lane 3 or drop lane 2's lock 11 cycles into a timed-out
wait. Both rounds pass with and without the fix, because the FIFOs drain to
11 to 16 words before the hunt starts again. Scratch runs that add two
corrupted SKP sets at the restart of the hunt show the fault:

.. list-table::
   :header-rows: 1

   * - RTL, scratch runs with the remote's retraining held
     - lock lost during the wait
     - lane reset during the wait
   * - before cd90800
     - lane 0's FIFO overflows, framing lost
     - lane 0's FIFO overflows, framing lost
   * - the flush alone
     - passes
     - recovers
   * - the marks alone
     - overflow, recovers after 17 CRC errors
     - overflow, recovers after 18 CRC errors
   * - cd90800
     - passes
     - recovers

Without the retraining held, the lock case stalls on every RTL: the two
sets reach a hunt that has not gained alignment, which the specification
reports as no error, and the lane's descrambler stays out of step until an
EIEOS. This is design-review row D5, with no RTL change.

A probe of the request arbiter's owed-credit count read a peak of 4 in
``model_cases``, 2 in ``ordering`` and at most 1 in every other run, so
the top's mutant survivor 6, which acts only at 8 or 24 owed credits,
stays. ``make ci`` passed its 12 steps on fbc3b7b in an empty build folder
in 28 minutes at 4 threads; the top's mutants check caught 24 of 30.

Top
---

The top built at 5997ace (RTL of 09c6ec4 with the D1 fix, the chain order
of 01abc7d, the floorplan of 8f672d2 and the global-route stage of 5997ace)
has 59,356 cells after synthesis, with 512 registers of the per-set sector
select where 128 stood before. The figures below are from the flow's
own reports at SS; no sign-off ran on this top.

.. list-table::
   :header-rows: 1

   * - Top stage
     - worst setup (TNS)
     - worst path
   * - placement
     - -2.7 ps (-8.2 ps)
     - ``u_wcb.u_line_state.ls_valid[12]`` to ``u_read_fetch.read_page[21]``
   * - clock-tree stage
     - -16.8 ps (-65.6 ps)
     - ``evict_ready`` to ``u_wcb.u_merge.credits_owed[1]``
   * - global routes, before repair
     - -205.6 ps (-32.8 ns)
     - the store buffer's address file to ``u_wcb.u_merge.partial_dirty``
   * - after setup repair
     - -47.9 ps
     - ``evict_ready`` to ``u_wcb.u_merge.credits_owed[1]``
   * - after the full global route that follows the repairs
     - -83.5 ps (-2,847.5 ps)
     - ``u_link.u_assembler.position[14]`` to ``slot_a_sectors[86]``

The global route left three congested cells (overflow 1 each) at x 238 to
260 um and y 113 to 119 um, in the band between the bank rows, and 187 nets
routed over 50 um outside their pins' box; at 830a0ae it left none. The
placement picture shows the cells packed in that band and the west of the
top area, beside the lanes, nearly empty. After the repairs and the full
route that follows them, 17 nets strayed over 50 um, and 296 pins missed
the slew limit on the global routes, up to 0.698 ns. The new worst path
is the per-set select: ``position[14]`` is clocked 100 ps after the select
registers, and an AND2x2 drives 46.2 fF to 13 loads at 377 ps of slew.

.. code-block:: text

     13   46.2  377.3  159.1 1283.2 ^ _96355_/Y (AND2x2_ASAP7_75t_R)
                                -83.5   slack (VIOLATED)

The stage took 4,366 s against 1,466 s at 830a0ae. With global-route
parasitics, the resizer sends each net that it changes through the
incremental router, and with congested cells every such route runs the
router's congestion passes. The slew repair took 37 minutes and the setup
repair 16; the hold repair on the same parasitics was still on its first
pass after 30 minutes when it was stopped, and now runs on placement
estimates (174 buffers in 5 minutes), since every net is routed again in
full after it.

The detailed route's passes left 37,145, 12,327, 12,158, 1,622, 372, 122,
68, 28 and 27 markers, against 35,738, 8,578, 6,929, 389, 24 and 0 at
830a0ae, and were still running at 27 markers, about 65 minutes in, when
the session ended.

Not run on this top in this session: the end of the detailed route, and the ECO, final stage, GDS, sign-off and the
project's own top-level checks (flat timing, core_clk tree across levels,
SLVT, utilization, port buffers, scan shift, reset) have not run on it.
