==============================================
Run 02: first placement, reset bypass path
==============================================

The first full-size netlist (six engines, 50,833 cells, 10,342 registers) was taken through floorplan, scan swap, global placement and chain stitching, and timed at SS in the flow's mode with ideal clocks.

.. code-block:: text

   setup WNS -25.4 ps  TNS -25.4 ps   rst_n -> m_axis_tvalid (OA222 in u_core_reset)
   setup      +1.7 ps                 engine 2 word_p -> distance_a, worst register path
   hold      +14.4 ps
   utilization 54.9% placed, engine columns 42 to 53% dense

The only failing path ran from ``rst_n`` through the reset synchronizer's scan bypass to the ``m_axis_tvalid`` AND. Synthesis had built the bypass select as an OA222 with a consensus term on the raw reset, so the raw reset reached the port AND, and 1,253 ring flops, even with ``scan_mode`` at 0. The same term made sign-off's reset crossing check fail on the placed layout.

Fix: the select is now one kit cell (an AO22) inside ``fbc_reset_sync``, so the raw reset reaches the flops only through the ``scan_mode`` term. On a copy of the RTL with that change the crossing check passed all nine items and the path was gone.

Register paths had 1.7 ps to spare, with the engines' distance stage the worst, so no RTL change was made for timing.
