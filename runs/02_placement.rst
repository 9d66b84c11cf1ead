Placement of both levels
========================

Both levels were taken through synthesis, the floorplan, the scan swap,
global placement, scan stitching, repair and detailed placement with
``make all`` (8 threads). The lane placed first, and the top placed with the
lane's abstract and timing views written from that run. Timing is setup at
SS with 5% OCV and 30 ps of uncertainty, with ideal clocks.

.. image:: cxl_rx_wcb_place.png

The lanes form the column on the west. The eight banks stand at the east in
two rows of four, as mirrored pairs (MY, R0) facing 15 um channels, and the
five register files sit at mid-height in the centre. The placer put the
store, merge and link logic in the band between the two bank rows.

.. image:: rx_lane_place.png

Inside the lane, the PIPE pins are on the west edge and the core-side pins on
the east edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rx_lane
     - cxl_rx_wcb
   * - cells after synthesis
     - 9,274
     - 59,184
   * - outline (um)
     - 97.09 x 31.32
     - 333.07 x 277.56 (1.20)
   * - starting utilization
     - 58.0%
     - 52.1%
   * - cells after placement
     - 9,214
     - 63,845
   * - utilization after placement
     - 69.1%
     - 54.7%
   * - SLVT share
     - 11.8%
     - 8.8%
   * - WNS core_clk (ps)
     - +44.3
     - -4.0
   * - WNS rx_clk (ps)
     - +296.4
     - +529.3
   * - scan chains
     - 2 (2,196 on rx_clk, 1,383 on core_clk)
     - 15 on core_clk (at most 788), 1 on hclk

The worst top path runs from the ``req_ready`` input (550 ps budget) through
the request arbiter's credit logic to its owed-credit count:

.. code-block:: text

   Startpoint: req_ready (input port clocked by core_clk)
   Endpoint: u_request_arbiter.credits_owed[3]_reg
                         550.0  550.0 ^ input external delay
        2    5.9   12.1   19.7  584.4 ^ input22481/Y (BUFx12f_ASAP7_75t_SL)
        5    3.4   22.9   93.2  767.7 v _090402_/Y (OR2x6_ASAP7_75t_SL)
                                945.4   data arrival time
                                941.4   data required time
                                 -4.0   slack (VIOLATED)

The path is the input budget plus ten stages. The owed-credit count came with
the change that returns a dirty READ's credit after its data is read, which
added a second credit source. The earlier run's worst path (-2.4 ps) ran from
the read fetch head to the read page register. Both are within the target of
-50 ps at placement. Registering ``req_ready`` acceptance before the credit
count would remove the path; it is left for the clock-tree run, where the real
clock arrivals decide it.

The lane's worst path is the ``deskew_pop`` input (600 ps budget) into the
deskew FIFO's level counter, nine stages with 44 ps to spare.

Not measured here: hold, the FF corner, clock skew and insertion, routing
congestion and DRC. Each needs the clock tree and routing, which come next.
