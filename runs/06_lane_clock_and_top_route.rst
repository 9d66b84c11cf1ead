Lane rx_clk from its pin, and the top's first full route
========================================================

These runs rebuilt both levels with ``make`` at 8 threads from an empty
build folder. The lane ran from 83aaa48 and the top from bc94e34 (the
aligner change of edff64a included). Timing is at SS with 5% OCV, hold also
at FF, on estimated wires unless a line says otherwise.

Lane: the rx_clk multiplexer in its own row
-------------------------------------------

The rx_clk tree of 1305907 held the clock multiplexer at the rx_clk pin,
but the routed lane failed LVS with VDD shorted to VSS. A scratch session on
the placed lane showed the cause:

.. code-block:: text

   before: 88398 13230 MX PLACED
   row ROW_46 R0 540 12960
    after orient: 1080 13230 R0

``setLocation`` places the instance's origin, which for the placed MX cell
is its top edge, so the cell landed R0 one row up, in ROW_47, whose
orientation is MX. The tree script now sets the orientation first and stops
when the cell's orientation or bottom edge differs from its row's. With the
old order it stops as expected:

.. code-block:: text

   Error: mux_bad.tcl, 32 rx_clk multiplexer at 1080 13230 R0 does not fit ROW_46

The lane built by ``make`` (83aaa48) routed with no marker after its ECO
and has 8,961 cells, 12.3% of them SLVT. The project's checks on its final
netlist and SPEF (``build/checks/lane5``):

.. list-table::
   :header-rows: 1

   * - Lane, routed
     - 645474c (run record 05)
     - 83aaa48
   * - rx_clk earliest / latest sink
     - 240.4 / 328.4 ps
     - 181.9 / 246.8 ps
   * - rx_clk skew / insertion (limits 80 / 350)
     - 84.3 / 366.1 ps
     - 64.8 / 267.9 ps
   * - core_clk skew / insertion, lane alone
     - not measured
     - 40.8 / 274.4 ps
   * - Gray pointers, longest path / widest spread
     - not measured on the lane alone
     - 137.1 / 50.0 ps
   * - sign-off setup / hold
     - +18.7 / +4.2 ps
     - +16.6 / +4.1 ps
   * - flat timing, shift mode hold at FF
     - not measured
     - +0.3 ps

Sign-off (``signoff run signoff/rx_lane.toml --record``) passed 25 checks,
LVS and routing among them, and left only the PIPE budget open:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 61 s
   PASS  clocks       10 of 10 items passed, 297 s
   OPEN  sdc          23 of 24 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 789 s
   SIGNOFF OPEN rx_lane (not signed off): 25 passed; open: sdc

The scan shift simulation on the final lane passed both chains (1,570 and
1,367 flip-flops).

Top: the first detailed route
-----------------------------

The top was rebuilt from its synthesis at bc94e34, with the placement,
tree and global-routing scripts of run record 05. Placement read -2.7 ps
(TNS -17.6 ps), and the clock-tree stage ended at -62.6 ps (TNS -6.7 ns),
with the ``evict_ready`` port to a clock gate's enable as the worst path,
in 19 minutes. Global routing took 19 minutes and left 70 congested cells.

The detailed route converged in 52 minutes at 8 threads, with a peak of
22.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26283.
   [INFO DRT-0199]   Number of violations = 3061.
   [INFO DRT-0199]   Number of violations = 1837.
   [INFO DRT-0199]   Number of violations = 30.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1486377 um.

The first pass's 26,283 markers (6,420 of them M2 end-of-line keep-outs)
are in line with the 25,816 of run record 05, whose later passes were not
seen. They cleared in three more passes.

Top: slew on the global routes
------------------------------

Timing on the global routes read -455.3 ps (TNS -75.0 ns), against -210.3 ps
in run record 05, with 1,261 slew misses of up to 1.03 ns. The worst path
runs from ``u_wcb.u_line_state.victim_dirty[39]_reg`` to a bank's ``ce_in``:

.. code-block:: text

     3   32.2  416.2  212.1  742.9 ^ u_wcb.u_line_state.victim_dirty[39]_reg/QN (SDFHx1_ASAP7_75t_L)
     3   66.2   31.5   34.2 1147.3 v place15538/Y (BUFx6f_ASAP7_75t_L)
     2   10.1  366.5  592.7 1740.1 ^ _95157_/Y (OAI21x1_ASAP7_75t_R)
                35.4   10.3 1871.4 ^ u_wcb.u_banks.g_bank[4].u_sram.macro/ce_in (fakeram7_256x256)
                             -455.3   slack (VIOLATED)

The buffer drives 66 fF of wire, whose far end reaches the OAI21x1 at a
988 ps slew. Slew had been repaired on placement estimates ahead of the
route (2b13976), and the global router's detours round its congested cells
were not in those estimates. The old repair after the route had run inside
the incremental router, where every parasitic estimate routed the changed
nets again.

A scratch run of the global-routing stage on this tree's database, with
``repair_design`` and ``repair_timing`` on the global routes before the
incremental router is started (4 threads, about 60 minutes on a loaded
machine):

.. list-table::
   :header-rows: 1

   * - Top, global routes
     - WNS (ps)
     - TNS (ns)
     - slew misses
   * - before repair
     - -455.3
     - -75.0
     - 1,261
   * - after ``repair_design`` (835 buffers in 426 nets)
     - -156.9
     - not read
     - not read
   * - after ``repair_timing``
     - -58.2
     - -2.7
     - not read
   * - after the incremental route
     - -67.4
     - -6.2
     - 84

The stage now repairs that way, and stops when a net is left without a
global route (22c392a).

Top: a first look at sign-off
-----------------------------

The top's ECO on this route (386 slew buffers, sizing, 1,782 hold buffers;
setup -314.5 ps on extracted wires to -46.5 ps) rerouted its 7,328 changed
nets incrementally. The global router took 60 minutes on them, and the
detailed router then reported 2,738 nets that it had kept as broken and
stopped with a segmentation fault:

.. code-block:: text

   Error: checkConnectivity break, net ahb_haddr[2]
   bash: line 15: 21880 Segmentation fault      ( LEVEL=cxl_rx_wcb ... flow/lib/stage_eco.tcl )

The ECO stage now takes off every wire after the edits and routes the whole
level again from a new global route (4c190bb).

To see the rest of sign-off before the next pass, the final and GDS stages
were run by hand, with the Makefile's commands at 4c190bb and 4 threads, in
a scratch checkout, on this routed database without its ECO (so with the
slew misses above), and ``signoff run`` was run on the result without
``--record``. The final stage and the GDS took 5 minutes. This is a
diagnostic run and not the top's sign-off record.

.. image:: cxl_rx_wcb_final.png
   :width: 600

The picture shows the first routed top's cell outlines, from the final
stage's image step: the lanes in the west column, the register files at
mid-height and the banks in two rows of four, with the logic in the band
between the rows and in the bank channels.

The checks in the order they ended (the whole run took 98 minutes at
``-j 4`` beside the second build):

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 56 s
   FAIL  structure    4 of 6 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  crossings    10 of 10 items passed, 295 s
   PASS  bench        24 of 24 items passed, 487 s
   PASS  placement    4 of 4 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 746 s
   PASS  coverage     3 of 3 items passed, 1144 s
   PASS  grid         7 of 7 items passed, 1164 s
   PASS  power        13 of 13 items passed, 1696 s
   PASS  parasitics   3 of 3 items passed, 2023 s
   FAIL  electrical   0 of 13 items passed, 2023 s
   OPEN  slack        26 of 42 items passed, 2025 s
   PASS  corners      11 of 11 items passed, 2025 s
   FAIL  gatesim      0 of 22 items passed, 2425 s
   FAIL  clocks       11 of 13 items passed, 3702 s
   PASS  exceptions   3 of 3 items passed, 3702 s
   PASS  constrained  19 of 19 items passed, 3703 s
   PASS  sdc          30 of 30 items passed, 3704 s
   PASS  ir           2 of 2 items passed, 3832 s
   PASS  macros       19 of 19 items passed, 4118 s
   FAIL  routing      5 of 6 items passed, 4200 s
   OPEN  mutants      1 of 2 items passed, 5520 s
   PASS  rtl          7 of 7 items passed, 5828 s
   PASS  drc          3 of 3 items passed, 5862 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=93530 core_area_um2=86142 cell_area_um2=10753 wire_length_um=1.4864e+06 power_mw=66.536 ...

What each failure showed, and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Next
   * - structure
     - 12 constant outputs (``req_data[127:116]``) and 44 unread inputs
       (``ahb_haddr[31:12]``, ``ahb_hburst``, ``ahb_hprot``,
       ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``)
     - listed under ``[[allow]]`` with the interface specification's
       reasons (8720a5f); ``--only structure`` then passes 7 of 7
   * - gatesim
     - every run stops at 5 ns from each random start on the lane RTL's
       elastic-buffer assertion (``eb_write_control.sv:123``)
     - with the routed lane's netlist as the lane's model, ``--only
       gatesim`` passed 22 of 22 (adad4cb); the model also replaced the
       lane's RTL in the bench check, which then failed in CI, where no
       lane is built, so it was taken back. The assertions now wait for a
       first reset (ea20627), and ``--only gatesim`` on the same netlists,
       with the lane from its RTL, passes 22 of 22
   * - electrical
     - 1,321 slew misses at SS, worst 1.10 ns against 0.32 ns, on the route
       without repair after its global route
     - repair on global routes (22c392a) and in the ECO (4c190bb)
   * - slack
     - setup -314.5 ps at SS func (1,569 endpoints), hold -46.5 ps at FF;
       shift mode -2.59 ns from ``core_rst_n`` to ``fill_ready`` and
       -0.286 ns hold at the AHB bridge's crossing registers
     - open (``signoff/pending``)
   * - clocks
     - clock-pin slew at TT 159.1 ps against 60 ps, on 559 of 12,295 pins
     - open (``signoff/pending``)
   * - routing
     - passes, but for the pending row of the unrouted top
     - row removed
   * - mutants
     - 25 of 30 (26 needed), the survivors of ``signoff/pending``
     - open
   * - levels
     - "no run of its own has judged this GDS" for the lane, since the
       scratch checkout held the lane's build but not its sign-off run
     - none, a scratch setup artefact
   * - record
     - no ``cxl_rx_wcb`` row in ``runs/signoff.csv``, since the run was not
       recorded
     - the top's first ``--record`` run

The project's own checks on the same database, at 2 threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - clock trees, SS
     - core_clk skew 121.1 ps, insertion 569.5 ps (top registers 411.0 to
       532.1 ps); rx_clk skew 64.8 ps, insertion 273.3 ps in every lane
     - fail (core_clk skew over 100 ps)
   * - Gray pointers, all eight lanes
     - longest path 137.1 ps, widest spread 50.0 ps
     - pass
   * - flat timing, func SS / FF
     - setup -314.5 / +113.0 ps, hold -54.2 / -50.2 ps
     - fail
   * - flat timing, shift SS / FF
     - setup -2,593.9 / -2,437.5 ps, hold -189.5 / -134.9 ps
     - fail
   * - scan shift
     - 32 of 32 chains (16 through the lanes, 16 of the top, 12,277 scan
       flip-flops at the top)
     - pass
   * - SLVT share
     - 12.3% lane, 7.5% top
     - pass
   * - utilization
     - lane 58.0% at the start and 65.6% final, top 52.1% and 54.5%
     - pass

Top: the second build
---------------------

``make`` rebuilt the top from its floorplan at 22c392a, in a second build
folder, with the lane's placed database reused. The global-routing stage's
stamp was written by hand from the Makefile's own hash after the make that
ran it was stopped in the instant between the stage's last write and its
stamp; the log and the database were complete. The lane's global route
came out byte for byte as before, so its later stages were kept.

.. list-table::
   :header-rows: 1

   * - Top, core_clk, SS
     - WNS (ps)
     - TNS (ns)
   * - placement
     - -2.7
     - -0.02
   * - clock tree, after its repair
     - -62.6
     - -6.7
   * - global route, before repair (54 congested cells)
     - -427.4
     - -71.4
   * - global route, after repair and incremental route
     - -100.3
     - -7.1
   * - extracted wires, ahead of the ECO
     - -104.7
     - -10.6
   * - ECO, after 83 slew buffers and sizing (45 endpoints left)
     - -64.6
     - -1.2

The placement and tree came out as in the first build. The global-routing
stage took 73 minutes at 8 threads on a loaded machine, most of it in the
repair, and the detailed route 69 minutes, converging as the first one did
(26,598, 3,016, 2,013, 40, 5, 2, 2 and 0 markers). The ECO added 2,214 hold
buffers and routed the whole top again from a new global route (4c190bb),
in 91 minutes. The final stage then read:

.. code-block:: text

   cells 71838
   utilization_pct 55.2
   slvt_share_pct 8.2
   wns_core_clk_ps -203.7
   tns_core_clk_ps -29133.2
   worst_core_clk u_wcb.u_fill.fill_head_sector[1]_reg/QN -> u_wcb.u_banks.g_bank[4].u_sram.macro/addr_in[2], 18 stages
   hold_wns_ps -28.9

The new global route had moved the wires that the ECO's repairs were timed
on, and the lane, whose ECO had been rebuilt with the same script, went
from +8.5 ps and hold +4.1 ps to -6.7 ps and -4.3 ps. The ECO now updates
the global routes incrementally again and takes off every wire before the
detailed route (c2920fb); a scratch run of the lane's ECO and final stages
with it gave the lane of 83aaa48's figures exactly (+8.5 ps, +290.1 ps,
hold +4.1 ps, 8,961 cells).

The project's checks on this build's final netlists and SPEF, at 2 threads
(with ``scripts/`` of 8c54424):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - clock trees, SS
     - core_clk skew 108.4 ps, insertion 583.7 ps (top registers 434.7 to
       543.1 ps); rx_clk skew 58.9 ps, insertion 266.6 ps
     - fail (core_clk skew over 100 ps)
   * - flat timing, func SS / FF
     - setup -203.7 / +105.3 ps, hold +0.4 / -28.9 ps
     - fail
   * - flat timing, shift SS / FF
     - setup -2,607.2 / -2,451.2 ps, hold -188.9 / -133.4 ps
     - fail

A diagnostic ``signoff run`` on this build (scratch checkout at 8c54424,
``-j 8``, no ``--record``) had reported these checks 48 minutes in, when
this record was last written:

.. code-block:: text

   PASS  design, size, structure, equiv, bench, coverage, crossings,
         placement, gatesim (22 of 22), grid, lvs, rtl, power, drc,
         parasitics, corners
   OPEN  mutants      1 of 2 items passed, 1757 s
   OPEN  electrical   0 of 13 items passed, 2891 s
         fail slew/func/SS: 475 pins over; worst place18711/A 0.8827 ns (at most 0.32)
   OPEN  slack        27 of 42 items passed, 2894 s
         fail setup/func/SS: -0.20369 ns, ... to u_wcb.u_banks.g_bank[4].u_sram.macro/addr_in[2]; 616 of 27572 endpoints miss
         fail hold/func/FF: -0.0289 ns, u_wcb.u_line_state.g_line[3].tag[17]_reg/QN to ...tag[19]_reg/SI; 52 of 27467 endpoints miss
         fail output_setup/shift/SS: -2.6072 ns, core_rst_n to fill_ready

Structure and gatesim, which failed on the first routed top, pass here with
8720a5f and ea20627. The slew misses are 475 against 1,321 on the first
route.

Next
----

The lane and the top are rebuilt from synthesis by the next ``make``, since
ea20627 changes the lane's RTL. Ahead of that rebuild, the open items of
the top call for:

- a register ahead of each bank's address and chip enable, and ready ports
  that are registered before they reach a clock gate or a credit counter,
  for the two families of setup misses above;
- leaf nets of the top's clock tree sized for routed wires, for the TT
  clock-pin slew and the 121 ps of routed core_clk skew;
- shift-mode constraints for the reset ports' paths into functional D pins
  and outputs, and for the AHB bridge's crossing registers.
