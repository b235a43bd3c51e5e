=================
Integration notes
=================

The SoC carries two instances of the same macro, one per graphics plane. Nothing in the macro tells the two apart: each sits on its own place in the register ring, and the ring master addresses it by hop count.

Views
=====

``make views`` writes the hand-off views from the final database into ``build/views``, with their SHA-256 sums in ``SHA256SUMS``. The abstract, the timing models and the constraints are committed in ``views/`` as well (``make views-commit``), and sign-off fails when the committed copies differ from the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``fbc.gds``
     - Layout. The two SRAM macros have no layout in the kit and stay empty cells, to be replaced by the SoC's memories.
   * - ``fbc.lef``
     - Abstract. The signal pins lie on the boundary on M4 to M6, VDD and VSS on the M9 straps. M1 to M8 are blocked over the whole block, and M9 is free between the straps.
   * - ``fbc_slow.lib``, ``fbc_fast.lib``
     - Timing models at SS and FF, each written in a session of its own from the functional constraints without port drivers
   * - ``fbc.v``
     - Final netlist without fill and taps
   * - ``fbc.spef``
     - Extracted parasitics
   * - ``fbc_func.sdc``, ``fbc_shift.sdc``
     - Constraints of each mode as sign-off reads them, in ps and fF, with the port budgets tied to the register that the slow corner finds at the mean clock arrival

Figures that rest on the SRAM views are estimates, because the kit ships only a typical Liberty view for both macros, which the block times with a 10% derate.

Timing models
-------------

- The setup and hold arcs carry the block's 5% OCV derate, and the clock-to-output arcs carry none. The SoC must set its own 5% derate, early and late, which then applies to them.
- Every arc counts from the clock edge at ``clk`` or ``ring_clk``, while the port budgets count from the mean clock arrival at the port registers. The SoC tree must therefore clock the neighbours' registers later than the macro's clock pin, by about the macro's insertion delay, which the models give as their clock tree paths. The window in which every budget holds is given in the record of run 09. At FF the hold of the pixel inputs leaves no margin if a neighbour is clocked as early as the macro's earliest register.
- The models time ``scan_out`` in functional mode, where the block's constraints make it a false path, so they are tighter than the block there.

``make views-check`` holds the committed abstract to the final layout, and times an SoC top with two instances of the models against the block's flat timing on its final parasitics. It fails on a difference of over 2 ps.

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
