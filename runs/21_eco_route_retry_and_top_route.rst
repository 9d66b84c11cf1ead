ECO route after a pin without access point, and the top routed again
=====================================================================

The RTL is that of f4b4607, unchanged. The floorplan is that of db4c2f2
(no south-row blockage).

A real DRT-1231 stop on the lane
--------------------------------

The top's ECO of a51bbbf stopped in its detailed route with DRT-1231 on
``u_wcb.u_merge.m1_valid_reg/SE``, a pin of a cell that the ECO had not
changed. Run record 20 could not provoke such a stop on the routed lane.
The lane's own ECO changes three nets; with the top's ECO settings
(``ECO_GLOBAL_ROUTE=full``, ``ECO_KEEP_WIRES=1``, every unchanged net's
global route and detailed wires kept) and about 2,500 hold buffers added
at a 20 ps hold margin (``tests/cases/eco_hold_flood.tcl``), the ECO
removes the wires of 718 nets and keeps 5,826, and its detailed route
stops in its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4392.
   [INFO DRT-0199]   Number of violations = 396.
   [ERROR DRT-1231] Pin u_elastic_buffer.storage\[3\].stored\[19\]_reg/D does not have access point

With every net's wires removed instead (``ECO_KEEP_WIRES=0``), the same
edits routed to no marker without a stop (4,392, 396, ... 2, 1, 1, 0
violations). The stop therefore comes from the kept wires, as the sign-off
command's notes on closing (asap7, at 20,000 cells and more) describe.

The retry of 89a47c5 in the same session
----------------------------------------

The retry that 89a47c5 and dc78da5 put in the ECO removed the wires of the
named cell's nets and called ``detailed_route`` again in the same session.
On this case (run at 4 threads in a scratch folder, with the hold repair
in place of the lane's own) it stopped twice, on
``u_marker.mark_os_start_reg/D`` and then on
``u_elastic_buffer.storage[3].stored[19]_reg/D``, and its third route ran
all 64 passes and ended with 606 markers, the same count for its last 27
passes: 293 shorts, 144 metal spacing and 123 end-of-line keep-outs, many
of them against VDD and VSS. Each route in the same session started
worse than the first (4,588, then 4,894, then 5,167 violations after the
first pass), so the router's state after a stop is not a clean start.

The retry in a session of its own
---------------------------------

The ECO now writes its edited, globally routed database
(``5_3_eco_global.odb``) before its detailed route. After a DRT-1231 stop
it runs ``flow/lib/eco_route.tcl`` in a new OpenROAD session: that reads
the written database, removes the wires of every net on the cells named so
far (``5_3_eco_cleared_cells.txt``), and routes. On a further stop it names
the new cells and exits with 3, and the ECO adds them and runs it again, up
to ``ECO_ROUTE_RETRIES`` times (10 unless set). Any other error, or a stop
on cells already cleared, ends the stage. When the first route does not
stop, nothing else changes: the lane's ECO at 8 threads wrote a
``5_3_eco.odb`` byte for byte equal to the one in the build folder of run
record 20.

``scripts/eco_pin_access.sh`` (``make eco-pin-access``) runs this case on
the routed lane at 4 threads. It passes when the stop came, the stage then
routed every net and wrote its database; it fails when no stop came, since
it then shows nothing. With ``--retries 0`` the stage may not route again,
and the check must fail.

Both runs are of 4959d79, in a worktree of their own with the routed lane
of run record 20, at 4 threads:

.. code-block:: text

   $ scripts/eco_pin_access.sh --retries 0
     [ERROR DRT-1231] Pin u_elastic_buffer.storage\[3\].stored\[19\]_reg/D does not have access point
     Error: stage_eco.tcl, 221 detailed route of the ECO failed: DRT-1231 after 0 routes again
   FAIL eco_pin_access: the ECO stage exited with 1 after 1 DRT-1231 stops

   $ scripts/eco_pin_access.sh
     [ERROR DRT-1231] Pin u_elastic_buffer.storage\[3\].stored\[19\]_reg/D does not have access point
     eco: no access point on pins of 1 cells, route attempt 2 in a session of its own
     eco: 2 edits, every net routed again in route attempt 2
   PASS eco_pin_access: 1 DRT-1231 stops, 1 routes again; every net routed, 0 router markers left

The route in its own session counted 4,398 and 387 violations after its
first two passes, against 4,392 and 396 in the stopped route, and went on
to 244, 27, 1, 1 and 0 in the next five; the run took about 35 minutes. The hold buffers overfill the lane (2,513 added to about
9,200 cells), so the case is harder than the top's ECO, which added a few
thousand cells to 71,000; and its stop is on a flop's D pin, where the top's was on a scan enable
pin.

The top
-------

.. figure:: cxl_rx_wcb_place_19.png

   Placed top of f4b4607 without the blockage. The placement stage of this
   build wrote a picture byte for byte equal to that of run record 19.

The top of f4b4607 on the floorplan of db4c2f2 was taken from the
global-route stage built beside run record 20 (-6.0 ps, TNS -19.0 ps,
71,109 cells, 54.8% utilization, no congested cell; worst path
``u_wcb.u_merge.m1_first`` to ``partial_line``, 21 stages). Its detailed
route started at 8 threads at 05:24 UTC and counted after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - this route
     - 41,387
     - 17,349
     - 18,548
     - 5,591
     - 3,636
     - 2,552
     - 1,876
     - 1,333
     - 1,191
     - 974
     - 605
     - 477
     - 363
     - 291
   * - run record 19
     - 40,952
     - 16,473
     - 17,025
     - 5,087
     - 3,317
     - 2,091
     - 1,547
     - 1,199
     - 877
     - 698
     - 392
     - 293
     - 236
     - 189

The 15th pass counted 266 (run record 19: 185). The 16th pass was running
at 10:07 UTC when the record closed, and the route stops with the session,
so it writes no database.

After its ninth pass, 1,191 markers lay in x 200 to 280 um and y 80 to
160 um, 1,116 of them in x 230 to 270 um and y 100 to 130 um, the spot of
run record 19 above the gap between the lower bank pairs: end-of-line
keep-outs (478), shorts (312) and metal spacing (185) led.

Time
----

The first four passes took 46, 55, 36 and 20 minutes and the next ten 6
to 20 minutes each, 4 hours 14 minutes to the end of the 14th pass, so a
detailed route of this top takes more than four hours at 8 threads, the ECO about 70
minutes (run record 10) and the top's sign-off about 74 minutes. From the
global-route stage to a sign-off is therefore more than one session's
working time, and a route stopped with the session leaves no database:
the route stage writes only when it ends.

Not run
-------

The top's detailed route had not ended when the record closed, so the
top's ECO, final stage, GDS, sign-off and the project's checks that read
the final top did not run. The top's rows of ``runs/signoff.csv`` are
still those that the recorded sign-off of 830a0ae wrote.
