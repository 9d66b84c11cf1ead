Top sign-off of a2a7815, and clock routes kept through the ECO
==============================================================

These runs start from the routed top of a2a7815 (track shares of ac60059,
lane of 97dc772), whose route stage was kept. Each ECO build ran at 8
threads in a build folder of its own, with the lane copied from the main
build. Timing is at SS with 5% OCV, hold at FF, unless a line says
otherwise.

Sign-off of the top of a2a7815
------------------------------

``signoff run signoff/cxl_rx_wcb.toml --record -j 6`` ran on the top in the
main build folder (RTL of a2a7815, ECO of 5662633) and took 87 minutes
beside the ECO builds below. It replaces the top's record of e5c96f2 in
``runs/signoff.csv`` (68da39d).

.. list-table::
   :header-rows: 1

   * - Item
     - e5c96f2 (recorded before)
     - a2a7815, ECO of 5662633
   * - setup, func, SS
     - -3.596 ns (223 endpoints)
     - -72.0 ps (123 of 28,169)
   * - output setup, func, SS
     - -2.998 ns (32 endpoints)
     - -4.7 ps (``scan_out[31]``)
   * - hold, func, FF
     - -12.3 ps (3 SRAM write-data pins)
     - -20.2 ps (38 endpoints, SRAM write data)
   * - hold, shift
     - -201.5 ps (``scan_out[31]``, SS)
     - -20.2 ps (FF, as in func)
   * - slew misses at SS
     - 295, up to 7.007 ns
     - 187, up to 0.640 ns
   * - capacitance misses
     - 27, up to 173.2 fF
     - none
   * - clocks
     - open (TT clock-pin slew 217.0 ps)
     - every item passes (53.3 ps at TT, port registers within 31.2 ps
       of the mean)
   * - wire length
     - 1,536,160 um
     - 1,354,480 um

The verdict is SIGNOFF FAIL, only because the ``cxl_rx_wcb:clocks`` row had
nothing left under it. 24 checks pass, drc, lvs, ir, power, constrained,
sdc, macros and routing among them; mutants, slack, electrical and levels
are open. The pending rows now give this run's figures, and the clocks row
is gone.

Electrical has a new item: sign-off reads each lane as its Liberty view and
counts the 272 PIPE and ``rx_rst_n`` ports, wired straight to lane pins, as
ports that meet logic with no buffer between. Inside each lane every one of
those pins drives only a buffer. ``scripts/port_buffers.tcl`` follows each
such port into the lane's final database, and stands in for the item in a
``tool:`` row. On the final databases of a2a7815 it finds all 272 buffered;
with ``tests/cases/port_buffers_inverted_pin.tcl``, which swaps the buffer
behind a lane's ``pipe_rx_data[5]`` for an inverter, it fails on 8 ports.

Why the banks' write-data gates miss slew
-----------------------------------------

Read on the route stage's extracted wires, the worst slew misses sit on
nets from a buffer to four OAI22 gates that select the banks' write data,
two in each of two bank columns 86 um apart. The ECO's ``repair_design``
judges the driver: at a 40% margin it sized ``place17996`` up to BUFx4,
whose output then met 188 ps, while its far loads still saw 651 ps through
57.3 fF of wire. The slew misses that remain in every build below are of
this kind.

Clock routes, useful skew and slew margin in the ECO
----------------------------------------------------

Three changes went into one ECO build (845d00a, with 3b667bd and 61cc46a):

- The ECO saves the global routes of the clock nets, holds the clock
  network's cells in place when it legalizes, and puts the saved routes
  back after its full global route on every clock net whose pins kept
  their places (``flow/lib/clock_routes.tcl``): 2,597 of 2,651 clock nets.
- Registers that miss setup, with 100 ps more than the delay to spare on
  the paths that they start, get buffers ahead of their clock pins on
  their leaf net, as long as they stay ahead of the latest register: 161
  buffers on 58 leaf nets.
- ``repair_design`` runs at a 40% slew margin, against 10%: 1,599 misses
  found, 237 cells resized and 2,070 buffers added on 1,541 nets.

The first start of this build ended its incremental global-route session,
opened for the edits, after the 3,700 new cells; 45 minutes later the
router was still routing them, for routes that the full global route then
replaces. The ECO now opens no incremental session when make asks for the
full route (``ECO_GLOBAL_ROUTE=full``, 61cc46a).

.. list-table::
   :header-rows: 1

   * - Top, a2a7815 RTL
     - ECO of 5662633
     - ECO of 61cc46a
   * - ECO sizing
     - -16.8 ps, 6 endpoints
     - -16.5 ps, 2 endpoints
   * - hold buffers
     - 1,465
     - 1,513
   * - global routes ahead of the detailed route
     - -46.2 ps (TNS -321.2 ps), 143 slew misses
     - -18.5 ps (TNS -110.2 ps), 84 slew misses
   * - detailed route
     - 0 markers in 8 passes
     - 0 markers in 6 passes (31,083, 7,155, 5,841, 156, 7, 0), 61 minutes
   * - final setup
     - -72.0 ps (TNS -1,976.1 ps)
     - -44.8 ps (TNS -260.3 ps)
   * - final hold (FF)
     - -20.2 ps
     - -32.8 ps (``store_held[118]`` to bank 4 write data)
   * - slew misses, final report
     - 192, up to 0.640 ns
     - 97, up to 0.574 ns
   * - core_clk skew and insertion across both levels
     - 126.1 ps and 576.5 ps, fail
     - 97.1 ps and 541.7 ps, pass
   * - cells, utilization, SLVT
     - 71,311, 54.8%, 6.4%
     - 73,391, 55.1%, 7.1%

Flat timing of that top: func setup -44.8 ps (SS), hold -32.8 ps (FF);
shift setup +281.9 ps (SS), hold -79.1 ps (SS) and -79.4 ps (FF).

The useful skew broke a limit of the specification: registers on port paths
must lie within 50 ps of the mean clock arrival, and
``u_request_arbiter.credits_owed`` (behind ``req_ready``) came out 75.6 ps
after the mean at SS, ``u_wcb.u_evict_output.evict_data[187]`` 83.1 ps.
Sign-off was not run on this top. The ECO of c54ecde keeps port registers at
most 35 ps after the mean, and repairs the banks' inputs for hold with 30 ps
more uncertainty on their clock pins, since both full-route builds lost
hold there between the repair and the final extraction.

A scratch build also tried ``repair_design -max_wire_length 60`` for the
write-data nets. It found 6,233 long wires and added 8,238 buffers on 6,693
nets, and the top read -163.7 ps (TNS -74.1 ns) on its global routes, so the
build was stopped there.

Shift-mode hold out of the lanes
--------------------------------

Flat timing in shift mode misses hold by up to 79 ps on every build, from
lane registers into the top's receivers (worst
``u_lane_0/u_status.u_lock_sync.stage[1]_sync_reg`` to
``u_link.g_lane[0].u_receiver.lock_reg/D``). In shift mode each lane's core
clock mux selects the lane's own ``scan_clk`` pin, which the top feeds
straight from its port, while the top's registers take ``scan_clk`` through
the top's clock mux and the core_clk tree, about 170 ps later. Every miss
ends on a D pin. With ``scan_en`` high a scan flip-flop captures SI, so
these paths are not captured in shift mode, but OpenSTA times them because
the cells' hold checks on D carry no condition. Sign-off times the lanes by
their views, which were written in the functional mode, and does not see
them. A capture cycle on ``scan_clk`` with ``scan_en`` low would meet them,
and no mode of the specification covers it; this stays listed as a
weakness.

ECO with the port bound and more hold at the banks
--------------------------------------------------

The ECO of c54ecde ran on the same routed top. Its useful skew gave 151
buffers on 56 leaf nets and left every port register where it was; the
banks' clock pins took 30 ps more hold uncertainty during the repair, which
found 1,400 endpoints and added 3,317 buffers, against 1,513. The search for
port registers took 12 minutes of the ECO.

.. list-table::
   :header-rows: 1

   * - Top, a2a7815 RTL
     - ECO of 61cc46a
     - ECO of c54ecde
   * - ECO sizing
     - -16.5 ps, 2 endpoints
     - -16.5 ps, 6 endpoints
   * - global routes ahead of the detailed route
     - -18.5 ps (TNS -110.2 ps)
     - -23.2 ps (TNS -123.2 ps), worst ``req_ready`` to ``credits_owed``
   * - detailed route
     - 0 markers, 6 passes
     - 0 markers, 5 passes (32,121, 6,967, 5,762, 122, 0)
   * - final setup
     - -44.8 ps (TNS -260.3 ps)
     - -98.4 ps (TNS -876.4 ps)
   * - final hold (FF)
     - -32.8 ps (bank 4 write data)
     - -21.5 ps (a store-buffer register file's write data)
   * - slew misses, final report
     - 97, up to 0.574 ns
     - 106, up to 0.646 ns
   * - core_clk skew and insertion across both levels
     - 97.1 ps and 541.7 ps
     - 99.4 ps and 542.9 ps
   * - cells, utilization, SLVT
     - 73,391, 55.1%, 7.1%
     - 75,185, 55.3%, 6.9%

The worst path of the final top runs from
``u_link.u_assembler.slot_a_sectors[24]`` to
``u_link.u_decoder.hold_valid[0]``; three of its stages take 108 to 129 ps
on wires that the ECO's new route took round busy cells:

.. code-block:: text

     4    9.7   53.1  124.1  772.4 v place20410/Y (BUFx2_ASAP7_75t_L)
     1   17.4  202.7  108.5  976.3 v _081139_/Y (AO21x1_ASAP7_75t_R)
     1    5.1   43.2  129.2 1105.4 v _081140_/Y (OA211x2_ASAP7_75t_SL)
     1   14.2   77.1  127.0 1417.8 v _086358_/Y (OR4x2_ASAP7_75t_SL)
                            -98.4   slack (VIOLATED)

The same path read -51.8 ps on the top of 5662633. Each full global route
of the ECO reroutes every net, changed or not, so the worst path moves from
build to build. Keeping the global routes of every net whose pins kept
their places, as the ECO now does for the clock nets, is the next step.
The register files' clock pins are not named ``clk`` and took no extra hold
margin, which is where the worst hold now lies.

The project's checks on this final top, which is the one that ``make``
gives at this commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core_clk skew and insertion across both levels
     - 99.4 ps and 542.9 ps, pass
   * - rx_clk skew and insertion, each lane
     - 67.3 ps and 274.2 ps, pass
   * - flat timing, func
     - setup -98.4 ps (SS), hold -21.5 ps (FF), fail
   * - flat timing, shift
     - setup +281.9 ps (SS), hold -80.1 ps (SS) and -80.2 ps (FF), fail,
       out of the lanes as described above
   * - scan shift
     - 32 of 32 chains pass
   * - port buffers through the lanes
     - 272 of 272, pass
   * - SLVT share
     - 11.7% (lane), 6.9% (top), pass
   * - utilization
     - 52.1% at the floorplan, 55.3% final, pass

No sign-off run has judged this top: its build ended at 08:02 UTC, too
late for a run of about 85 minutes in this session.

.. image:: cxl_rx_wcb_final_09.png
   :width: 600

The picture is this final top's cell outlines.
