Lane scan flip-flops sized and the capture branch set on routed wires
=====================================================================

The lane with the deskew flush (c37b6d9, run record 11) failed sign-off on
11 scan-input pins over the 0.32 ns slew limit, and its rx_clk skew of
97.0 ps missed the 80 ps target. Both misses come from the placement. The
lane's rx side did not change.

Slew misses
-----------

The lane ECO left the six drivers alone, because it swaps only
combinational cells:

.. code-block:: text

   eco: 6 drivers and 0 ports above 288.0 ps of slew
   eco: slew driver u_deskew.storage[15].stored[22]_reg/QN (SDFHx1_ASAP7_75t_L, hold slack 117.115456 ps) left as it is

Each of these nets has a read multiplexer input within 2.4 um of its
driver and a scan input 19.7 to 23.1 um away, in the same storage row and
two 8 um strips up or down (for example ``u_deskew.storage[15].stored[22]``
at y 6.2 um to ``stored[17]/SI`` at y 22.7 um). ``flow/scan_stitch.tcl``
sorts each branch on the position along a strip first and on the strip
second, because the outer of its two stable sorts is the one on position.
So a chain sweeps the even strips and then the odd strips in x and
alternates between strips two apart. On the placed lane the chain links
measure as follows.

.. list-table::
   :header-rows: 1

   * - Placed lane
     - Scan wire, sum of links
     - Links over 12 um
   * - before the flush (lane RTL of 8f31ddf)
     - 25.8 mm
     - 961
   * - c37b6d9
     - 30.2 mm
     - 1,323
   * - c37b6d9, the same placement in the intended order (a measurement only)
     - 17.4 mm
     - 201

The order is shared with the top, so it is not changed here. The ECO now
gives every SDFH driver above 90% of the limit the weakest stronger SDFH of
its flavour that brings its loads under that floor on the extracted wires,
and repairs hold after the sizing, so the faster shift paths are covered.

Congestion and rx_clk skew
--------------------------

Global route found 119 congested cells, 114 of them vertical, at x 50 to
80 um and y 10 to 19 um. The deskew FIFO's pointers and row clock gates,
spread along the storage before the flush (write pointer x 58 to 86 um,
read pointer 67 to 88 um), now sit at the east edge beside the new pins
(81 to 92 um), since ``deskew_flush`` clears all of them. Their enables,
row clocks and read selects then cross the whole storage, together with
the vertical scan links.

The rx_clk trunk did not change: the row gates see 142 ps at global route
against 146 ps before. Some row trees of the elastic buffer were routed
round the congestion, so the latest sink moved from 275.9 ps to 318.9 ps on
global routes:

.. code-block:: text

   u_elastic_buffer.storage\[10\].row_clk: drv u_elastic_buffer.storage\[10\].u_gate.gate ICGx5_ASAP7_75t_L, 2 pins (0 flops), bbox x 28.9-39.5 y 13.4-28.2, guides 156.8 um
   clknet_0_u_elastic_buffer.storage\[10\].row_clk: drv clkbuf_0_u_elastic_buffer.storage\[10\].row_clk BUFx12f_ASAP7_75t_L, 5 pins (0 flops), bbox x 30.7-48.5 y 6.9-22.8, guides 291.8 um

The tree stage sets the PIPE capture branch on placement estimates, where
the window was 34.3 ps (179.6 ps to 213.9 ps), so the routed window of
97.0 ps is the detour. The ECO now measures the window on the extracted
wires and adds a delay stage beside the capture buffer until the window is
at most 70 ps.

Results
-------

Flow figures are at SS from the flow's extraction. The middle column is a
scratch run of the new ECO on the routed database of c37b6d9's placement
(rebuilt at 7261867), followed by the final stage, with no sign-off. The
last column is this branch with the deskew marks of cd90800 merged, whose
placement differs again.

.. list-table::
   :header-rows: 1

   * - Lane
     - c37b6d9 (run record 11)
     - same routed lane, new ECO
     - 52b2219 with cd90800
   * - global route congestion
     - 119 cells (113 after repair)
     - 119 cells (113 after repair)
     - 13 cells (6 after repair)
   * - ECO edits for slew
     - none on the 6 SDFHx1 drivers
     - 5 to SDFHx2, 1 to SDFHx3
     - 5 to SDFHx2, 2 buffers to SLVT
   * - ECO capture branch
     - not measured
     - 2 stages, 179.4 to 226.6 ps, latest 277.6 ps
     - none, 181.1 ps, latest 242.2 ps
   * - ECO hold repair
     - 56 buffers
     - 91 buffers
     - 43 buffers
   * - slew at SS
     - 11 pins over 0.32 ns, worst 0.4315 ns (sign-off)
     - none over 288 ps (flow)
     - none over the limit, worst 0.2964 ns at ``u_elastic_buffer.storage[7].stored[28]_reg/SI`` (sign-off)
   * - rx_clk skew, insertion
     - 97.0 ps, 299.7 ps
     - 68.9 ps, 302.2 ps
     - 61.1 ps, 263.1 ps
   * - core_clk skew, insertion
     - not recorded
     - 42.6 ps, 267.1 ps
     - 33.3 ps, 268.3 ps
   * - setup, hold (flow, final)
     - +9.5 ps, not recorded
     - +12.7 ps, +2.0 ps
     - +4.8 ps, +2.7 ps
   * - setup, hold (sign-off)
     - +18.7 ps, +3.7 ps
     - not run
     - +5.0 ps (func SS), +2.7 ps (shift FF)

Skew and insertion come from ``scripts/clock_tree_check.sh --level lane``.
On the merged lane the capture branch needed no stage, so its skew is the
new placement's and not the ECO's. The worst setup path of the merged lane
runs from ``deskew_flush`` into ``u_deskew.read_select[6]_reg``.

Sign-off
--------

``signoff run signoff/rx_lane.toml -j 4`` on the merged lane, without
``--record``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 222 s
           fail pending/slew/*: nothing fails under the pending row rx_lane:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 222 s
   OPEN  sdc          23 of 24 items passed, 503 s
   SIGNOFF FAIL rx_lane (not signed off): 25 passed; failed: electrical; open: sdc; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The slew row of ``signoff/pending`` is removed, and ``--only electrical``
then passes 13 of 13 items. The sdc check stays open on the PIPE budget, as
before. The whole run was not repeated after the row was removed, and no
run was recorded.

On the merged lane the project's scan shift passes both chains, flat
timing passes both modes at SS and FF (setup +5.0 ps func SS, hold +2.7 ps
at FF in both modes), and the Gray pointer check reads 134.1 ps of data
path and 46.9 ps of spread. The lane's outline is 93.96 um wide with the
RTL of cd90800, against 94.01 um before, so the top's floorplan reads a new
abstract. Not run: the four-state reset check, the top's stages with this
lane, and a recorded sign-off.

A scratch run through the final stage with the chain order corrected and
the ECO as it was before this change placed the merged lane with no
congested cell, no driver above 288 ps, 9 hold buffers in the ECO, rx_clk
skew 42.3 ps and core_clk skew 14.4 ps. That correction changes the top's
chains too, and is the next change to the shared flow.
