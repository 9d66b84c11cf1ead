Global routes that follow their pins, and fill_ready from a register
====================================================================

These runs rebuilt both levels with ``make`` at 8 threads in the main build
folder, from 28f7d33 onwards. Timing is at SS with 5% OCV, hold also at FF,
on global-route estimates unless a line says otherwise. Scratch runs used
the same scripts on copies of the databases and are named as such.

Global routes that stray from their pins
----------------------------------------

In run record 07 the top's ECO took the nets of its hold buffers round the
die. The global-route stage had the same fault on a smaller scale: a scratch
build of the new tree (1e0bcea, e5c96f2 RTL) read -41.2 ps after its repairs
and -165.8 ps (TNS -11.4 ns) once the stage had legalized the new cells and
routed the changed nets incrementally. Read on that database, 1,065 nets
had global routes more than 20 um outside their pins' box, such as a
line-state dirty-mask register whose three loads lay within 41 um of it and
whose guides reached 48 um west of them. The stage now counts such nets
after each global route (``flow/lib/routes.tcl``).

Three causes were found, each with its own fix:

- The repairs run outside the incremental router, so a net that a repair
  split or moved kept the guides of its old pins, and the incremental route
  at the end saw only the nets that legalization touched. The stage now
  legalizes and runs the full global route a second time (705bac1).
- The ECO's incremental router had neither the signal layers nor the track
  shares of the global-route stage (fca8847).
- The top kept 50% of M2, 40% of M3, 30% of M4 and M5 and 25% of M6 and M7
  from the global router. Its first route then took 152 nets more than
  50 um outside their pins' box, round the SRAMs' pin edges and through the
  east ports. A scratch route of the same tree (4_cts of 705bac1) at 30%,
  25%, 20%, 20%, 15% and 15% left none (ac60059):

.. list-table::
   :header-rows: 1

   * - First global route of the top, 705bac1 tree
     - Track shares of 22c392a
     - New shares
   * - congested cells
     - 12
     - 0
   * - nets over 50 um outside their pins' box
     - 152 (at most 59.8 um)
     - 0
   * - nets over 20 um outside their pins' box
     - 1,540
     - 423 (at most 39.7 um)
   * - core_clk WNS, TNS before repair
     - -230.3 ps, -34.4 ns
     - -101.5 ps, -7.9 ns

The stage also repairs hold now, with the scan enable free (28f7d33), so
that the hold buffers are placed and routed with the rest instead of being
added on the routed database.

The congestion count that the stage prints came from a report left by the
run before whenever the router left no congestion, since the router writes
no report then: the top's first route at ac60059 printed 12 congested cells
from the previous run's file, while it had left none. The stage removes
the old reports first since f01236d, which changes no database.

Top: fill_ready and the fully dirty flags
-----------------------------------------

The routed top of e5c96f2 missed by 24.1 ps after the ECO's sizing, worst
at ``fill_ready``, and the worst global-route path ran from the line-state
dirty masks through a 64-bit reduction, a 16-to-1 select, an increment and
a compare into ``u_wcb.u_fill.head_same`` (17 stages). Two RTL changes
followed:

- ca0be31: the fill receiver keeps a spare entry behind the held beat, and
  ``fill_ready`` is a flip-flop, low while the spare entry is full. It rises
  one edge after core reset ends (doc/interface.rst, Reset).
- a2a7815: each line's fully dirty flag is a register, so an eviction start
  decides FILLING on the mask of the cycle before. A line that a store
  completes in that cycle starts FILLING and streams without a FILL
  (doc/interface.rst, Eviction). An assertion checks that a line starting
  without FILLING is fully dirty; it failed in all 11 bench runs on a copy
  with the flag broken.

Bench (24 of 24 items), coverage (100% of 1,494 lines and 629 branches),
read latency 9, the four-state reset run and lint pass; mutants stay at 25
of 30. Synthesis gives 59,576 cells and 8,467.2 um2 against 58,655 and
8,335.2 um2. The bench does not reach the new case of a line completed in
the cycle before its eviction starts; the pipeline model does (8805537).

Both Murphi models follow the changes (8805537): 9,673,662 states in 100 s
and 2,282,173 states in 130 s, with checks that no FILL has an empty mask,
that the spare entry is full only while ``fill_ready`` is low, and that
``fill_ready`` is low for at most four cycles. A store that does not yield
at M1 is not caught by the pipeline model, and is listed as a miss in the
model-checking document.

Top: global routes at the new shares and RTL
--------------------------------------------

The top was built again from synthesis (a2a7815 RTL, track shares of
ac60059). The global-route stage took 21 minutes, against 79 in run
record 07:

.. list-table::
   :header-rows: 1

   * - Top, core_clk
     - e5c96f2 (run record 07)
     - a2a7815
   * - placement
     - -5.8 ps (TNS -30.4 ps)
     - -6.2 ps (TNS -34.6 ps)
   * - clock-tree stage
     - -89.3 ps (TNS -615.0 ps)
     - -62.2 ps (TNS -280.6 ps)
   * - global routes, before repair
     - -307.2 ps (TNS -43.2 ns), 10 congested cells
     - -66.0 ps (TNS -5.2 ns), none
   * - after repair
     - -43.6 ps (TNS -106.3 ps)
     - -20.0 ps (TNS -65.0 ps)
   * - after the route that follows the repairs
     - -83.6 ps (TNS -1,851.3 ps), incremental
     - -27.7 ps (TNS -404.9 ps), full, no net over 50 um outside its box
   * - cells after global routing
     - 70,370
     - 69,647

The hold repair on the global routes found 947 endpoints and inserted 468
buffers (1,441 at the clock-tree stage). The worst setup path now runs from
``req_ready`` to ``u_request_arbiter.credits_owed`` (11 stages), whose
register is clocked 63 ps before the mean arrival that the 550 ps input
budget counts from, and the worst hold at FF is -30.8 ps from
``u_wcb.u_banks.store_held`` to a bank's write data. The hold figure of
-245.0 ps that the stage reports is the PIPE inputs against the lane's
placement estimate, whose capture registers have no tree yet.

Lane
----

The lane was built three times from its global route: with the hold repair
on the global routes and the incremental route (28f7d33), with the second
full route (705bac1), and with an ECO step that swaps drivers of nets above
90% of the slew limit to SLVT, leaving registers and drivers with under
20 ps of hold slack, and buffers a port that drives such a net (97dc772).
On this build the step swapped one buffer and found no port.

.. list-table::
   :header-rows: 1

   * - Lane, final
     - ec2193c (run record 07)
     - 28f7d33
     - 705bac1
     - 97dc772
   * - core_clk setup (flow)
     - +6.8 ps
     - +6.1 ps
     - +13.1 ps
     - +13.1 ps
   * - hold (flow)
     - +3.6 ps
     - +5.4 ps
     - +4.8 ps
     - +4.8 ps
   * - slew misses (flow)
     - 7, up to 0.3297 ns
     - 4, up to 0.3238 ns
     - none
     - none

``signoff run signoff/rx_lane.toml --record -j 4`` at 8f31ddf: SIGNOFF
OPEN, 25 checks pass, only sdc open on its pending row (the PIPE budget).
Setup +11.5 ps and hold +4.8 ps at every corner; electrical passes, so the
``rx_lane:electrical`` row was removed. The project's checks on this lane:
flat timing passes both modes (setup +11.5 ps, hold +4.8 ps func at FF,
+5.1 ps shift at FF), rx_clk skew 67.3 ps and insertion 268.7 ps, Gray data
path 147.4 ps and spread 58.1 ps, scan shift 2 of 2 chains. The Gray check
stopped with an error (``invalid command name "NULL"``) when asked for shift
mode at FF, outside its usual func and SS run; this was not followed up.

Top: detailed route and ECO
---------------------------

The detailed route of the top cleared its markers in six passes (31,123,
6,737, 5,741, 185, 1, 0) in 50 minutes at 8 threads. On the extracted wires,
with the routed lane's views, the ECO read -103.8 ps (TNS -3,590.4 ps),
worst from ``u_link.u_assembler.slot_b_sectors`` to a read-release entry,
and -27.8 ps of hold. Its sizing left -16.8 ps on 6 endpoints, and its hold
repair found 755 endpoints and inserted 1,465 buffers, leaving -63.6 ps at
``scan_out[31]``, whose requirement is taken at the larger corner gap
between the hclk and core_clk means (347.9 ps after the hclk mean).

The ECO's incremental global route then left no net more than 50 um outside
its pins' box, but the changed nets still went round the busy cells inside
that distance. ``net27230``, from the buffer ``wire27278`` to two OAI22
gates 80 um west of it in the same row, had 362 guides spread from 51.9 to
124.8 um in y around a row at 81.9 um. On the global routes the top read
-158.9 ps before the detailed route, and the final report agreed:

.. code-block:: text

     2   78.2  463.0   73.1  533.5 ^ wire27278/Y (BUFx2_ASAP7_75t_L)
     1    5.0  365.8  819.1 1352.6 v _062726_/Y (OAI22x1_ASAP7_75t_R)
               274.4    0.0 1352.6 v u_wcb.u_banks.g_bank[4].u_sram.macro/wd_in[246] (fakeram7_256x256)
                            -158.9   slack (VIOLATED)

The final top read -159.9 ps (TNS -7,626.9 ps), hold -29.6 ps at FF, and
420 slew misses of up to 1.33 ns. The project's checks on it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core_clk skew and insertion across both levels
     - 89.5 ps and 526.2 ps (targets 100 and 600), pass
   * - rx_clk skew and insertion, each lane
     - 67.3 ps and 274.2 ps, pass
   * - flat timing, func
     - setup -159.9 ps (SS), hold -29.6 ps (FF), fail
   * - flat timing, shift
     - setup +282.6 ps (SS), hold -81.9 ps (SS) and -80.9 ps (FF), fail
   * - SLVT share
     - 6.4%, pass
   * - utilization
     - 52.1% at the floorplan, 54.8% final, pass

A sign-off run with ``--record`` was started on this top and stopped after
16 minutes, to give its cores to the ECO build below, so nothing of it was
recorded. By then lock, design, size, structure, equiv, bench (24 of 24),
coverage, placement, lvs and gatesim (22 of 22) had passed.

The worst shift hold in flat timing runs out of a lane, from
``u_lane_0/u_status.u_lock_sync.stage[1]_sync_reg`` to
``u_link.g_lane[0].u_receiver.lock_reg/D``; it was not followed up on this
top.

The top's ECO now routes every net globally again after its edits, with the
global-route stage's settings (5662633), while the lane keeps the
incremental route, which left it with no stray net. In a build of that
commit from the same routed database (scratch build folder, same inputs),
the full global route left no congested cell, no net over 50 um and 486
over 20 um (at most 39.8 um) outside their pins' box, and the top read
-46.2 ps (TNS -321.2 ps) on the global routes ahead of the detailed route,
against -158.9 ps (TNS -2,271.4 ps) with the incremental route. The lane's
ECO of that build gave a database identical to the recorded lane's.

Top: ECO with a full global route
---------------------------------

The build of 5662633 (scratch build folder, same inputs, the lane's ECO
identical to the recorded lane's) was taken to GDS, and its ECO, final and
GDS results were copied into the main build folder with their stamps, so
``make`` keeps them. Its detailed route in the ECO cleared its markers in
eight passes (31,456, 6,865, 5,693, 193, 32, 12, 12, 0) in about 60 minutes while other
runs shared the cores.

.. list-table::
   :header-rows: 1

   * - Top, a2a7815 RTL
     - ECO with incremental global route
     - ECO with full global route
   * - global routes ahead of the ECO's detailed route
     - -158.9 ps (TNS -2,271.4 ps)
     - -46.2 ps (TNS -321.2 ps)
   * - final setup, core_clk
     - -159.9 ps (TNS -7,626.9 ps)
     - -72.0 ps (TNS -1,976.1 ps)
   * - final hold (FF)
     - -29.6 ps
     - -20.2 ps
   * - slew misses in the final report
     - 420, up to 1.33 ns
     - 192, up to 0.640 ns

The project's checks on this final top (func and shift, SS and FF):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core_clk skew and insertion across both levels
     - 126.1 ps and 576.5 ps, fail (top registers 417.1 to 536.9 ps, against
       89.5 ps of skew with the incremental route)
   * - flat timing, func
     - setup -72.3 ps (SS), hold -20.2 ps (FF), fail
   * - flat timing, shift
     - setup +281.5 ps (SS), hold -70.7 ps (SS) and -74.1 ps (FF), fail,
       worst out of a lane's lock synchronizer as on the other build
   * - SLVT share
     - 11.7% (lane), 6.4% (top), pass
   * - utilization
     - 52.1% at the floorplan, 54.8% final, pass

The full global route moves the clock nets' routes too, which took the
spread of the top's registers from 89.5 ps to 119.7 ps. Keeping the clock
nets' guides through the ECO's global route is the next step there. The
scan shift run passes all 32 of the top's chains on this top.

The worst path of the final top now runs from the merge pipeline's
``partial_line`` through a 26-load buffer and 17 stages to
``partial_state`` (-72.0 ps); the worst slews are on the OAI22 gates that
select the banks' write data, as before. No sign-off run has judged this
top yet.

.. image:: cxl_rx_wcb_final_08.png
   :width: 600

The picture is this final top's cell outlines.
