=================
Integration notes
=================

The SoC carries two instances of the same macro, one per graphics plane. Nothing in the macro tells the two apart: each sits on its own place in the register ring, and the ring master addresses it by hop count.

Views
=====

``make views`` writes the hand-off views from the final database into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``fbc.gds``
     - Layout. The two SRAM macros have no layout in the kit and stay empty cells, to be replaced by the SoC's memories.
   * - ``fbc.lef``
     - Abstract, with the supply pins on M9
   * - ``fbc_slow.lib``, ``fbc_fast.lib``
     - Timing models at SS and FF, each written in a session of its own from the functional constraints without port drivers
   * - ``fbc.v``
     - Final netlist without fill and taps
   * - ``fbc.spef``
     - Extracted parasitics
   * - ``fbc.sdc``
     - Functional constraints as the flow read them

Figures that rest on the SRAM views are estimates, because the kit ships only a typical Liberty view for both macros, which the block times with a 10% derate.

Pins and supplies
=================

The pixel stream enters on the west edge and the compressed stream leaves on the east edge, both on M4 and M6, so the blender abuts the west edge and the DMA channel meets the east edge. The ring ports are on the north edge on M5. ``clk`` enters at the centre of the south edge, beside the resets and the scan ports. The block uses M1 to M7 for signals, and its supplies VDD and VSS are on M9 straps every 10.8 um, which the SoC's M9 grid or bumps must reach. The block's own static drop counts against the SoC's share of the 3% limit.

Clocks and resets
=================

``clk`` runs at 841.7 ps and ``ring_clk`` at 5 ns, with no phase relation between them. Both must run while either reset is asserted, because every register behind a reset synchronizer has a synchronous reset. The minimum reset lengths are 16 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``.

Software and the ring master
============================

- Write ``FRAME_SIZE`` before setting ``ENABLE``, because one transfer carries both to the core and can carry a new enable with an old size.
- A ring reset discards the packet that the slice holds. Drain the ring before resetting a slice, or time out and repeat the request.
- Poll ``FRAMES_CLOSED`` to learn that a new set of counts has arrived. The four read-only registers change in the same cycle.

Test
====

In scan shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns. There are 17 chains: 0 to 15 on ``clk`` and 16 on ``ring_clk``, each starting and ending on free-running flops near the south scan pins. The scan flops have only an inverted output, so a chain inverts at every stage, and the chain length sets whether a pattern comes out inverted.
