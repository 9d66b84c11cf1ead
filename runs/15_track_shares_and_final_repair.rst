Track shares of the top's global route, and a repair on its final routes
=======================================================================

The elastic-buffer reset fix was merged (db10eaf) and the lane rebuilt and
signed off. Scratch runs on the clock tree of the top built from 6d8e9f6
then found why every full global route of the top lost its timing, and the
top was rebuilt from synthesis with the cure (b1d078c).

Lane of db10eaf
---------------

The merged tree passed ``make ci`` in an empty build folder (12 of 12
steps, the top's bench, coverage and mutants included) and
``signoff run signoff/rx_lane.toml --only mutants,gatesim,bench,coverage``
(bench 17 of 17, coverage 3 of 3, mutants 2 of 2, the gate-level runs of
the synthesized netlist). The lane was rebuilt to GDS and views at 8
threads, and ``signoff run signoff/rx_lane.toml --record -j 4`` reads OPEN
on the sdc group's pending PIPE budget row only:

.. list-table::
   :header-rows: 1

   * - Lane, recorded sign-off
     - 23eaca0
     - db10eaf
   * - setup (SS)
     - +20.5 ps
     - +8.0 ps
   * - hold (FF)
     - +5.0 ps
     - +6.5 ps
   * - cells by sign-off's count
     - 8,036
     - 7,955
   * - cell area
     - 1,854.8 um2
     - 1,845.9 um2

Track shares
------------

Two scratch global-route stages ran from the saved clock tree of the top of
6d8e9f6 at 4 threads, one at the old track shares (0.3, 0.25, 0.2, 0.2,
0.15 and 0.15 on M2 to M7) and one with five points more of each layer
left to the global router (0.25, 0.2, 0.15, 0.15, 0.1 and 0.1). The
router's own report of the first route at the lower shares shows the room
that it had:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1304147        399947           30.67%             0 /  0 /  0
   M3             1699980        585211           34.42%             0 /  0 /  0
   M4             1417472        390348           27.54%             0 /  0 /  0
   M5             1685740        380017           22.54%             0 /  0 /  0
   M6             1694052        362279           21.39%             0 /  0 /  0
   M7             2161300        207403            9.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1525065 um

.. list-table::
   :header-rows: 1

   * - Top of 6d8e9f6, global-route stage
     - old shares
     - lower shares
   * - first route: nets over 50 um outside their pins' box
     - 26
     - 0
   * - first route: wire, router time
     - 1,581,649 um, 9:51
     - 1,525,065 um, 3:33
   * - first route: setup (TNS)
     - -487.7 ps (-36,883.7 ps)
     - -166.1 ps (-11,060.7 ps)
   * - after the repairs
     - -19.0 ps (earlier run)
     - -19.0 ps (-37.6 ps)
   * - after the full route that follows them
     - -246.4 ps (earlier run)
     - -86.4 ps (-2,044.5 ps)

The congestion that sent nets round the band between the bank rows came
from the shares kept back, not from the tracks themselves: the busiest
layer used 34% of what the router was given.

Repairs in the incremental router
---------------------------------

At the old shares, repairs made by the resizer through its own
incremental routes (as the stock flow does) took 413 s for repair_design
and 310 s more for repair_timing, to -6.3 ps, and the incremental route of the hold buffers
and legalized cells that followed left 928 nets over 20 um outside their
box and -211.2 ps. From the saved final route at the lower shares, the
same repairs took 52 s and 57 s and reached -4.0 ps; the incremental route
after legalization then stopped on GRT-0183 (heap underflow in 3D maze
routing, ``u_link.u_assembler.next_sectors_a[194]``) in that scratch
session, which had loaded the routes from the database.

The global-route stage now keeps the lower shares and adds this repair
round after its full route, in the same session, with a full route as the
fallback should the incremental router fail.

Top of b1d078c
--------------

Built from synthesis at 8 threads:

.. list-table::
   :header-rows: 1

   * - Top stage
     - setup (TNS)
     - note
   * - placement
     - +0.6 ps
     - 62,873 cells, 58,631 after synthesis
   * - clock-tree stage
     - -6.2 ps (-9.4 ps)
     - 699 s
   * - first global route
     - -151.2 ps (-13,371.8 ps)
     - no congested cell, no net over 50 um outside its box
   * - after the first repairs
     - +1.0 ps
     -
   * - after the full route that follows them
     - -35.5 ps (-1,093.2 ps)
     - no congested cell, no net over 50 um outside its box
   * - after the repair on the final routes
     - -29.5 ps (-93.8 ps)
     - 209 buffers on 113 nets; 406 nets over 20 um outside their box, at most 42.5 um; stage 1,512 s

The worst path after the last repair runs from ``evict_ready`` into the
merge pipeline's credit count through 11 stages.

Detailed route of b1d078c
-------------------------

The detailed route ended with no marker in 9,752 s at 8 threads, after 28
passes of 40,081, 16,292, 17,376, 5,508, 3,203, 2,204, 1,714, 1,244,
1,042, 896, 419, 271, 232, 170, 142, 123, 89, 89, 34, 19, 18, 18, 2, 2, 2,
2, 2 and 0 markers, with 1,344,580 um of wire and 1,063,517 vias. The
route of 5997ace at the old shares took 14 passes and 4,097 s. The lower
shares move work from the global to the detailed router: the first pass
starts at about the same count, but the last 170 markers took 14 passes.
The fourteenth pass used 13:51 of processor time in 8:38, under two of the
eight threads on average.

ECO of b1d078c
--------------

Extracted, the routed top reads -85.6 ps (TNS -3,976.2 ps), worst
``u_wcb.u_line_state.victim_select[9]`` to a read-release entry through 15
stages, and hold -14.3 ps, against -164.9 ps (TNS -12,891.6 ps) and
-63.6 ps for the routed top of 5997ace. The ECO (flow of 74568c8) found
2,298 slew misses on the routed wires and put in 96 useful-skew buffers on
36 leaf nets, 2,883 buffers on 2,263 nets, 774 far-load buffers on 735
nets (worst load slew before them 631.1 ps), 898 hold buffers and 183
far-load buffers in its second pass. It then removed the wires of 6,137
nets and set aside those of 65,877. Its full global route, with those
nets' saved routes put back, left no congested cell and no net over 50 um
outside its pins' box (256 over 20 um, at most 44.3 um), and read
-60.0 ps (TNS -903.4 ps) on global-route estimates, worst
``u_wcb.u_evict_output.select_copies[11]`` to ``evict_data[116]``. The
flow's electrical report on those estimates lists 87 slew misses, up to
702.7 ps on ``_59401_/A2``.

The detailed route that followed did not converge. Its first pass counted
1,708,742 violations at 30% after 11:41 (2,675 markers printed, 2,333 of
them on M3 and 342 on M2), at 31 GB, where the first pass of a route from no wire
counts about 40,000, and it was stopped. The kept wires and the new
routes beside them are not legal together, for a cause not yet found, so
the top's ECO removes every wire again (keep_routed_wires 0). The ECO,
final stage, GDS and sign-off of the top of b1d078c did not run to the
end in this record; the top's recorded sign-off is still that of
830a0ae.
