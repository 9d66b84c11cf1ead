Bank arbiter without the fill grant, and the lane's ECO
=======================================================

These runs rebuilt both levels with ``make`` at 8 threads in the main build
folder, from e5c96f2 onwards. Timing is at SS with 5% OCV, hold also at FF.
Figures for the second top build of run record 06 (22c392a scripts) are
quoted from its reports.

Top: the fill grant off the bank paths
--------------------------------------

In the second top build the slowest paths ran from the fill receiver's held
beat to the banks: at the start of its ECO, from ``u_wcb.u_fill.head_kind``
through 24 stages to a bank's ``addr_in`` (-104.7 ps), and from
``fill_head_sector`` to the read fetch, the eviction output and the merge
pipeline's counters. The fill beat's bank was decoded, granted against the
store writes, and only then marked the bank busy for the eviction reads,
whose grants chose every bank's enable and address.

e5c96f2 changes only the structure, cycle for cycle:

- the fill receiver keeps the held beat's bank as a one-hot register,
  loaded with the sector;
- the arbiter marks a requested bank busy for eviction reads whether the
  fill or a store takes it, which is the same set of busy banks;
- each bank's eviction-read enable and address come from the requests in
  priority order and its own busy bit, and an assertion checks in every
  cycle that each enable equals the grant-based one and that a read bank's
  address is the granted row;
- the eviction queue's first place chooses its input by the count alone, and
  the request credit count is worked out for both values of ``req_ready``.

The assertion was seen to fail on a copy whose request order put FLUSH ahead
of READ (``bank_arbiter.sv:131`` in the partial, holds and skp_errors runs).
On the RTL, ``signoff run --only design,bench,coverage`` passes (read latency
9, 2 cycles a store). Synthesis gives 58,655 cells against 58,551.

.. list-table::
   :header-rows: 1

   * - Top, core_clk
     - 22c392a
     - e5c96f2
   * - placement
     - -2.7 ps (TNS -17.6 ps)
     - -5.8 ps (TNS -30.4 ps)
   * - clock-tree stage
     - -62.6 ps (TNS -6,695.8 ps)
     - -89.3 ps (TNS -615.0 ps)
   * - global routes, before repair
     - -427.4 ps (TNS -71.4 ns), 54 congested cells
     - -307.2 ps (TNS -43.2 ns), 10 congested cells
   * - global routes, after repair
     - -93.7 ps (TNS -5,582.9 ps)
     - -43.7 ps (TNS -115.0 ps)

After the tree the worst path runs from ``req_ready`` to
``u_request_arbiter.credits_owed``, whose registers are clocked 89 ps before
the mean arrival that the port budget counts from. A trial with ``keep``
attributes on the two candidate counts did not shorten it: ABC still built
the counter from the port in 7 stages, so the attributes were not kept.

The global-route figures after repair come from the first run of that stage,
which stopped at its end because ``stage_grt.tcl`` was edited while the
stage was reading it. The stage was run again from the same tree with the
edit (a slew margin, below).

The second run of the stage, with the margin, took 79 minutes, 52 of them
in the repair:

.. list-table::
   :header-rows: 1

   * - Top, global routes
     - WNS (ps)
     - TNS (ps)
     - cells
   * - before repair
     - -307.2
     - -43,176.5
     - 68,932
   * - after ``repair_design`` and ``repair_timing``
     - -43.6
     - -106.3
     - 70,370
   * - after the incremental route
     - -83.6
     - -1,851.3
     - 70,370

The worst path now ends at the ``fill_ready`` port. ``fill_ready`` is a
function of the held beat's grant, so it runs from
``u_wcb.u_fill.head_same_reg``, clocked 47 ps after the mean arrival that
the 550 ps output budget counts from, through 8 stages and a long wire to the
port:

.. code-block:: text

                      531.6  531.6   clock network delay (propagated)
     2   29.4   15.3   25.7  899.2 ^ place15724/Y (BUFx24_ASAP7_75t_SL)
     1    5.6   25.7   87.3  986.4 ^ output23011/Y (BUFx4f_ASAP7_75t_SL)
                      484.4 1484.4   clock network delay (propagated)
                     -550.0  904.4   output external delay
                             -83.6   slack (VIOLATED)

Top: detailed route and ECO
---------------------------

The detailed route cleared its markers in seven passes (26,041, 3,198,
2,039, 37, 5, 5, 0) in 69 minutes at 8 threads, with a peak of 23.5 GB.
On the extracted wires, with the routed lane's views, the ECO stage read
-105.2 ps (TNS -5,643.7 ps) and -73.1 ps of hold, worst from a line's
dirty mask to the link decoder's ``hold_valid``. Its repairs:

.. code-block:: text

   [INFO RSZ-0038] Inserted 138 buffers in 163 nets.
       final |       0 |     134 |        0 |      0 |    22 |    +0.0% |  -24.135 |   -95065.3 |     -108.1 |      6 | fill_ready
       0 |       0 |       0 |            0 |    +0.0% | -262.408 | -14934.544 | ahb_hrdata[1]
   final |       0 |    1985 |            0 |    +0.2% |   3.110 |   0.000 | scan_out[6]

The sizing left 6 endpoints at up to -24.1 ps, ``fill_ready`` the worst. The
hold repair starts at -262.4 ps on ``ahb_hrdata[1]``, the shift-mode
reference that the ECO now gives the AHB and scan outputs, and inserted
1,985 buffers. The ECO then routed the whole top again in detail, in 70
minutes with no marker left (27,632 markers in the first pass).

The final report read -3,575.8 ps (TNS -86.3 ns), hold -12.3 ps, and 323
slew misses of up to 7.0 ns. The worst path is a 256-bit fill input with the
hold buffers of the ECO:

.. code-block:: text

     1   65.3  516.9   95.1 1206.2 ^ hold27112/Y (BUFx2_ASAP7_75t_R)
     1  159.2  304.2  619.9 1826.1 ^ input22431/Y (BUFx2_ASAP7_75t_L)
     1    4.4  212.4 3025.3 4851.5 ^ hold27113/Y (BUFx2_ASAP7_75t_R)
                            -3575.8   slack (VIOLATED)

``input22431`` and ``hold27113`` stand 17 um apart, but their net in the
final DEF has wire pieces from the die's bottom edge to its top edge. Only
this net was read in the DEF; the 323 slew misses of up to 7.0 ns point to
more nets like it. The ECO routes the clock nets again too, and the
project's clock check reads 176.9 ps of spread over the top's registers
(415.1 to 592.0 ps) and 635.4 ps of insertion, against 108.4 ps and
583.7 ps on the final top of 22c392a; whether their wires took such detours
was not read.

The fill inputs took five hold buffers each because the fill data registers
are clocked 55 ps after the mean arrival that the input budget counts from
at FF. The hold repair packed them at the east ports, and the incremental
global route ended with congestion (GRT-0115).

.. image:: cxl_rx_wcb_final_07.png
   :width: 600

The picture is the final top's cell outlines. The dense band at the east
edge between the bank rows holds the fill and eviction port logic and the
ECO's hold buffers.

The project's checks on this final top: scan shift 32 of 32 chains, SLVT
6.7%, utilization 52.0% at the floorplan and 55.2% final (lane 58.0% and
65.8%), all passing; the clock check fails as above. Flat timing was not
run on it.

The cause is in the global routes: that net has 450 guides from x 170 to
335 um and over the die's whole height. The ECO stage now counts the nets
whose global routes stray more than 50 um outside their pins' box, and
reports the level on its global routes ahead of the detailed route. Read on
the saved databases, the count is 0 on the lane's ECO, 31 nets (at most
60.1 um) on this top's global-route stage and 118 nets (at most 166.3 um)
on this top's ECO.

Top: the first recorded sign-off
--------------------------------

``signoff run signoff/cxl_rx_wcb.toml --record -j 8`` on this top took
83 minutes. 24 checks pass; mutants, slack, clocks, electrical and levels
(the lane's own open sign-off) stay open on their pending rows:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 880 s
   PASS  drc          3 of 3 items passed, 2513 s
   OPEN  electrical   0 of 13 items passed, 2586 s
   OPEN  slack        26 of 39 items passed, 2589 s
   OPEN  clocks       11 of 13 items passed, 4957 s
   PASS  sdc          30 of 30 items passed, 4958 s
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN cxl_rx_wcb (not signed off): 24 passed; open: mutants, slack, clocks, electrical, levels

The clocks check reads 217.0 ps of clock-pin slew at TT on 622 of 12,303
pins (limit 60), on the old tree after the ECO routed its nets again.

In shift mode, with the new shift constraints, setup passes. Shift hold
misses at ``scan_out[31]``, the end of the hclk chain, by 0.201 ns at SS,
where the ECO's minimum output delay on the AHB and scan outputs did not
reach, and at ``scan_in[17]`` by 52 ps, which has no margin of the kind
that the lane's ECO gives its scan inputs.

Lane: slew margin and the ECO's detailed route
----------------------------------------------

The lane built at e5c96f2 passed setup (+7.9 ps) and hold (+3.8 ps) in the
flow's final report, but sign-off's electrical check found six pins up to
0.3259 ns against the 0.32 ns slew limit. Three ways were tried:

.. list-table::
   :header-rows: 1

   * - Lane ECO
     - final setup / hold
     - slew misses
   * - hold repair only (e5c96f2 flow)
     - +7.9 / +3.8 ps
     - 6 (sign-off)
   * - ``repair_design`` with a 10% margin in the ECO (c3367e1)
     - -27.3 / -26.3 ps
     - not run
   * - the same, keeping unchanged clock nets' wires
     - stopped, DRT-0206 on 115 clock nets
     - not run
   * - the same, test ports free, scratch folder
     - -9.2 / -18.4 ps
     - not run
   * - margin on the global routes instead, hold repair only (f858524)
     - +6.8 / +3.9 ps
     - 12 (sign-off)
   * - the same, with the scan inputs' 30 ps (ec2193c)
     - +6.8 / +3.6 ps
     - 7 (sign-off)
   * - the same, test ports free in the global-route repair, scratch folder
     - +4.2 / +4.4 ps
     - slews up to 405 ps on a scan_en buffer net (flow's report)

The ECO takes every wire off and routes the lane again. With four more
buffers the detailed route took a new path for the gated clock of a deskew
row, and its first buffer went from 14.4 to 53.2 ps at FF:

.. code-block:: text

   12.71  ...  clkbuf_0_u_deskew.storage[29].row_clk/Y   (route)
   53.16  ...  clkbuf_0_u_deskew.storage[29].row_clk/Y   (after the ECO)
          -26.30   slack (VIOLATED)

Keeping every clock net's wires broke the nets of registers that the
legalizer had moved. Keeping only the clock nets whose pins and cells had
not changed (484 of 500) still left 115 of them broken after the detailed
route. The slew margin now sits in the global-route repair of both levels
(f858524), and the lane's ECO repairs setup and hold only.

The misses that remain are the same pins that the flow's final report
lists: three on the ``scan_mode`` port's own net, which has no input buffer,
and the rest on a 30-load ``scan_en`` buffer net. The global-route repair
met them with its margin, and the detailed route lengthened these nets. They
stand in ``signoff/pending``.

The project's flat timing of that lane missed shift-mode hold at FF by
3.1 ps from ``scan_in[0]``. The lane's ECO gives its scan inputs 30 ps of
margin instead of 20 (ec2193c), and the lane was built again from its ECO.

The lane of ec2193c was signed off with ``--record`` (``-j 4``, 22
minutes). 24 checks pass, electrical and sdc stay open on their pending
rows:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 395 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  clocks       10 of 10 items passed, 919 s
   OPEN  sdc          23 of 24 items passed, 919 s
   PASS  gatesim      20 of 20 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 1431 s
   SIGNOFF OPEN rx_lane (not signed off): 24 passed; open: electrical, sdc

The project's checks on its final netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Lane, routed
     - 83aaa48 (run record 06)
     - ec2193c
   * - sign-off setup / hold
     - +16.6 / +4.1 ps
     - +3.7 / +3.6 ps
   * - flat timing, worst setup / hold over both modes, SS and FF
     - not read / +0.3 ps (shift, FF)
     - +3.7 ps (func, SS) / +3.6 ps (func, FF)
   * - rx_clk skew / insertion (limits 80 / 350)
     - 64.8 / 267.9 ps
     - 64.5 / 266.2 ps
   * - core_clk skew / insertion, lane alone
     - 40.8 / 274.4 ps
     - 82.3 / 312.8 ps
   * - Gray pointers, longest path / widest spread (limits 800 / 150)
     - 137.1 / 50.0 ps
     - 152.0 / 60.6 ps
   * - scan shift
     - 2 of 2 chains
     - 2 of 2 chains (2,937 scan flip-flops)
   * - cells, SLVT share, utilization
     - 8,961, 12.3%, 65.6%
     - 9,076, 11.7%, 65.8%

The lane's core_clk spread alone rose from 40.8 to 82.3 ps. Its limit of
100 ps counts across both levels, and the top's tree places the lanes by
their timing views, so the cross-level figure is the one that decides.

Top: the core_clk tree's leaves and root
----------------------------------------

Sign-off's clocks check on the first routed top read 159.1 ps of clock-pin
slew at TT against 60 ps. On the routed top of 22c392a, 510 of 12,438
core_clk clock pins were over 60 ps, worst 203.7 ps on a 20-load line-tag
net. Every net over 60 ps was already driven by BUFx12f. Their loads sat in
small boxes 60 to 130 um from the buffer: the tree builder leaves a leaf
buffer at the centre of its region, and the far-load copies of the tree
script stood beside the original driver.

Three changes to the tree script (648ca2e, dce1789, 1e0bcea) move each leaf
buffer and each far-load copy to the median of its loads, split leaf nets at
40 um, feed every copy from the nearest copy of its parent, aim the lanes at
the middle of the top registers' range, and give the lane branch a root
buffer of its own, since the shared root net put 208 ps of slew on the
trunk buffer's input. The figures come from the clock-tree stage run on the
placed top of 22c392a and a global route without repair, measured by a
session script rather than the project's check; the cross-level figure
places each lane's registers by its final SS view's arcs and is an estimate.

.. list-table::
   :header-rows: 1

   * - Top tree, global routes
     - 22c392a script
     - 648ca2e
     - dce1789
     - 1e0bcea
   * - worst clock-pin slew at TT
     - 318.6 ps
     - 72.6 ps
     - 56.0 ps
     - 49.2 ps
   * - pins over 60 ps at TT
     - 626
     - 8
     - 0
     - 0
   * - top registers at SS (midpoint)
     - not read
     - 495.2 to 595.2 ps
     - 477.1 to 569.9 ps
     - 431.9 to 518.7 ps
   * - spread across both levels at SS (estimate)
     - not read
     - not read
     - 92.8 ps
     - 86.8 ps
   * - latest late arrival at SS (limit 600)
     - not read
     - 636.7 ps
     - 610.3 ps
     - 558.3 ps
   * - setup after the clock-tree stage
     - -62.6 ps
     - -68.1 ps
     - -62.1 ps
     - -70.5 ps (TNS -6,557.8 ps)

Two other ways to remove the tree builder's own delay buffers were stopped
partway: ``-delay_buffer_derate 0`` changed nothing, and
``-no_insertion_delay`` took away the register tree's split, so the
balancing rounds added 2,741 delay buffers. The top built in this record
used the tree script from before these changes.

Not run in this record
----------------------

Flat timing was not run on the final top. The new tree script has not run
in a routed top. The shift constraints and the ECO's shift-mode output reference have
been judged only in openroad sessions, not by sign-off.
