Runs
====

Each row is one run of the flow at the commit named, with the SRAM views of
the kit (typical only, so SRAM timing is an estimate). Slack is setup at SS
with 5% OCV and the specification's uncertainty, with ideal clocks before the
clock tree. Hold, overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 01
     - working tree between 2f05808 and 6181530
     - rx_lane
     - placement
     - +44.3 (core_clk), +296.4 (rx_clk)
     - 0
     - not run
     - not run
     - not run
     - 9,214
     - 2,006
   * - 01
     - working tree between 2f05808 and 6181530
     - cxl_rx_wcb
     - placement
     - -2.4 (core_clk)
     - -4.4
     - not run
     - not run
     - not run
     - 68,906
     - 10,121
   * - 02
     - 4cd24d0
     - rx_lane
     - placement
     - +44.3 (core_clk), +296.4 (rx_clk)
     - 0
     - not run
     - not run
     - not run
     - 9,214
     - 2,006
   * - 02
     - 4cd24d0
     - cxl_rx_wcb
     - placement
     - -4.0 (core_clk)
     - -18.9
     - not run
     - not run
     - not run
     - 63,845
     - 9,842
   * - 03
     - 58f031a
     - rx_lane
     - clock tree
     - +17.8 (core_clk), +277.5 (rx_clk)
     - 0
     - met at SS and FF
     - not run
     - not run
     - 10,505
     - 2,202
   * - 03
     - 58f031a
     - rx_lane
     - global route
     - +2.9 (core_clk), +235.3 (rx_clk)
     - 0
     - not repaired here
     - 21 cells
     - 17,560 after the first detailed pass
     - 10,506
     - 2,202
   * - 03
     - stages run by hand at d01e67a
     - cxl_rx_wcb
     - clock tree
     - -133.2 (core_clk)
     - -24,110
     - lane PIPE pins open (lane estimate)
     - not run
     - not run
     - 68,850
     - 10,522
   * - 03
     - stages run by hand at d01e67a
     - cxl_rx_wcb
     - global route
     - -204.6 (core_clk)
     - -82,001
     - not repaired here
     - 0
     - detailed routing not ended
     - 69,065
     - 10,570
   * - 04
     - 6c6caaf to 8255a30
     - rx_lane
     - global route
     - -4.0 (core_clk), +270.7 (rx_clk)
     - -4.6
     - not repaired here
     - 2 cells
     - 1,770 after the third detailed pass (double-spacing clock rule)
     - 9,020
     - 1,845
   * - 04
     - b57bd9e to e26aa8d
     - cxl_rx_wcb
     - clock tree
     - -60.8 (core_clk)
     - -390
     - 995 hold buffers; lane PIPE pins open (lane estimate)
     - not run
     - not run
     - 67,916
     - 10,616
   * - 04
     - b57bd9e to e26aa8d
     - cxl_rx_wcb
     - global route
     - -135.4 (core_clk)
     - -19,617
     - not repaired here
     - 0
     - detailed routing running
     - 67,977
     - 10,628
   * - 04
     - 6cb8024 and d7569e1
     - rx_lane
     - routed, ECO, GDS, views, sign-off
     - -4.7 (core_clk, sign-off), +272.0 (rx_clk)
     - -4.7
     - met at SS, TT and FF in both modes (sign-off)
     - 3 cells
     - 0 markers; sign-off DRC and LVS pass
     - 9,077
     - 1,848
   * - 04
     - 15c5bab
     - cxl_rx_wcb
     - detailed route, first pass
     - -85.4 (core_clk, global route)
     - -12,042
     - not repaired here
     - 0
     - 38,892 after the first detailed pass
     - 67,977
     - 10,628
   * - 05
     - ec0641f and 645474c
     - rx_lane
     - routed, ECO, GDS, views, sign-off
     - +18.7 (sign-off, both modes), +218.4 (rx_clk, flow)
     - 0
     - +4.2 ps at SS, TT and FF in both modes (sign-off)
     - not kept
     - 0 markers; sign-off DRC and LVS pass
     - 9,056
     - 1,848
   * - 05
     - ec0641f
     - cxl_rx_wcb
     - clock tree (last pass's tree), global route stopped in its repair
     - -94.8 (core_clk, after CTS repair)
     - -10,848
     - 3,610 hold buffers; lane PIPE pins open (lane estimate)
     - 104 cells
     - not run
     - 69,947
     - 10,833
   * - 05
     - 2b13976 (trial, 4 threads, density-0.40 placement of the experiment)
     - cxl_rx_wcb
     - clock tree
     - -52.4 (core_clk, after CTS repair)
     - -1,279
     - 1,700 hold buffers; lane PIPE pins open (lane estimate)
     - not run
     - not run
     - 67,793
     - not kept
   * - 05
     - 2b13976
     - cxl_rx_wcb
     - clock tree
     - -128.5 (core_clk, after CTS repair)
     - -1,915
     - lane PIPE pins open (lane estimate)
     - not run
     - not run
     - 68,607
     - not kept
   * - 05
     - 2b13976
     - cxl_rx_wcb
     - global route
     - -210.3 (core_clk)
     - -32,893
     - not repaired here
     - 86 cells
     - detailed routing running at the end of the session
     - 68,610
     - not kept

   * - 06
     - 83aaa48
     - rx_lane
     - routed, ECO, GDS, views, sign-off
     - +16.6 (core_clk, sign-off), +290.1 (rx_clk, flow)
     - 0
     - +4.1 ps at SS, TT and FF in both modes (sign-off)
     - not kept
     - 0 markers; sign-off DRC and LVS pass
     - 8,961
     - 1,844
   * - 06
     - bc94e34 to the route; final and GDS by hand at 4c190bb
     - cxl_rx_wcb
     - routed without ECO (the ECO crashed), diagnostic sign-off
     - -314.5 (core_clk, extracted)
     - -59,212
     - -46.5 ps at FF (sign-off)
     - 70 cells
     - 0 router markers
     - 68,542
     - 10,753
   * - 06
     - 22c392a to the route, 4c190bb from the ECO
     - cxl_rx_wcb
     - routed, ECO, final, GDS, diagnostic sign-off
     - -100.3 (global route), -64.6 (ECO sizing, extracted), -203.7 (final, after the ECO's new global route)
     - -29,133 (final)
     - -28.9 ps (final, FF); 2,214 hold buffers in the ECO
     - 54 cells
     - 0 router markers after the ECO
     - 71,838
     - 11,164
   * - 07
     - ec2193c
     - rx_lane
     - routed, ECO, final, GDS, views, recorded sign-off
     - +6.8 (core_clk, final report), +3.7 (sign-off)
     - 0
     - +3.6 ps (FF, sign-off)
     - not read
     - 0 router markers after the ECO
     - 9,076
     - 1,854
   * - 07
     - e5c96f2 RTL, ec2193c lane views, tree script of 8ce19d8
     - cxl_rx_wcb
     - routed, ECO, final, GDS, recorded sign-off (24 pass)
     - -83.6 (global route), -105.2 (extracted), -24.1 (ECO sizing, 6 endpoints), -3,575.8 (final, after the ECO's reroute)
     - -1,851 (global route), -86,293 (final)
     - -12.3 ps (final, FF); 1,985 hold buffers in the ECO
     - 10 cells
     - 0 router markers after the ECO
     - 72,493
     - 11,260
   * - 08
     - 97dc772
     - rx_lane
     - routed, ECO, final, GDS, views, recorded sign-off (at 8f31ddf)
     - +13.1 (core_clk, final report), +11.5 (sign-off)
     - 0
     - +4.8 ps (FF, sign-off)
     - 3 cells
     - 0 router markers after the ECO
     - 9,028
     - 1,851
   * - 08
     - a2a7815 RTL, track shares of ac60059, 97dc772 lane views, incremental ECO of 7cb6139
     - cxl_rx_wcb
     - routed, ECO, final, GDS (sign-off stopped, see run record 08)
     - -27.7 (global route), -103.8 (extracted), -16.8 (ECO sizing, 6 endpoints), -159.9 (final)
     - -404.9 (global route), -7,626.9 (final)
     - -29.6 ps (final, FF); 468 hold buffers at global route, 1,465 in the ECO
     - 0 cells
     - 0 router markers after the ECO
     - 71,311
     - 11,077
   * - 08
     - a2a7815 RTL, track shares of ac60059, 97dc772 lane views, full-route ECO of 5662633
     - cxl_rx_wcb
     - routed, ECO, final, GDS; no sign-off run
     - -46.2 (global routes in the ECO), -72.0 (final)
     - -321.2 (global routes in the ECO), -1,976.1 (final)
     - -20.2 ps (final, FF)
     - 0 cells
     - 0 router markers after the ECO
     - 71,311
     - 11,077
   * - 09
     - a2a7815 RTL, full-route ECO of 5662633 (the top of run 08)
     - cxl_rx_wcb
     - recorded sign-off (68da39d): SIGNOFF FAIL, only on a pending row with nothing under it
     - -72.0 (setup), -4.7 (output setup, ``scan_out[31]``)
     - -2,101 (setup)
     - -20.2 ps (FF, 38 endpoints)
     - 0 cells
     - drc passes; 187 slew misses at SS
     - 71,311
     - 11,077
   * - 09
     - a2a7815 RTL, ECO of 61cc46a (clock routes kept, useful skew, 40% slew margin)
     - cxl_rx_wcb
     - routed, ECO, final, GDS; no sign-off run (port registers up to 83.1 ps after the mean)
     - -18.5 (global routes in the ECO), -44.8 (final)
     - -110.2 (global routes in the ECO), -260.3 (final)
     - -32.8 ps (final, FF)
     - 0 cells
     - 0 router markers after the ECO
     - 73,391
     - 11,260
   * - 09
     - a2a7815 RTL, ECO of 61cc46a with ``repair_design -max_wire_length 60`` (scratch)
     - cxl_rx_wcb
     - ECO global routes; stopped
     - -163.7 (global routes in the ECO)
     - -74,084.8
     - -31.7 ps (global routes, FF)
     - 0 cells
     - not run
     - 79,708
     - 11,734
   * - 09
     - a2a7815 RTL, ECO of c54ecde (port registers within 35 ps of the mean, 30 ps more hold at the banks)
     - cxl_rx_wcb
     - routed, ECO, final, GDS; no sign-off run
     - -23.2 (global routes in the ECO), -98.4 (final)
     - -123.2 (global routes in the ECO), -876.4 (final)
     - -21.5 ps (final, FF); 3,317 hold buffers
     - 0 cells
     - 0 router markers after the ECO
     - 75,185
     - 11,391
   * - 10
     - 830a0ae
     - rx_lane
     - rebuilt to GDS and views; recorded sign-off OPEN on sdc only, as at 8f31ddf
     - +11.5 (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0 cells
     - 0 router markers
     - 9,028
     - 1,851
   * - 10
     - 830a0ae (a2a7815 RTL, ECO of 08dcac3: global routes kept, far loads buffered)
     - cxl_rx_wcb
     - routed, ECO, final, GDS; recorded sign-off OPEN on mutants, slack, electrical, levels
     - -90.7 (global routes in the ECO), -121.4 (final), -130.3 (sign-off)
     - -658.8 (global routes in the ECO), -1,616.4 (final)
     - -8.3 ps (final and sign-off, FF); 3,111 hold buffers
     - 0 cells
     - 0 router markers after the ECO; drc passes; 19 slew misses at SS
     - 75,493
     - 11,430
   * - 11
     - c37b6d9
     - rx_lane
     - routed, ECO, final, GDS, views, recorded sign-off: SIGNOFF FAIL on electrical (11 slew misses)
     - +9.5 (core_clk, final report), +18.7 (sign-off)
     - 0
     - +3.7 ps (FF, sign-off)
     - 119 cells (113 after repair)
     - 0 router markers after the ECO; sign-off DRC and LVS pass
     - 9,163
     - 1,862
   * - 10
     - 6f09077 (credit counts kept as nets; scratch build folder, 4 threads)
     - cxl_rx_wcb
     - global route; stopped there
     - -70.6 (global route)
     - -887.0 (global route)
     - not run
     - 0 cells
     - not run
     - 68,621
     - 10,895
   * - 12
     - 52b2219 with cd90800 merged (scratch build folder, 4 threads)
     - rx_lane
     - routed, ECO, final, GDS, views, sign-off without record: electrical fails only on the pending slew row that no longer fails
     - +4.8 (core_clk, final report), +5.0 (sign-off)
     - 0
     - +2.7 ps (FF, sign-off)
     - 13 cells (6 after repair)
     - 0 router markers after the ECO; sign-off DRC and LVS pass
     - 9,208
     - 1,869
   * - 13
     - 23eaca0 (RTL of cd90800, lane ECO of 52b2219, chain order of 01abc7d)
     - rx_lane
     - rebuilt to GDS and views; recorded sign-off OPEN on sdc only
     - +19.4 (core_clk, final report), +20.5 (sign-off)
     - 0
     - +5.0 ps (FF, sign-off)
     - 0 cells
     - 0 router markers; sign-off DRC and LVS pass
     - 9,055
     - 1,855
   * - 13
     - 5997ace (RTL of 09c6ec4 with cd90800, chain order of 01abc7d)
     - cxl_rx_wcb
     - global route; the detailed route was at 27 markers after nine passes when the session ended
     - -16.8 (clock-tree stage), -83.5 (global routes after repair)
     - -65.6 (clock-tree stage), -2,847.5 (global routes after repair)
     - -239.4 ps on global routes (FF, PIPE inputs into the lanes; -245.0 ps at 830a0ae); 174 hold buffers
     - 3 cells
     - not run; 296 slew misses on global routes
     - 69,647
     - 11,307
   * - 13
     - 830a0ae routed top, ECO of 23cb4e4 (far-load groups, hold margin 15 ps; scratch, 3 threads)
     - cxl_rx_wcb
     - ECO global routes; stopped
     - -123.6 (global routes in the ECO)
     - -705.4
     - -27.0 ps (global routes, FF); 7,536 hold buffers
     - 0 cells
     - not run; 18 slew misses on global routes
     - 79,958
     - 11,756
   * - 13
     - 830a0ae routed top, ECO with the added nets estimated, hold margin 5 ps (scratch, 4 threads)
     - cxl_rx_wcb
     - ECO global routes; stopped
     - -72.7 (global routes in the ECO)
     - -400.6
     - -21.3 ps (global routes, FF); 410 hold buffers
     - 0 cells
     - not run; 89 slew misses on global routes
     - 75,350
     - 11,420
   * - 13
     - 830a0ae routed top, as above with a second far-load pass after hold repair (scratch, 4 threads)
     - cxl_rx_wcb
     - ECO global routes; stopped
     - -66.7 (global routes in the ECO)
     - -453.4
     - -21.7 ps (global routes, FF); 410 hold buffers
     - 0 cells
     - not run; 61 slew misses on global routes
     - 75,458
     - 11,431
   * - 14
     - 5997ace (run 13's global route)
     - cxl_rx_wcb
     - detailed route clean in 4,097 s; ECO stopped in its detailed route at 35,239 markers
     - -164.9 (extracted), -53.5 (ECO sizing), -410.4 (ECO global routes)
     - -12,891.6 (extracted)
     - -63.6 ps (extracted, FF); 114 hold buffers in the ECO
     - 0 markers after the route
     - not run; 2,276 slew misses on the routed wires
     - not counted
     - not counted
   * - 14
     - 6d8e9f6 (scratch build folder, 4 threads)
     - cxl_rx_wcb
     - global route
     - -0.6 (clock-tree stage), -19.0 (after repair), -246.4 (after the full route that follows)
     - -11,884.9 (global route)
     - not counted
     - 2 cells
     - not run
     - 58,631 after synthesis
     - 11,275.8
   * - 15
     - db10eaf (tree of ed08941)
     - rx_lane
     - rebuilt to GDS and views; recorded sign-off OPEN on sdc only
     - +8.0 (sign-off)
     - 0
     - +6.5 ps (FF, sign-off)
     - 0 cells
     - 0 router markers; sign-off DRC and LVS pass
     - 7,955 (sign-off's count)
     - 1,845.9
   * - 15
     - 6d8e9f6 tree, track shares of b1d078c (scratch, 4 threads)
     - cxl_rx_wcb
     - global route
     - -166.1 (first route), -19.0 (after repair), -86.4 (after the full route that follows)
     - -2,044.5 (global route)
     - -239.4 ps (PIPE inputs into the lanes, FF); 121 hold buffers
     - 0 cells
     - not run
     - 58,631 after synthesis
     - not counted
   * - 15
     - b1d078c (ECO of 74568c8)
     - cxl_rx_wcb
     - detailed route clean in 9,752 s; ECO stopped in its detailed route at 1,708,742 violations (30% of the first pass)
     - -6.2 (clock-tree stage), -29.5 (global-route stage), -85.6 (extracted), -60.0 (ECO global routes)
     - -93.8 (global-route stage), -3,976.2 (extracted)
     - -14.3 ps (extracted, FF); 898 hold buffers in the ECO
     - 0 cells (global route and ECO global route)
     - 0 markers after the route
     - 62,873 placed, 69,584 routed
     - 11,167.4 (routed)
   * - 16
     - 23443c0
     - rx_lane
     - rebuilt to GDS and views; recorded sign-off PASS
     - +15.9 (sign-off)
     - 0
     - +4.6 ps (FF, sign-off)
     - 0 cells
     - 0 router markers; sign-off DRC and LVS pass
     - 8,221 (sign-off's count)
     - 1,869.0
   * - 16
     - 7dc6808 (RTL of 1e9a479, scratch)
     - cxl_rx_wcb
     - global route
     - -6.2 (clock-tree stage), -21.9 (global-route stage)
     - -53.7 (global-route stage)
     - -239.2 ps (PIPE inputs into the lanes, FF, global routes)
     - 0 cells
     - not run
     - 62,873 placed, 69,603 after global routing
     - 11,173.0 (global-route stage)
   * - 16
     - 23443c0
     - cxl_rx_wcb
     - global route; detailed route stopped after 13 passes at 774 violations
     - -16.6 (clock-tree stage), -1.9 (global-route stage)
     - -3.4 (global-route stage)
     - -241.1 ps (PIPE inputs into the lanes, FF, global routes)
     - 0 cells
     - not run
     - 63,951 placed, 70,887 after global routing
     - 11,358.3 (global-route stage)
   * - 17
     - 8c6d3bd
     - cxl_rx_wcb
     - global route; detailed route stopped after 15 passes at 271 violations
     - -25.7 (clock-tree stage), -66.5 (global-route stage)
     - -327.4 (global-route stage)
     - -241.1 ps (PIPE inputs into the lanes, FF, global routes)
     - 0 cells
     - not run
     - 63,500 placed, 70,558 after global routing
     - 11,313.5 (global-route stage)
   * - 17
     - 3e0ff04
     - cxl_rx_wcb
     - global route
     - -60.6 (clock-tree stage), -42.7 (global-route stage)
     - -101.9 (global-route stage)
     - -241.1 ps (PIPE inputs into the lanes, FF, global routes)
     - 0 cells
     - not run
     - 63,665 placed, 71,226 after global routing
     - 11,383.6 (global-route stage)
   * - 18
     - d2162e9
     - cxl_rx_wcb
     - global route; detailed route stopped after 22 passes at 112 violations
     - -10.5 (clock-tree stage), -67.4 (global-route stage)
     - -457.1 (global-route stage)
     - -241.1 ps (PIPE inputs into the lanes, FF, global routes)
     - 0 cells
     - not run
     - 63,525 placed, 70,006 after global routing
     - 11,256.8 (global-route stage)
   * - 19
     - f4b4607
     - rx_lane
     - sign-off (SIGNOFF OPEN, mutants 25 of 30)
     - +10.8 (sign-off)
     - 0
     - +5.2 ps (sign-off)
     - 0 cells
     - 0 markers
     - 9,247
     - 1,878
   * - 19
     - f4b4607
     - cxl_rx_wcb
     - global route; detailed route running at landing (see run record 19)
     - -41.3 (clock-tree stage), +0.1 (global-route stage)
     - 0 (global-route stage)
     - -241.5 ps (PIPE inputs into the lanes, FF, global routes)
     - 0 cells
     - not finished
     - 63,623 placed, 71,083 after global routing
     - 11,364.5 (global-route stage)
   * - 20
     - f4b4607 lane, rebuilt (flow of 89a47c5)
     - rx_lane
     - sign-off (SIGNOFF OPEN, mutants 25 of 30), the same figures as run 19
     - +10.8 (sign-off)
     - 0
     - +5.2 ps (sign-off)
     - 0 cells
     - 0 markers
     - 8,246 (sign-off's count)
     - 1,878
   * - 20
     - b10ab06 (south-row soft blockage, since taken out)
     - cxl_rx_wcb
     - global route; detailed route not finished
     - -118.6 (clock-tree stage), -92.7 (global-route stage)
     - -269.7 (global-route stage)
     - -241.5 ps (PIPE inputs into the lanes, FF, global routes)
     - 0 cells
     - not finished
     - 71,693 after global routing
     - 11,433.8 (global-route stage)
   * - 21
     - f4b4607 top, floorplan of db4c2f2 (global-route stage built beside run 20)
     - cxl_rx_wcb
     - global route; detailed route not finished
     - -6.0 (global-route stage)
     - -19.0 (global-route stage)
     - -241.5 ps (PIPE inputs into the lanes, FF, global routes)
     - 0 cells
     - not finished (266 violations after 15 passes)
     - 71,109 after global routing
     - 11,367.6 (global-route stage)
   * - 22
     - ba4d1e9 lane (RTL of f4b4607, layout of run 20, lane testbench added)
     - rx_lane
     - sign-off (SIGNOFF PASS, mutants 29 of 30 with the lane testbench)
     - +10.8 (sign-off)
     - 0
     - +5.2 ps (sign-off)
     - 0 cells
     - 0 markers
     - 8,246 (sign-off's count)
     - 1,878
   * - 22
     - a1ec105 (south-row soft blockage again)
     - cxl_rx_wcb
     - global route; detailed route not finished
     - -118.6 (clock-tree stage), -47.6 (global-route stage)
     - -156.4 (global-route stage)
     - -241.5 ps (PIPE inputs into the lanes, global routes)
     - 0 cells
     - not finished (134 violations after 14 passes)
     - 71,654 after global routing
     - 11,427.8 (global-route stage)

The records below give the cause and the fix of each run that decided
something.

* First synthesis and the elastic buffer depth
* Placement of both levels
* Clock trees and routing of both levels
* Routing at the planned elastic-buffer depth
* Lane sign-off, and the top's second routing pass
* Lane rx_clk from its pin, and the top's first full route
* Bank arbiter without the fill grant, and the lane's ECO
* Global routes that follow their pins, and fill_ready from a register
* Top sign-off of a2a7815, and clock routes kept through the ECO
* Top sign-off of 830a0ae, far loads buffered and global routes kept
* Deskew flush at alignment timeouts, and the lane rebuilt
* Lane scan flip-flops sized and the capture branch set on routed wires
* Rebuild with the deskew flush, per-set read lookup and an ECO on estimated wires
* Top route of 5997ace and the detours of its global routes
* Track shares of the top's global route, and a repair on its final routes
* Defect mends, EIEOS block alignment, and both levels laid out again
* Lane aligner: an SDS ends the skipping and is reported while the lanes settle
* Lane aligner: unaligned lanes meet at an SDS
* SKP words out of the deskew FIFO, the settling spell, and both levels again
* LRU victim test, ECO pin access, and a blockage over the south bank row
* ECO route after a pin without access point, and the top routed again
* Lane testbench, the slot-sector trees, and the south-row blockage again
