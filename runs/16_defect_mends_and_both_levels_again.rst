Defect mends, EIEOS block alignment, and both levels laid out again
==================================================================

Ten defects found on the RTL of 1e9a479 were mended together (23443c0),
each with a bench case that fails on 1e9a479, and both levels were laid
out again from synthesis at 8 threads. The lane is signed off. The top
reached its detailed route in this record.

Mends and their cases
---------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Bench case, and what it printed on 1e9a479
   * - a rejected flit wrote a header into a waiting store-buffer entry
     - headers and data slots are taken only into free entries
     - ``rejected_flits_full_buffer`` in ``link_errors``: the store
       buffer's assertion ``header_pointer - free_pointer <= 32`` fired
   * - a late FILL answer was written into another page
     - a line streams only after every beat of its FILL's answer
     - ``late_fill_answer`` in ``model_cases``: "LINE beat 3 of page
       0f16eadef8 carries page 24afbfdb50's flash data"
   * - false block lock on repeated training sets
     - the boundary comes from the EIEOS, confirmed by 31 valid headers
     - ``standard_training`` in ``core_reset``: "lane 2 lost block lock on
       an error-free line"
   * - WRITE messages and LINE streams starved behind reads
     - reads and the other classes take turns at ``req_*`` and at the
       eviction bank reads
     - ``write_under_read_pressure`` and ``line_under_read_pressure`` in
       ``partial``: no WRITE accepted and no LINE beat in 6,000 and 8,000
       cycles
   * - a hunt that timed out before alignment raised no error
     - every time-out is a lane alignment error
     - ``hand_over_gaps`` in ``skp_errors``: "link silent for 1000 cycles
       with traffic owed"
   * - write data sampled after the fall of ``hrst_n``
     - the slave registers the data in the first data-phase cycle and
       starts a write two cycles later
     - ``hrst_write_data`` in ``core_reset``: "AGE_LIMIT reads 00000080"
   * - an old access answered the first one after a short ``hrst_n``
     - a new transfer replaces an access that still waits
     - ``hrst_short_pulse`` in ``core_reset``: the read of IDLE_INTERVAL
       returned 00000300
   * - AGE_LIMIT evicted one unit early
     - due only when more units than the limit have begun
     - ``age_limit_start`` in ``ordering``: "eviction started 470 cycles
       after the store completed" at AGE_LIMIT 8
   * - one store miss evicted two lines
     - a waiting miss starts no eviction while a line of its set is being
       evicted or a freed way is still held
     - ``one_eviction_per_miss`` in ``ordering``: "evicted 2 lines with 2
       FILLs"

The lane's PIPE inputs are now held to the locked budget from the rx_clk
pin, which its SDC already used.

Once merged, ``core_reset`` failed at seeds 1, 3, 5 and 6 with
"fill_ready high during core reset" 384 cycles after a pulse was announced.
A trace showed ``core_rst_n`` falling at the same instant as a core_clk
edge. The reset synchronizer's first flop takes the old value at that
edge, so the logic is reset from the third edge after it, as the interface
specification has it, but the flash model counted the shared edge as the
first. The same runs fail at 1e9a479 with seeds 3 and 4. The flash model
now counts from the first edge after the fall (23443c0).

The whole bench passes at 23443c0 (25 of 25 items), with coverage 3 of 3.
The top's mutants read 25 of 30 (the control draw 17 of 20), with the
survivors of db10eaf renumbered. Both Murphi models follow the new
arbitration and pass: 9,388,547 and 2,520,832 states, 52 s and 108 s at
four threads.

Lane of 23443c0
---------------

``signoff run signoff/rx_lane.toml --record -j 4`` gives SIGNOFF PASS, the
lane's first, with lock not applicable in the worktree that ran it:

.. list-table::
   :header-rows: 1

   * - Lane, recorded sign-off
     - db10eaf
     - 23443c0
   * - verdict
     - OPEN (PIPE budget row)
     - PASS
   * - setup (SS)
     - +8.0 ps
     - +15.9 ps
   * - hold (FF)
     - +6.5 ps
     - +4.6 ps
   * - cells by sign-off's count
     - 7,955
     - 8,221
   * - cell area
     - 1,845.9 um2
     - 1,869.0 um2
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 27 of 30, 16 of 20

The lane grows by 266 cells by sign-off's count, most of them in the block
aligner. The project's checks on the routed lane pass: scan shift (2 of 2
chains), flat timing in both modes at SS and FF (setup +15.9 ps, hold +4.6
ps), rx_clk skew 40.4 ps and insertion 239.0 ps, core_clk skew 25.6 ps,
Gray pointer paths 123.9 ps with a spread of 30.2 ps, SLVT 10.8%,
utilization 58.0% at the floorplan and 65.3% final.

Top of 23443c0
--------------

Beside it, the top of 7dc6808 (the RTL of 1e9a479) was built in a scratch
folder. It gave b1d078c's synthesis, placement and clock-tree figures
exactly, and -21.9 ps after its global-route stage against -29.5 ps.

.. list-table::
   :header-rows: 1

   * - Top stage
     - 7dc6808 (scratch)
     - 23443c0
   * - synthesis
     - 58,631 cells
     - 60,332 cells
   * - placement
     - +0.6 ps, 62,873 cells
     - -0.6 ps, 63,951 cells
   * - clock-tree stage
     - -6.2 ps (-9.4 ps)
     - -16.6 ps (-114.9 ps)
   * - first global route
     - -164.8 ps
     - -150.0 ps (-17,266.9 ps)
   * - after the first repairs
     - -6.2 ps
     - -32.3 ps
   * - after the full route that follows them
     - -141.6 ps
     - -98.5 ps (-6,993.4 ps)
   * - after the repair on the final routes
     - -21.9 ps (-53.7 ps)
     - -1.9 ps (-3.4 ps)
   * - nets over 20 um outside their box
     - 379, at most 42.0 um
     - 490, at most 45.7 um
   * - global-route stage
     - 2,300 s
     - 1,648 s

Neither had a congested cell or a net over 50 um outside its pins' box.
At 23443c0 the worst path after the last repair runs from
``u_link.u_assembler.remainder[15]`` to ``u_request_arbiter.req_data[34]``
through 14 stages, and the clock-tree stage's from ``evict_ready`` into the
merge pipeline's credit count. Eleven kept nets have no load (RSZ-0104),
against seven before; one of them is the request arbiter's new owed-read
count. Hold on global routes reads -241.1 ps at FF on the PIPE inputs into
the lanes, as before, for the ECO to repair.

Detailed route of the top
-------------------------

The detailed route of 23443c0 started from the global-route stage at 8
threads, beside the lane's sign-off, CI and bench simulations. After
13 passes and about 2 h 20 min it still counted 774 violations (44,460,
20,623, 22,010, 9,114, 5,726, 4,388, 3,458, 2,964, 2,520, 1,993, 1,277, 963
and 774), at a peak of 23.8 GB, and it was stopped unfinished at the end of
this record's session. The route of b1d078c had 1,042 markers after its
ninth pass and ended after 28. The global-route stage's database is kept,
so the route starts again from it.

ECO with kept wires
-------------------

The kept-wire ECO of b1d078c counted 1.7 million violations in its first
pass (run record 15). On the routed lane of 23443c0 the cause showed with no
edit at all: the lane's ``5_2_route.odb`` routed again gives no violation,
but after ``extract_parasitics`` alone its first pass read 157,063 at 30%.
The extractor rewrites each wire in path order and drops the detailed
router's patch rectangles: the lane's wires hold 19,376 of them (12,342 on
M2, 4,528 on M3, 2,275 on M4, 231 on M5) before the ECO's extraction and
none after it. The stock incremental ECO, with unchanged cells locked, broke
1,889 kept nets in the same way and crashed.

A level that keeps wires (``ECO_KEEP_WIRES``) now extracts copies, and the
router's own wires go back for the nets that the ECO keeps. On the lane, at
4 threads on a busy machine:

.. list-table::
   :header-rows: 1

   * - Lane ECO
     - violations per pass
     - stage
   * - full global route, wires kept
     - 117, 1, 0
     - 3:32
   * - full global route, every wire removed
     - 3,863, 562, 346, 7, 0
     - 7:45

Only the 63 changed nets were routed again, and routing, drc, lvs and
slack pass in sign-off on the kept-wire lane (setup +14.8 ps, hold
+5.1 ps). Copying the wires for a level that removes them all changed the
lane's detailed route, so only a level that keeps wires copies them; with
that, the lane's ECO, final database and views rebuilt from its routed
database are byte-identical to those signed off. The top's ECO keeps its
wires from 9ad97f9 on and has not run with them.

Not run
-------

The top's detailed route did not end, and its ECO, final stage, GDS and
sign-off did not run in this record, nor the project's checks that read the
final top. The top's gate-level runs and the lane's flat timing inside the
top were not run.
