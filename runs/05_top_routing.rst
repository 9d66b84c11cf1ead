Lane sign-off, and the top's second routing pass
=================================================

These runs rebuilt both levels with ``make`` at 8 threads, from commit
ec0641f (lane, top placement) and 645474c (lane ECO). Timing is at SS with
5% OCV, hold also at FF, on estimated wires unless a line says otherwise.

Lane: deskew_pop off the wide enables
-------------------------------------

The lane's last sign-off missed setup by 4.7 ps from the ``deskew_pop`` port
to ``u_deskew.level[5]``. The deskew FIFO now registers its empty and full
flags beside the level, and its output register loads the head on every
cycle, since the word counts only in the cycle after a pop, when
``deskew_valid`` is high. ``deskew_pop`` then reaches only the level and the
read pointer. Synthesis still maps the level's update through the pop in 9
to 10 stages, but the lane met setup at every stage:

.. list-table::
   :header-rows: 1

   * - Lane, core_clk WNS
     - before (d7569e1)
     - after (ec0641f)
   * - placement
     - not kept
     - +26.0 ps
   * - after global routing
     - -4.0 ps
     - +5.4 ps
   * - final, flow's extraction
     - +0.3 ps
     - +14.1 ps
   * - sign-off, func SS
     - -4.7 ps
     - +18.8 ps

Lane: scan input hold in shift mode
-----------------------------------

Sign-off on ec0641f's lane then missed shift-mode hold at one endpoint:

.. code-block:: text

   fail hold/shift/FF: -0.005533 ns (at least 0), scan_in[0] to u_elastic_buffer.u_write_control.u_pointer.select[6]_reg/SI

Shift mode takes the scan inputs' minimum delay at the register nearest
the mean arrival over every ``scan_clk`` sink, which lies between the two
trees' own means; the ECO had repaired ``scan_in[0]`` against the
``rx_clk`` mean, about 20 ps later. The ECO now takes the earlier of the
two means for both scan inputs (645474c):

.. code-block:: text

   eco: scan inputs timed from the core_clk mean, 243.6 ps (core_clk 243.6, rx_clk 301.3)

Lane: gate-level runs
---------------------

The bench used to start in shift mode with ``scan_clk`` stopped. From all
ones and from the third random start, the reset synchronizers' retiming
flip-flops released the reset on their start values when shift mode ended,
and two assertions stopped every run at 5 ns. The bench now enters as a
tester does: with every reset held and ``scan_en`` low it pulses
``scan_clk`` four times at 10 ns, then leaves shift mode (697ab86). All
runs start 40 ns later; the core cycles of each run moved by 2 to 14%.

Lane: sign-off
--------------

``signoff run signoff/rx_lane.toml --record`` on the lane of 645474c with
the bench of 697ab86:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   OPEN  sdc          23 of 24 items passed
   SIGNOFF OPEN rx_lane (not signed off): 25 passed; open: sdc
   figures: setup_slack_ns=0.018729 hold_slack_ns=0.00418 wire_length_um=83555 power_mw=3.3011

The one open item is the PIPE budget, which the locked lane limits cannot
express (``signoff/pending``). The record is in ``runs/signoff.csv``. The
routed lane has 9,056 cells at 65.7%, and 12.2% of them are SLVT.

Top: room for the logic
-----------------------

The top's cells take about a quarter of the room left beside the lanes and
SRAMs, but at a placement density of 0.60 the placer packed them into the
band between the SRAM rows, where the last detailed route left 38,892
markers. Two placements of the same floorplan, at 4 threads each:

.. list-table::
   :header-rows: 1

   * - Top placement
     - density 0.60 (last pass)
     - 0.40, timing-driven
     - 0.40, also routability-driven
   * - cells
     - 61,301
     - 62,581
     - 64,596
   * - setup, WNS / TNS
     - -3.1 / -9.0 ps
     - -4.1 / -33.9 ps
     - -45.6 / -298.6 ps
   * - final HPWL (placer's units)
     - not kept
     - 8.93e5
     - 9.92e5
   * - congested cells, global route on the placement
     - 34
     - 100
     - not run

At 0.40 the cells spread over the room west of the SRAM columns as well
(``build/cxl_rx_wcb/reports/3_place.png``). The congested cells of both
global routes lie at the east SRAM pair's channel and the east end of the
band, each over by one track, so the count did not decide the change; the
detailed route will. Routability-driven placement cost 42 ps and 11% more
wire, so the top stays timing-driven at 0.40 (ec0641f).

Top: the old tree on the spread placement
-----------------------------------------

The clock tree of the last pass, built on the 0.40 placement, took 93
minutes with its repair and ended at setup -94.8 ps (TNS -10.8 ns) with
3,610 hold buffers; the worst endpoint was a clock gate's enable from the
``evict_ready`` port. The hold misses left (-245 ps) are all at the lanes'
PIPE inputs, where the lane's placement estimate gives a 204 ps hold time
that the routed lane's views do not. After global routing, before any
repair, setup read -192.1 ps (TNS -66.2 ns), worst from an SRAM's read data
to ``evict_data``.

The global-routing stage's ``repair_design`` had not ended after 72
minutes: each repeater it added sent the incremental router through the
route's 104 congested cells again. The run was stopped there. The top now
repairs slew and capacitance on placement estimates ahead of its global
route (2b13976); the lane keeps its repair after the route.

Top: a clock tree balanced by strong gates
------------------------------------------

Read from the sinks' arrivals, the tree builder balanced every register to
the slowest gated branch, the ICGx1 on the flit assembler's word gate (548
sinks, 141 ps), with chains of 9 to 20 delay buffers ahead of the plain
registers and most gates, and still missed by about 50 ps between gates.
A few loads hung on buffers up to 130 um away. The tree script now swaps
every clock gate to ICGx5 (same clock-pin load) before the build, gives far
load groups a buffer of their own beside their driver, and balances the
registers to within 40 ps of the latest with delay buffers ahead of each
clock cell, before the SRAM and lane branches are lengthened (2b13976).
Trial trees on the 0.40 placement, before repair, SS, estimated wires:

.. list-table::
   :header-rows: 1

   * - Tree
     - top registers (ps)
     - lanes' registers (ps)
     - skew / insertion, both levels (ps)
   * - last pass's script
     - 534.3 to 670.1
     - 589 to 614
     - 135.9 / 716.4
   * - ICGx5 gates
     - 416.6 to 556.2
     - 468 to 493
     - not measured
   * - ICGx5, balance by clock cell and register
     - 492.4 to 544.5
     - 517 to 542
     - 89.6 / 628.5
   * - same, far loads split (committed)
     - 442.6 to 517.5
     - 462 to 482
     - 79.3 / 564.3

A full clock-tree stage with the committed script (4 threads, 44 minutes)
on the same placement ended at setup -52.4 ps (TNS -1.3 ns) with 1,700 hold
buffers; the project's clock check on it, with the routed lane's views:

.. code-block:: text

   all               23302 sinks, earliest  442.9, latest  522.0, skew   79.1, insertion  564.3 ps
   u_lane_0 rx_clk_0   1600 sinks, earliest  240.4, latest  328.4, skew   88.0, insertion  354.8 ps
   FIGURE core_clk_skew_ps 79.1
   FIGURE core_clk_insertion_ps 564.3
   FIGURE rx_clk_skew_ps 88.0
   FIGURE rx_clk_insertion_ps 355.6

core_clk is within both limits. The lane's rx_clk, measured here for the
first time on the routed lane's SPEF, misses both: its earliest sinks are
the PIPE capture registers on their own early branch, which the plan lets
sign-off hold apart from the mean, and its latest are elastic-buffer rows
behind their clock gates (see the open items).

Top: the new tree built by make
-------------------------------

``make`` rebuilt the top from its floorplan at 2b13976. Placement read
-53.9 ps (TNS -217.8 ps), on a path from the ``req_ready`` port through a
buffer the placer had pulled away; the experiment's placement of the same
settings, with the lane estimate of the previous lane, had read -4.1 ps.
The clock-tree stage took 35 minutes at 8 threads and ended at setup
-128.5 ps (TNS -1.9 ns) on that path, with 6.4% SLVT cells. The project's
clock check on its database, with the routed lane's netlist and SPEF
(``build/checks/cts3``):

.. code-block:: text

   all               23318 sinks, earliest  435.4, latest  513.7, skew   78.3, insertion  551.6 ps
   u_lane_0 rx_clk_0   1600 sinks, earliest  253.8, latest  338.1, skew   84.3, insertion  365.0 ps
   FIGURE core_clk_skew_ps 78.3
   FIGURE core_clk_insertion_ps 551.6
   FIGURE rx_clk_skew_ps 84.3
   FIGURE rx_clk_insertion_ps 366.1

core_clk meets both limits, and its pending rows are removed. The lane's
rx_clk on the ECO'd lane of 645474c misses both, by 4.3 and 16.1 ps.

Lane: rx_clk from its pin
-------------------------

A trial build of the lane (4 threads, from the clock tree to its views, on
5e54cb9 with the tree script of 1305907) traced the late rx_clk sinks to
the clock multiplexer, an AO22x2 that the placer had put at the lane's east
end and the tree builder moved to its middle: the port wire and the
multiplexer took about 118 ps at a 147 ps slew on global routes. The
multiplexer now stands at the rx_clk pin with a BUFx12f root driver beside
it, which the PIPE capture branch hangs off; the lane's 64 clock gates
become ICGx5 as at the top; and the capture branch stops 40 ps inside the
tree on placement estimates, since 70 ps became 88 ps on routed wires.

.. list-table::
   :header-rows: 1

   * - Lane, SS, routed
     - 645474c
     - trial of 1305907's tree
   * - rx_clk earliest / latest sink
     - 240.4 / 328.4 ps
     - 186.3 / 242.1 ps
   * - rx_clk skew / insertion
     - 88.0 / 355.6 ps
     - 55.8 / 265.9 ps
   * - core_clk / rx_clk setup, flow
     - +13.3 / +218.4 ps
     - +16.2 / +297.6 ps
   * - hold buffers
     - 527
     - 417
   * - sign-off setup (slack check only)
     - +18.7 ps
     - +35.8 ps

The trial's sign-off slack check failed shift-mode hold at one endpoint,
``scan_in[0]`` to ``u_elastic_buffer.u_write_control.u_pointer.select[6]_reg/SI``,
-7.0 ps at FF: shift mode reaches the rx_clk tree through the ``scan_clk``
port's wire from the east edge, which functional timing does not see. The
ECO now repairs the scan inputs against a minimum delay 20 ps earlier than
its reference (1305907).

Top: global route of the new tree
---------------------------------

With its slew repaired on placement estimates ahead of the route (two slew
misses, three buffers), the top's global-routing stage took 37 minutes at 8
threads on a loaded machine, most of it in the route itself, and left 86
congested cells. Setup read -210.3 ps (TNS -32.9 ns); the top repairs no
setup on global routes. The worst path:

.. code-block:: text

   516.2 ^ u_wcb.u_banks.g_bank[2].u_sram.macro/clk (fakeram7_256x256)
   756.0 ^ u_wcb.u_banks.g_bank[2].u_sram.macro/rd_out[225] (fakeram7_256x256)   53.1 fF
  1188.7 ^ _63090_/Y (AO22x1_ASAP7_75t_R)
  1434.6 ^ place16135/Y (BUFx2_ASAP7_75t_L)                                      37.9 fF, 250.9 ps slew
  1569.4 ^ u_wcb.u_evict_output.evict_data[225]_reg/D
           -210.3 slack, with the register's clock at 445.3 ps

The SRAM's read data crosses long wires to the evict registers, which the
spread placement put further from the banks, and the SRAM's clock pin lands
71 ps after the register's. Setup repair with buffering on the placement or
the global routes, and the evict path's registers held near the banks, are
the next changes.

The first detailed pass (8 threads, 35 minutes, 19.9 GB) ended at 25,816
markers, against 38,892 for the first pass at a density of 0.60:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25816.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1533     60    575     17    515     43    393     30    292      4     59
   eolKeepOut           0   6588      0    762      0    958      0    126      0     12      0      3
   Total wire length = 1469914 um.

M2 end-of-line keep-outs still lead, now with 1.47 m of wire. The second
pass was running when this record was written.

``make`` then rebuilt the lane with 1305907's scripts (8 threads, from the
clock tree): 0 router markers after the ECO, core_clk +13.3 ps, rx_clk
+292.3 ps and hold +2.7 ps in the flow, 8,942 cells. The project's clock
check passed (rx_clk skew 55.8 ps, insertion 265.5 ps, ``build/checks/lane4``),
and sign-off's slack, clocks and drc checks passed, but lvs and routing
failed:

.. code-block:: text

   fail shorts: 2 shorts: VDD to VSS, VDD to VSS
   fail opens: 2 of 8758 nets open: VDD (u_rx_clock_mux.clock_select/VDD on M1 at 1.350 13.500 um does not reach port VDD), ...

The multiplexer, held FIRM at the pin, stands R0 in ROW_47, whose
orientation is MX, so its rails are swapped. The change was reverted
(d22e130); the lane's recorded sign-off of 645474c stays the committed
state until that cell's placement is fixed.
