===================================
Run 03: first route, six engines
===================================

The six-engine design was taken through the clock tree, repair, global and detailed routing and an extracted-timing ECO.

.. code-block:: text

   setup WNS +12.5 ps (SS)   hold WNS +9.7 ps (FF), +24.4 ps (SS)
   router violations 0, no slew, capacitance or fanout misses
   clk: 10,235 sinks, insertion 176.9 ps mean at SS, spread 16.5 ps

The SRAM clock pins were taken off the tree before it was built and hung on the register tree after, so the regfiles are clocked 15 to 19 ps after the mean register and the stores within 27 ps of it. Global routing at first asked for 103% of the tracks in the gcells just west of the two stores, where their 256-bit buses meet the packer; holding back half of M2 and less above (0.5, 0.3, 0.2) converged with no overflow and 96% at the tightest gcell, where flat adjustments of 0.25 and 0.5 had left 1 and 115 gcell edges over.

This run decided nothing in the RTL. It showed that the flow closes with margin, so the engine count could follow the sizing rule (run 01) without a timing risk.
