Top sign-off of 830a0ae, far loads buffered and global routes kept
===================================================================

``make all THREADS=8`` rebuilt both levels of 830a0ae from an empty build
folder, with ``make lane-view THREADS=8`` beside it once the top had reached
its floorplan. The lane came out as before, and its recorded sign-off run
(``signoff run signoff/rx_lane.toml --record -j 4``) gave the same verdict
and figures as that of 8f31ddf: 25 checks pass and sdc stays open on the
PIPE budget. Timing is at SS with 5% OCV, hold at FF, unless a line says
otherwise.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Time at 8 threads
   * - synthesis, floorplan, placement
     - 82 s, 76 s, 212 s
   * - clock tree
     - 873 s
   * - global route
     - 1,466 s
   * - detailed route
     - 3,404 s, 0 router markers
   * - ECO
     - 4,193 s, of which 52 minutes in the detailed route
   * - final, GDS
     - 159 s, 19 s

The ECO
-------

The ECO of 08dcac3 saves the global routes of every net (72,122) before its
edits, holds the 69,331 cells that it neither added nor resized while it
legalizes the new ones, and after its full global route puts the saved
routes back on the 68,133 nets whose pins kept their places; 3,989 nets
were new or changed. Its edits, in order:

- useful skew on 55 leaf nets (150 buffers);
- ``repair_design`` at a 40% slew margin: 1,581 slew misses, 256 cells
  resized and 2,027 buffers on 1,519 nets;
- a buffer on each of the 570 nets whose loads still read over 250 ps on
  the routed wires (worst 614.8 ps), halfway between the driver and the
  centroid of those loads;
- setup repair by sizing: 48 cells, -62.6 ps to -21.6 ps on the ECO's own
  estimate;
- hold repair at both corners: 1,578 endpoints, 3,111 buffers.

.. list-table::
   :header-rows: 1

   * - Top
     - a2a7815, ECO of c54ecde (final report)
     - 830a0ae, ECO of 08dcac3 (final report)
   * - global routes ahead of the detailed route
     - -23.2 ps (TNS -123.2 ps)
     - -90.7 ps (TNS -658.8 ps), 84 slew misses
   * - detailed route
     - 0 markers, 5 passes
     - 0 markers, 6 passes (35,738, 8,578, 6,929, 389, 24, 0)
   * - final setup
     - -98.4 ps (TNS -876.4 ps)
     - -121.4 ps (TNS -1,616.4 ps)
   * - final hold (FF)
     - -21.5 ps
     - -8.3 ps
   * - slew misses
     - 106, up to 0.646 ns
     - 19, up to 0.482 ns
   * - cells, utilization, SLVT
     - 75,185, 55.3%, 6.9%
     - 75,493, 55.4%, 6.9%

Keeping the routes held the slew and hold repairs through the detailed
route: the far-load buffers took the slew misses from 106 to 19, and hold
came out at -8.3 ps, against -21.5 ps. Setup did not improve.

Sign-off of the top of 830a0ae
------------------------------

``signoff run signoff/cxl_rx_wcb.toml --record -j 8`` ran on this top in
74 minutes. It replaces the top's record of 68da39d in ``runs/signoff.csv``.
The verdict is SIGNOFF OPEN: 25 checks pass, drc, lvs, ir, clocks, sdc and
equiv among them, and mutants, slack, electrical and levels are open on
their pending rows.

.. list-table::
   :header-rows: 1

   * - Item
     - a2a7815, ECO of 5662633 (recorded before)
     - 830a0ae, ECO of 08dcac3
   * - setup, func, SS
     - -72.0 ps (123 of 28,169 endpoints)
     - -130.3 ps (53 of 28,169)
   * - output setup, func, SS
     - -4.7 ps (``scan_out[31]``)
     - -18.0 ps (``scan_out[31]``)
   * - hold, FF
     - -20.2 ps (38 endpoints)
     - -8.3 ps (107 endpoints, worst ``word_header[2]`` to
       ``flit_header[2]``); -0.9 ps at TT on one
   * - slew misses at SS
     - 187, up to 0.640 ns
     - 19, up to 0.482 ns (2 at TT and at FF)
   * - mutants
     - 25 of 30
     - 25 of 30, the same survivors
   * - wire length
     - 1,354,480 um
     - 1,360,050 um

The port-buffer item of the electrical check still counts the 272 PIPE
and ``rx_rst_n`` ports as unbuffered; it stays a ``tool:`` row, and
``scripts/port_buffers.tcl`` finds all 272 buffered inside the lanes.
The top's levels item stays open because the lane's recorded run is open
on the PIPE budget.

Where setup is lost
-------------------

Sign-off's 53 failing endpoints fall in a few groups, read from the final
database at SS with its own extraction (scratch script, not committed):

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst slack
   * - ``req_ready`` to ``u_request_arbiter.credits_owed``
     - -120.8 ps
   * - ``u_link.u_assembler.slot_b_sectors`` to ``u_link.u_decoder.hold_valid``
     - -83.6 ps
   * - ``slot_b_sectors`` to ``u_link.u_decoder.hold_line``
     - -58.9 ps
   * - ``req_ready`` to ``u_request_arbiter.link_req_credit``
     - -45.4 ps
   * - ``slot_b_sectors`` to the read-release entries
     - -40.4 ps
   * - ``u_wcb.u_merge.partial_line`` to ``partial_state``
     - -37.7 ps
   * - ``evict_ready`` to the evict output's clock gates
     - -24.2 ps
   * - nine more groups
     - -18.1 ps to -1.0 ps

The ``req_ready`` path runs through eleven gates, although the RTL works
out the count for both values of ``req_ready`` and lets it choose between
them: synthesis folded the input into the adder. Its register is also
clocked 80 ps before the core_clk mean, from which the port's budget
counts, and a repair buffer of the global-route stage (``wire27496``, a
BUFx2 in LVT) drives 32 fF there:

.. code-block:: text

                      467.6  467.6   clock network delay (propagated)
                      550.0 1017.6 ^ input external delay
     2   32.1  160.8   61.0 1216.1 v wire27496/Y (BUFx2_ASAP7_75t_L)
     2    1.3   23.8  102.2 1318.3 v _088113_/Y (OR2x2_ASAP7_75t_SL)
                      388.2 1388.2   clock network delay (propagated)
                            -121.4   slack (VIOLATED)

The ECO's setup repair did not see that wire: after its buffers it reads
the new and changed nets without parasitics (EST-0027), so it judged the
path at -21.6 ps. The ``slot_b_sectors`` paths spend 390 ps in six buffer
stages before any logic, because every sector-select bit reaches the dirty
and present bits of all 16 lines in the read lookup.

Credit counts kept as nets
--------------------------

6f09077 keeps both values of the request arbiter's and the merge
pipeline's credit counts as nets of their own (``keep``), so that
``req_ready`` and ``write_done`` only choose between them. It was built in
a scratch build folder at 4 threads up to the global route, and read there
with the stages' own reports and a scratch timing script at placement:

.. list-table::
   :header-rows: 1

   * - Top
     - 830a0ae
     - 6f09077
   * - ``req_ready`` to ``credits_owed``, placement (ideal clocks)
     - -2.9 ps, eleven gates
     - +70.7 ps, six gates
   * - ``req_ready`` to ``link_req_credit``, placement
     - +75.7 ps
     - +99.4 ps
   * - global route, worst
     - -61.1 ps (TNS -950.9 ps), ``req_ready`` to ``credits_owed[4]``
     - -70.6 ps (TNS -887.0 ps), ``evict_ready`` to the evict output's
       clock gate
   * - cells at global route
     - 69,635
     - 68,621

The clock gate of the evict output is clocked 262 ps before the core_clk
mean, from which the port budget of ``evict_ready`` counts, and its enable
setup takes 51 ps; that path was -24.2 ps in the sign-off of 830a0ae. No top
with this RTL has been routed.

Slew misses left
----------------

The 19 pins over the limit sit on 10 nets, read from the same database:

- bank write-data nets whose every load missed the limit before the ECO,
  so that the far-load buffer went halfway to the centroid of all of them,
  beside the near loads, and still drives the far bank column 85 um away
  (up to 482 ps);
- two hold buffers that drive 134 and 142 um to buffers in both halves of
  the die (up to 412 ps);
- the far-load buffer of ``scan_mode`` to lanes 5 to 7, 171 um (466 ps).

Splitting the loads by bank column, with a buffer beside each far cluster,
is the next change to the ECO.

The project's checks
--------------------

On this final top, which ``make`` gives at 830a0ae:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core_clk skew and insertion across both levels
     - 96.8 ps and 540.5 ps, pass
   * - rx_clk skew and insertion, each lane
     - 67.3 ps and 273.2 ps, pass
   * - Gray pointer data path and bit skew
     - 147.4 ps and 58.1 ps, pass
   * - flat timing, func
     - setup -125.0 ps (SS), hold -11.6 ps (FF) and -8.6 ps (SS), fail
   * - flat timing, shift
     - setup +296.7 ps (SS), hold -76.0 ps (SS) and -77.4 ps (FF), fail,
       out of the lanes as in run record 09
   * - scan shift
     - 32 of 32 chains pass
   * - port buffers through the lanes
     - 272 of 272, pass
   * - SLVT share
     - 11.7% (lane), 6.9% (top), pass
   * - utilization
     - 52.1% at the floorplan, 55.4% final, pass

.. image:: cxl_rx_wcb_final_10.png
   :width: 600

The picture is this final top's cell outlines.
