Routing at the planned elastic-buffer depth
===========================================

These runs took the lane from synthesis to detailed routing, and the top
from synthesis to global routing and into detailed routing, with ``make``
at 8 threads, between commits 6c6caaf and ca82fa0 (lane) and b57bd9e and
e26aa8d (top). Timing is at SS with 5% OCV, hold also at FF, on estimated
wires unless a line says otherwise.

Lane: elastic buffer at 32 entries, and real track counts
---------------------------------------------------------

The lane's first detailed route, at 48 entries, had left 10,026 markers after
two passes (Clock trees and routing of both levels). Two causes were fixed
together:

* The elastic buffer went to its planned 32 entries. The lane synthesizes to
  7,964 cells on a 93.42 x 31.59 um outline (57.8% at the floorplan), down
  from 9,274 cells on 108.38 x 32.40 um. It is further from its cell
  estimate of 19,000, which the specification allows for this sizing
  parameter; the lane keeps its function and is neither padded nor cut.
* Global routing kept 25% of every layer's tracks from itself, while pin
  access and the M2 rails take more of M2 and M3 than that, so it found only
  21 congested cells where the detailed router found thousands of markers.
  Placement and global routing now keep 50%, 40%, 30% and 30% of M2 to M5,
  and the placer runs routability-driven as well as timing-driven. Global
  routing then left 2 congested cells.

The incremental route after ``repair_design`` stopped on those two cells:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 22%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental routes of the global-routing and ECO stages now accept a
few congested cells, as the first route does, and leave them to the detailed
router.

.. list-table::
   :header-rows: 1

   * - Lane
     - 48 entries, 25% kept
     - 32 entries, 50/40/30/30% kept
   * - cells after CTS
     - 10,505
     - 9,013
   * - utilization after CTS
     - 65.5%
     - 65.4%
   * - setup after global routing, core_clk / rx_clk
     - +2.9 / +235.3 ps
     - -4.0 / +270.7 ps
   * - congested global-routing cells
     - 21
     - 2
   * - markers after detailed pass 1
     - 17,560 (44 minutes)
     - 7,393 (31 minutes)
   * - markers after detailed pass 2
     - 10,026 (80 minutes in all)
     - 2,048 (48 minutes in all)

The lane's worst core_clk path after global routing starts at the
``deskew_pop`` port, whose budget follows the tree.

The bench's latency run now passes at both levels: with 32 entries the
elastic buffer works at a lower fill, and the top's bench measures at most
9 cycles. The project's read-latency probe found no read meeting an empty
aligned cycle at -5,600 ppm in 120 rounds (9 such cycles in 240 rounds), so
that probe run is 240 rounds long; it measures at most 8 cycles and composes
9.

Lane: the clock nets' double spacing
------------------------------------

The third detailed pass left 1,770 markers after 45 minutes, most of them
M3 and M4 spacing and end-of-line markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1770.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       45     33      0    296      0    152      0     55
   eolKeepOut           0    132      0     91      0    224      0     60

The clock builder had given the root of every gated row a double-spacing
rule: 142 of the lane's 502 clock nets, across the elastic buffer's and the
deskew FIFO's 64 row gates, and global routing had already dropped it for 26
of them to relieve congestion. With the trees built under ``-apply_ndr
none`` the lane routed in one pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:55:55, elapsed time = 00:10:58
   router markers: 0

Its ECO sized the 5 setup misses that extraction showed (core_clk -6.1 ps,
from ``deskew_pop``), added 58 hold buffers, and routed the whole lane again
from its global routes, since an incremental route after the hold buffers
stopped on a port net it found broken:

.. code-block:: text

   Error: checkConnectivity break, net pipe_rx_data[17]

The whole route took 9 minutes to 0 markers. The final lane has 9,072 cells
at 65.6%, core_clk +2.2 ps and rx_clk +271.3 ps at SS on its extracted
wires, and 9.0% SLVT cells.

Lane: sign-off
--------------

``signoff run signoff/rx_lane.toml --record`` ran three times on the routed
lane. The first showed the shift-mode constraints at fault: the reset and
configuration inputs carried both the tester's 3 ns input delay and an
800 ps bound, and the scan inputs' hold was left to no repair:

.. code-block:: text

   fail setup/func/SS: -0.003111 ns (at least 0), deskew_pop to u_deskew.level[5]_reg/D
   fail setup/shift/SS: -2.6291 ns (at least 0), cfg_prbs_en to u_prbs.u_enable_sync.stage[0]_sync_reg/D
   fail hold/shift/SS: -0.027639 ns (at least 0), scan_in[0] to u_elastic_buffer.u_write_control.u_pointer.select[5]_reg/SI
   fail port_hold: 4 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)

In shift mode the inputs that meet synchronizers are now asynchronous, as
in the functional mode, and the lane's ECO repairs the scan inputs' hold
with the tester's minimum delay. The third run, at commit d7569e1:

.. code-block:: text

   PASS  placement, design, size, structure, lvs, grid, crossings, parasitics,
         electrical, corners, routing, equiv, coverage, power, constrained,
         clocks, exceptions, ir, rtl, bench
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.004719 ns (at least 0), deskew_pop to u_deskew.level[5]_reg/D; 1 of 5984 endpoints miss
   OPEN  sdc          23 of 24 items passed (the PIPE budget row)

Shift mode meets setup and hold at every corner, and hold is met in both
modes. The gate-level runs fail at power-up (see the open items), and the
remaining checks of the run are in ``runs/signoff.csv``.

Top: timing RTL, and a clock tree with early branches
-----------------------------------------------------

The top's global routing at the last pass missed setup by 204.6 ps over
2,091 endpoints. Two changes followed:

* RTL (b57bd9e): enables and selects computed a cycle ahead from registers,
  registered one-hot decodes, and clock-gate enables from registers, on the
  groups that failed. It also fixed a fault of the hold table, whose valid
  range was computed in 5 bits and lost held entries once the table wrapped.
  Sign-off's size count is 52,570 cells against 60,000.
* Clock tree (ca82fa0): the lanes' core_clk pins are held out of the tree
  build like the SRAM pins, a buffer beside the clock multiplexer drives the
  root, and the lanes and the SRAM rows hang on branches of their own,
  lengthened until they land on the top registers' mean arrival.

.. code-block:: text

   clock tree: lane core_clk insertion 175.5 to 201.5 ps, taken at 188.5 ps
   clock tree: lane_clk lands at 435.1 ps, registers' mean 597.6 ps, adding 6 delay buffers
   clock tree: sram_clk lands at 523.4 ps, registers' mean 597.6 ps, adding 3 delay buffers
   clock tree: lane_clk lands at 589.1 ps, registers' mean 594.7 ps, adding 0 delay buffers
   clock tree: sram_clk lands at 597.2 ps, registers' mean 594.7 ps, adding 0 delay buffers

.. list-table::
   :header-rows: 1

   * - Top
     - last pass
     - this pass
   * - cells after placement
     - 68,906
     - 61,301
   * - setup after CTS repair, WNS / TNS
     - -133.2 ps / -24.1 ns, 1,149 endpoints
     - -60.8 ps / -0.39 ns, 14 endpoints
   * - hold buffers
     - 1,932
     - 995
   * - setup after global routing, WNS / TNS
     - -204.6 ps / -82.0 ns
     - -135.4 ps / -19.6 ns
   * - global-routing overflow
     - 0
     - 0

The project's clock tree check, flat in sta on netlists and estimated
parasitics written from both CTS databases (``build/checks/cts2``):

.. code-block:: text

   top registers     12204 sinks, earliest  530.7, latest  645.8, skew  115.0, insertion  693.7 ps
   top SRAM pins        18 sinks, earliest  586.0, latest  613.7, skew   27.7, insertion  655.3 ps
   u_lane_0           1385 sinks, earliest  599.0, latest  626.1, skew   27.1, insertion  673.8 ps
   u_lane_3           1385 sinks, earliest  574.3, latest  601.4, skew   27.1, insertion  646.9 ps
   u_lane_0 rx_clk_0   1600 sinks, earliest  228.4, latest  285.2, skew   56.7, insertion  308.7 ps
   FAIL clock_tree_check: clock trees miss their targets at SS

The lanes and SRAMs now land inside the registers' window, but the register
tree itself sits about 110 ps later than on the earlier placement, where the
same script gave 97.0 ps and 559.9 ps: the gated branches (174 clock gates,
with up to 103 registers each) set its depth. The worst path after global
routing shows what that costs:

.. code-block:: text

   u_wcb.u_fill.fill_head_sector[0]_reg/CLK   661.8 (launch)
   u_wcb.u_banks.g_bank[0].u_sram.macro/clk   574.9 (capture), library setup time -55.0
   20 stages                                  -135.4 slack (VIOLATED)

Top: detailed routing
---------------------

The first detailed route of this pass had 12,864 markers at 30% of its
first pass. It was stopped, and the global-routing stage now takes the clock
builder's double-spacing rule off every net (414 at the top), as the lane's
clean route suggested. Global routing again had no overflow, and setup read
-85.4 ps (TNS -12.0 ns) on its estimates. The first detailed pass then ended
with 38,892 markers after 42 minutes and 19 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38892.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   2038      0    714      0    400      0     30
   Metal Spacing      242      0    919      0   2158      0    594      0     38
   Short                0      1   4107    223   1504     33    753     29    282
   eolKeepOut           0      0  10020      0   2260      0   1876      0    198

Most are on M2 and M3, as in the lane before its track shares were set: the
placer packs the logic into a band between the SRAM rows at its density of
0.60, and global routing at 25% on every layer counted the tracks that pin
access and the M2 rails take as free. The route was stopped in its second
pass. The next run gave the top the lane's track shares on M2 to M5 and
routability-driven placement, and the placer diverged:

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 6291.65 (+64.94%)
   [INFO GPL-1014] Final placement area: 16693.31 (+72.30%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The global router, told what M2 and M3 really offer, finds the band between
the SRAM rows far over capacity, and there is no room in it to spread the
logic by two thirds. Placement is driven by timing alone again, with the new
track shares kept for global routing, so that its congestion report shows
where the band overflows; the remedy is the floorplan's: more room beside
the logic, for instance by moving SRAM rows off the band's ends.

What is open: the top's detailed routing; gated branches that drive their
registers from larger gates directly, so that the register tree is
shallower and its window narrower; and sizing at the ECO stage for the
remaining setup misses.
