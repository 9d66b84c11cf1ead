First synthesis and the elastic buffer depth
============================================

The lane was synthesized with Yosys (read_slang, ASAP7 SS Liberty) at three
values of the sizing parameter ``EB_DEPTH``, to set it against the plan's
estimate of about 19,000 cells for the lane.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - Cells
     - Against 19,000
   * - 16
     - 5,630
     - -70%
   * - 32
     - 6,832
     - -64%
   * - 48
     - 8,184
     - -57%

These counts come from a quick generic synthesis of the lane alone. The
project's flow (``make synth-rx_lane``, at the depth chosen) gives 9,274
cells and 1,684 um2:

.. code-block:: text

   === rx_lane ===
        9274 1.68E+03 cells

``EB_DEPTH`` is set to 48, the even value from 16 to 48 that brings the lane
nearest its estimate. The lane is still about half its estimate. It keeps its
function and is neither padded nor cut: the estimate assumed more logic in
the block aligner and descrambler than a 32-bit datapath needs, and the
elastic buffer and deskew FIFO, at 48 and 32 entries of flip-flops, are most
of the lane.

The top, synthesized with the lane as a black box, is far above its estimate
of 20,000 cells:

.. code-block:: text

   === cxl_rx_wcb ===
       64588 8.53E+03 cells

Most of it is the WCB core (about 35,000 cells: line state with its 16 tags
and dirty and present masks, the evict queue and the per-bank write and read
multiplexers), the link path (about 16,600: two read lookups, the read release
queue, the flit assembler and its CRC) and the store buffer (about 6,700,
mostly the byte-enable flip-flops). The specification's ceiling for the top is
40,000 cells, and sign-off allows 1.5 times that (60,000) before buffers and
ties. Work to remove logic that carries no information followed, and its
result is in the run table.
