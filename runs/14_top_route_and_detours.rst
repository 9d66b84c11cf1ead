Top route of 5997ace and the detours of its global routes
=========================================================

The top built at 5997ace (run record 13) was routed in detail from its
saved global route at 8 threads, and its ECO ran until its own detailed
route, where it was stopped. Two scratch builds of the RTL of 6d8e9f6
then tested where the top loses its timing. No sign-off ran in this
record; the top's recorded sign-off is still that of 830a0ae.

Detailed route and ECO of 5997ace
---------------------------------

The detailed route ended with no marker in 4,097 s, after passes of
37,145, 12,327, 12,158, 1,622, 372, 122, 68, 28, 27, 27, 8, 7, 7 and 0
markers. Extracted, the routed top is much worse than its global routes
said:

.. list-table::
   :header-rows: 1

   * - Top of 5997ace, flow reports at SS
     - worst setup (TNS)
     - worst path
   * - global routes after repair (run record 13)
     - -83.5 ps (-2,847.5 ps)
     - ``u_link.u_assembler.position[14]`` to ``slot_a_sectors[86]``
   * - routed and extracted, ahead of the ECO
     - -164.9 ps (-12,891.6 ps)
     - ``u_wcb.u_evict_output.read_select[2]`` to ``evict_data[109]``, 11 stages
   * - ECO, after sizing on the routed wires
     - -53.5 ps (4 endpoints left)
     - ``u_wcb.u_merge.credits_owed[1]``
   * - ECO, after its full global route
     - -410.4 ps (-18,494.0 ps)
     - ``u_wcb.u_line_state.g_line[5].dirty[40]`` to ``u_link.u_release.g_entry[0].stored[67]``

The ECO found 2,276 slew misses on the routed wires and put in 2,863
buffers on 2,258 nets, then 1,081 far-load buffers on 962 nets (worst
load slew before them 655.8 ps), 114 hold buffers and 206 far-load
buffers in its second pass. Its full global route then took 28 nets over
50 um and 707 over 20 um outside their pins' box, and the worst register
of the last row drives 60.6 fF at 792.7 ps of slew:

.. code-block:: text

     3   60.6  792.7  224.7  910.0 ^ u_wcb.u_line_state.g_line[5].dirty[40]_reg/QN (SDFHx1_ASAP7_75t_L)
     2    2.1   58.2  571.1 1481.1 ^ _97843_/Y (OA21x2_ASAP7_75t_R)
                             -410.4   slack (VIOLATED)

The ECO's detailed route left 59,768 and then 35,239 markers, about as
many as a first route, and was stopped after its second pass: every full
global route of this top sends a new set of nets round the band between
the bank rows, so each repair on one set of routes is undone by the next
route. The ECO, final stage, GDS and sign-off of this top did not finish.

Position fields and bank select copies (6d8e9f6)
------------------------------------------------

The flit assembler now decodes its slot selects and CRC masks from the
position about to be loaded and holds them in a register, and the evict
output keeps four copies of the bank read select, one for each quarter of
the read data. Synthesis keeps registers on kept nets apart, which the
copies need. The bench passed 25 of 25 and lint is clean. Built in a
scratch folder at 4 threads:

.. list-table::
   :header-rows: 1

   * - Top stage
     - 5997ace (8 threads)
     - 6d8e9f6 (4 threads)
   * - cells after synthesis
     - 59,356
     - 58,631
   * - placement
     - -2.7 ps (-8.2 ps)
     - -3.4 ps (-15.9 ps)
   * - clock-tree stage
     - -16.8 ps (-65.6 ps)
     - -0.6 ps (-0.9 ps)
   * - global routes, before repair
     - -205.6 ps
     - -487.2 ps (-36,899.2 ps)
   * - after the repairs
     - -47.9 ps
     - -19.0 ps (-32.4 ps)
   * - after the full global route that follows them
     - -83.5 ps (-2,847.5 ps)
     - -246.4 ps (-11,884.9 ps)
   * - congested cells, first route and after repair
     - 3 and 3
     - 0 and 2
   * - nets over 50 um outside their pins' box, same routes
     - 187 and 17
     - 26 and 46

The RTL gained what it was meant to at the clock-tree stage, and the
repairs on the global routes left 19 ps. The full route after them lost
227 ps, again through a dirty-mask register: ``g_line[15].dirty[7]``
drives a buffer beside it and an OA22 gate 66 um to the east straight
from its QN, on a route whose guides reach 55 um above its pins (x 218.9
to 310.7 um, y 107.7 to 163.0 um). That gate fed the release entries
through nine more stages, at 578.6 ps of slew on the register's output.

The stage's log also shows that seven nets which the RTL keeps for
``evict_ready`` and ``req_ready`` have a driver and no load
(``owed_if_accepted[1]``, ``[3]``, ``owed_if_held[3]``, ``[4]``,
``load_out_if_waiting``, ``out_write_last``, ``credit_if_idle``, warning
RSZ-0104): synthesis kept the nets but worked their logic out again
elsewhere, so those late inputs do not meet the single gate that the RTL
meant for them.

Cell padding
------------

A scratch build of 6d8e9f6 with two sites of padding a side in global
placement and one in detailed placement (the kit's stock values) read
-6.8 ps at the clock-tree stage, -494.6 ps on its first global routes with
one congested cell and 69 nets over 50 um outside their pins' box, and
-47.1 ps after repair with 43 such nets, against -19.0 ps and 46 unpadded.
Padding was not taken. A repair of slew and setup inside the incremental
router after the final global route was tried as well, but the router
stopped at the end of its incremental session on the congestion it left
(GRT-0116), and the run with congestion allowed had not ended at the
close of the session; it is not in the flow.

Checks on 6d8e9f6
-----------------

``signoff run signoff/cxl_rx_wcb.toml --only bench,coverage,mutants``
passed the bench (25 of 25) and coverage (3 of 3), and the mutants check
caught 24 of 30 with the survivors of fbc3b7b, on the open row.
