Clock trees and routing of both levels
======================================

These runs took both levels from placement through the clock tree stage and
into routing with ``make route-rx_lane`` and ``make cts-cxl_rx_wcb`` (8
threads), between commits 8b1e4be and 58f031a. Timing is at SS with 5% OCV,
hold also at FF, with estimated wires unless a line says otherwise.

Lane: PIPE hold and the buffer limit
------------------------------------

The first lane tree built every ``rx_clk`` sink at about 250 ps, and the
PHY's data has no minimum delay, so every PIPE bit missed hold:

.. code-block:: text

   pipe_rx_data[31] -> u_capture.raw_data[31]_reg/D   -260.6 slack (VIOLATED)
   [INFO RSZ-0046] Found 3041 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

Most of the 3,041 endpoints were scan shift paths, freed from the
functional case analysis so that they get hold repair. The chain followed
location alone, so almost every link ran between two branches behind
different clock gates and saw their skew and both derates. The fixes:

* The 33 PIPE capture registers hang on a branch of their own right after
  the ``rx_clk`` multiplexer, lengthened a buffer at a time until they sit
  within 70 ps of the latest sink (234 ps against 294 ps). A single buffer
  put them 147 ps ahead, above the 80 ps skew target, which the project's
  clock tree check showed.
* Chains keep the flip-flops of one clock branch together.

.. list-table::
   :header-rows: 1

   * - Lane after CTS
     - First tree
     - Final tree
   * - hold endpoints before repair
     - 3,041
     - 61
   * - hold buffers
     - 2,082, then RSZ-0060
     - 471
   * - utilization
     - 78.5%
     - 65.5%

The lane's configuration inputs also missed their ``rx_clk`` crossing bound
by 109 ps, because the 800 ps bound counts the reference register's clock
arrival (244 ps) on top of the 600 ps budget. They now have a 300 ps budget
from the mean arrival, which leaves the top enough to drive them from its
registers.

Lane: global routing that did not converge
------------------------------------------

The first global routing of the lane ran for 50 minutes without ending. The
stack showed ``FastRouteCore::mazeRouteMSMD`` under
``RepairHold::makeHoldDelay``: every hold buffer rerouted its net in place,
in a lane whose elastic-buffer region overflowed. Three causes were fixed:

* The outlines were sized from the plain synthesized area, so the lane stood
  at 67% once its flip-flops were swapped for scan cells. The outline budget
  now counts every flop as its scan twin: the lane is 108.4 x 32.4 um (58.0%
  at the floorplan), the die 342.8 x 285.7 um.
* The lane's placement density went from 0.75 to 0.65, which spreads the
  cells close to its utilization.
* Global routing no longer repairs hold, which the ECO stage does on the
  extracted wires, and runs without timing-driven net ordering, which
  re-estimated the whole design's parasitics on every pass.

Global routing of the lane then ended in 4 to 6 minutes with 14 to 35
congested cells left, each over by one track, in the elastic buffer's read
multiplexer.

Lane: detailed routing
----------------------

Detailed routing of the lane (8 threads, seed 42) did not converge in the
time of this pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17560.
   [INFO DRT-0267] cpu time = 04:37:59, elapsed time = 00:43:49, memory = 4736.77 (MB)
   [INFO DRT-0199]   Number of violations = 10026.
   [INFO DRT-0267] cpu time = 07:43:17, elapsed time = 01:20:32, memory = 5730.57 (MB)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      117    302      0   1414      0    653      0    211
   Short                0    505     59    708     15    584     27    118
   eolKeepOut           0    861      0    930      0   1374      0    330

The first pass laid 109 mm of wire and 175,000 vias in the lane's
3,400 um2, about half of what M2 to M5 carry, with the markers concentrated
where global routing overflowed: the elastic buffer, whose 48 rows of 38
flip-flops share one write bus and feed a 48-way read multiplexer. The next
pass takes the elastic buffer to its planned 32 entries, which removes a
third of those flip-flops and multiplexer inputs; the lane then moves further
from its cell estimate, which the specification allows for this sizing
parameter.

Top: SRAM clock pins and the clock gates
----------------------------------------

Each SRAM clock pin takes 25 fF. Hung on a leaf of the register tree it
slowed that leaf by 135 ps, and a buffer beside each SRAM fed from a leaf's
input net took 141 ps through its long input wire. The SRAM pins now hang on
a branch of their own from the register tree's root. The tree builder also
moved the ``core_clk`` multiplexer from beside its pin to the middle of the
die, and the port's driver then took 157 ps, so the multiplexers are now
fixed in place.

The top's remaining setup misses come from its clock gates. Each gate's
clock pin sits on the tree about 150 ps ahead of the registers that it
clocks, and the gates' enable setup is 50 to 88 ps at SS, so an enable path
has about 230 ps less than a register path:

.. code-block:: text

   u_wcb.u_read_fetch.head[1]_reg -> u_wcb.u_line_state.g_line[0].mask_gate.gate/ENA
     clock at the gate 1434.6, library setup time -87.9      -149.0 slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Top after CTS
     - Figure
   * - setup WNS, core_clk
     - -133.2 ps
   * - setup TNS, core_clk
     - -24.1 ns
   * - violating endpoints after repair
     - 1,149, worst on ``u_request_arbiter.data_gate.gate/ENA``
   * - hold buffers
     - 1,932
   * - utilization
     - 54.4%

Skew and insertion across both levels
-------------------------------------

``scripts/clock_tree_check.sh`` ran flat in sta on netlists and
placement-estimated parasitics written from both levels' CTS databases
(``build/checks/cts``), func mode at SS. Each sink's arrival is the midpoint
of its early and late arrival.

.. code-block:: text

   top registers     11895 sinks, earliest  488.1, latest  635.8, skew  147.7, insertion  682.1 ps
   top SRAM pins        18 sinks, earliest  496.2, latest  556.1, skew   59.9, insertion  594.4 ps
   u_lane_0           1405 sinks, earliest  524.3, latest  543.3, skew   19.0, insertion  583.8 ps
   u_lane_4           1405 sinks, earliest  564.7, latest  583.6, skew   19.0, insertion  627.1 ps
   u_lane_0 rx_clk_0   2228 sinks, earliest  239.1, latest  303.4, skew   64.3, insertion  328.2 ps
   FAIL clock_tree_check (flat; modes func; corners SS)

The SRAM branch and the lanes' early pins land inside the top registers'
window, but that window alone is 148 ps wide, against 100 ps across both
levels, and the insertion is 682 ps against 600 ps. Each lane's ``rx_clk``
meets its 80 ps and 350 ps.

The top's global routing ended with no overflow. Its detailed routing (7
threads) spent 20 minutes on pin access and was halfway through its first
pass, at 13,127 markers, when this pass ended; it was stopped there.

What is still open: the clock gates' enable paths need shallower gated
branches (larger gates that drive their registers directly) or enables
computed a cycle ahead, which is an RTL change; the top's register tree needs
its gated and ungated branches balanced to within 100 ps, with less delay
ahead of it; the lanes' PIPE hold at the top reads the lanes' placement
estimates until the top's ECO stage reads the routed lanes' views.
