=================
Integration notes
=================

The SoC carries two instances of the same macro, one per graphics plane. Nothing in the macro tells the two apart: each sits on its own place in the register ring, and the ring master addresses it by hop count.

Two parts serve two SoCs. The standard part (release 1.4, 184.84 x 118.80 um) serves the SoC whose floorplan was laid out for releases 1.0 to 1.4, at 1.188 or 1.25 GHz. The compact derivative (release 1.6, 172.80 x 110.16 um, 1.188 GHz only) serves the second SoC, whose place for the block is smaller. Both have the same ports, clocks, modes, port budgets and pin edges, and ``CONTROL[2]`` ``STOP_ON_ERROR``; their LEFs, timing models and constraints differ, and the pin positions along each edge differ (section Release 1.6). The derivative's RTL also carries the repair of four faults that the standard part keeps: a frame start in mid-block with every block slot in use holds ``s_axis_tready`` low inside a block, ``SIZE_ERROR`` is judged on a size one edge old, a reset pin that falls near a clock edge can tear an update of the ring registers or of the frame count, and ``ring_rst_n`` is bounded into the core by the ring period. The interface specification describes the derivative. The notes below describe the derivative, which main holds, unless a section names a release; the standard part's views and notes stand at its release commit.

Placing the two instances
=========================

The pixel stream enters on the west edge and the compressed stream leaves on the east edge, so an instance placed unrotated (R0) has its pixel pins facing a blender to its west and its output facing a DMA channel to its east. Mirrored about its vertical axis (MY) the two sides swap, for a blender to the east. Mirrored about its horizontal axis (MX) the pixel and output pins keep their sides, and the ring pins and ``clk`` change places between north and south, so two instances stacked as R0 under MX face each other with their ring pins across one channel. Only the unrotated block was built and checked here. A mirrored copy must be placed so that its pins still land on the SoC's routing tracks.

The LEF blocks M1 to M8 over the whole block and leaves M9 free between the supply straps. The block keeps 2.16 um between its die edge and its rows, so no placement halo is needed for its own cells. The SoC should keep standard cells and its own wires at least 2 um clear of the east and north edges, where the pins sit 0.192 um apart on M4 and M6 and on M5, so that each pin can be reached straight on its layer. Every signal pin is on the boundary. The table gives the derivative's pins (``make pin-table``).

.. include:: pins.rst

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
   * - ``fbc-compact_func.sdc``, ``fbc_shift.sdc``
     - Constraints of each mode as sign-off reads them, in ps and fF, with the port budgets tied to the register that the slow corner finds at the mean clock arrival; ``clk`` at 841.7 ps in ``func``

Figures that rest on the SRAM views are estimates, because the kit ships only a typical Liberty view for both macros, which the block times with a 10% derate.

Timing models
-------------

- The setup and hold arcs carry the block's 5% OCV derate, and the clock-to-output arcs carry none. The SoC must set its own 5% derate, early and late, which then applies to them.
- Every arc counts from the clock edge at ``clk`` or ``ring_clk``, while the port budgets count from the mean clock arrival at the port registers. The SoC tree must therefore clock the neighbours' registers later than the macro's clock pin, by about the macro's insertion delay, which the models give as their clock tree paths. The window in which every budget holds is given in the record of run 09. At FF the hold of the pixel inputs leaves no margin if a neighbour is clocked as early as the macro's earliest register.
- The models time ``scan_out`` in functional mode, where the block's constraints make it a false path, so they are tighter than the block there.

``make views-check`` holds the committed abstract to the final layout, and times an SoC top with two instances of the models against the block's flat timing on its final parasitics. It fails on a difference of over 2 ps.

Supply
======

VDD and VSS are on vertical M9 straps 1.6 um wide over the full height of the block, 16 for VDD and 17 for VSS, every 10.8 um. The SoC's M9 grid or bumps must meet every strap. Inside the block the static drop is 1.84% (12.9 mV, run 31), with ideal supplies on every M9 strap. The drops add, so the SoC's grid may take at most 1.16% of the 3% limit up to the block's straps. The figure rests on the SRAMs' Liberty power plus the stated 2 mW a regfile and 5 mW a store, and is an estimate for that reason. The standard part's drop is 1.72% (run 24).

Clocks
======

``clk`` runs at 841.7 ps (1.188 GHz) and ``ring_clk`` at 5 ns, with no phase relation between them. Both must run while either reset is asserted, because every register behind a reset synchronizer has a synchronous reset. The block's clock tree of release 1.2, measured from the clock pin to the register clock pins on the final parasitics (run 19):

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Port registers from the mean (ps)
   * - ``clk``
     - SS
     - 182.3
     - 189.6
     - 208.0
     - 6.0
   * - ``clk``
     - FF
     - 106.7
     - 115.0
     - 122.1
     - 5.4
   * - ``ring_clk``
     - SS
     - 65.2
     - 66.1
     - 67.2
     - 0.9
   * - ``ring_clk``
     - FF
     - 38.9
     - 39.6
     - 40.7
     - 0.7

Release 1.0 had a ``clk`` mean of 197.1 ps at SS and 119.3 ps at FF (run 14). In 1.2 the input stage, the decision and the output stage hang on three root gates beside the ``clk`` pin, as the engines do, and their registers' arrivals moved with them.

The port budgets count from the mean arrival at the port registers: 320 ps for the pixel input, where the blender abuts, 420 ps for the compressed output across the DMA channel, and 2,250 ps for the ring. Sign-off holds every port register within 42.1 ps of the mean, and in 1.2 the worst sits 17.4 ps from it by sign-off's measure (3.4 ps in 1.0), since the port registers of both streams are now behind the core gates. The SoC's tree should therefore clock the neighbours at about the block's mean insertion delay, within the windows of run 09.

Register ring
=============

Both instances sit on the one register ring, and the ring master addresses a register by the number of slices that a request must pass first (its hop count). A slice that takes a request with a hop count above zero passes it on with the count reduced by one, and a response passes unchanged, so with the two instances next to each other the first is reached at hop count h and the second at h + 1. A packet takes one ``ring_clk`` cycle through a slice when the next node is ready. No strap pin tells the instances apart.

- Write ``FRAME_SIZE`` before setting ``ENABLE``, because one transfer carries both to the core and can carry a new enable with an old size.
- A ring reset discards the packet that the slice holds. Drain the ring before resetting a slice, or time out and repeat the request.
- Poll ``FRAMES_CLOSED`` to learn that a new set of counts has arrived. The four read-only registers change in the same cycle.

Resets
======

``rst_n`` needs at least 16 ``clk`` cycles and ``ring_rst_n`` at least 4 ``ring_clk`` cycles. Each is asserted asynchronously, released in step with its own clock inside the block, and passed to the other domain.

- ``rst_n`` alone drops every block in flight and clears the core's copy of ``ENABLE``. The ring registers keep their values, ``FRAMES_CLOSED`` included, and the ring side sends ``ENABLE`` and ``FRAME_SIZE`` again after the release, so the input opens only when they have arrived. The input then waits for a frame start.
- ``ring_rst_n`` alone returns every register to 0, discards a packet held in the slice and closes the input at the next block boundary. Blocks already taken are still coded and sent.
- The SoC may assert and release the two resets in any order, since each is passed to the other domain. Releasing ``ring_rst_n`` first and programming the registers before or after ``rst_n`` ends both work. The interface specification (Resets) gives the edges at which the ports come out of reset.

``s_axis_tready`` and ``m_axis_tvalid`` fall as soon as ``rst_n`` falls, and ``ring_in_ready`` and ``ring_out_valid`` as soon as ``ring_rst_n`` falls, at no clock edge. A neighbour that stays out of reset (the blender, the DMA, the next ring node or the other instance) must take such a fall as a valid or ready withdrawn without a transfer:

- A transfer counts only at a clock edge at which valid and ready were both high.
- The DMA and the next ring node must not rely on ``m_axis_tvalid`` or ``ring_out_valid`` staying high until the word or packet is taken, across a reset of the block.
- The fall is not launched by a clock, and the timing models have no arc for it, so a neighbour's register that samples the port can see it anywhere in the cycle. The SoC must make that sample safe, for example by resetting the neighbour together with the block or by asserting the block's reset only while the handshake on the port is idle. Between the two instances, draining the ring before a ring reset (see Register ring) is enough, because a drained slice has ``ring_out_valid`` low already and reads ``ring_out_ready`` only while it holds a packet.

Scan
====

In shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns (100 MHz). ``scan_mode`` bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts. There are 17 chains in 1.2: 0 to 15 on ``clk`` with 559 or 560 registers each, and 16 on ``ring_clk`` with 237. Each begins and ends on a free-running register near the south scan pins. Every clock gate opens while ``scan_en`` is 1, and ``make scan-shift`` starts the shift with the core's gates closed by a functional reset and idle input. The scan flops have only an inverted output, so a chain inverts at every stage and its length decides whether a pattern comes out inverted. Sign-off times shift at SS and FF (setup +4.41 ns, hold +8.8 ps in run 19), and ``make scan-shift`` shifts a pattern through every chain of the final netlist.

Power
=====

The figures come from the workload run of the bench on the final netlist with its parasitics, at the typical corner (0.7 V, 25 C) that sign-off uses for power, from three random start states (seeds 1 to 3, run 19). The netlist runs in two states, so no net is unknown. The worst seed is given, and the three differ by under 0.01 points.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Sustained
     - Idle (2,000 cycles)
   * - Standard cells (mW)
     - 21.617
     - 0.444
   * - of which the clock tree and clock gates (mW)
     - 5.969 (27.6%)
     - 0.237 (53.3%)
   * - Standard-cell leakage (mW)
     - 0.055
     - 0.083
   * - SRAM macros by their Liberty (mW, estimate)
     - 33.511
     - 0.902
   * - Idle against sustained, standard cells (limit 5% in 1.2)
     - 
     - 2.05%

Sign-off's own figure for the sustained window, with the stated macro powers of 2 mW a regfile and 5 mW a store added to their Liberty power, is 74.60 mW, and it is an estimate for the same reason. In idle, what still runs is the trunk of the tree to the root gates, the ring slice (0.115 mW on both clocks), the wake logic and the reset synchronizers, and leakage. Release 1.1 drew 2.655 mW in idle (12.2%), most of it in the free tree and the registers of the input stage, decision and output stage.

Release 1.1
===========

Release 1.1 adds ``CONTROL[1]`` ``FORCE_RAW`` (the raw-only mode in the interface specification). A 1.0 macro reads the bit as 0 and ignores writes to it, so software that writes only ``ENABLE`` sees no difference between the two releases.

The change was made as an ECO on the routed 1.0 database, and the macro's outside is unchanged:

- The outline, the pins and their order, and every 1.0 cell's place are as in 1.0. Sign-off's frozen check holds them.
- The LEF is the same file, so the SoC floorplan, the pin table above and the keep-outs stand. The release note gives its checksum (``e17ac9a7...``).
- The timing models and constraints of 1.1 are in ``views/eco1/`` of its release commit. Their port figures differ from 1.0's by little (the port registers sit within 5.3 ps of the mean clock arrival at SS against 3.4 ps, and the models match flat timing within 0.84 ps), and the SoC should read the 1.1 models with a 1.1 macro.
- The 25 new flops join the existing chains on their own clocks: chain 14 holds 571 registers and chain 16, on ``ring_clk``, 237. The other chains hold 558 to 563.
- The engines and the DPCM coder keep running for a raw-only frame, so coding power does not change with the bit. All 25 new flops are on free-running clocks, and the clock tree figure in the idle window rose from 0.856 to 0.868 mW. The idle ratio of 1.1 is 12.2% (2.655 mW against 21.779 mW, worst of three start states, run 16), against 12.0% for 1.0, and sign-off's sustained power 74.72 mW against 74.67 mW.

Release 1.2
===========

Release 1.2 stops the core's clock while it has no work. Software and the SoC see no difference at the ports: every output behaves as in 1.1 in every cycle, and the registers and reset rules are those of 1.1.

- The outline, the pins and their order and the LEF are 1.0's, so the SoC floorplan, the pin table and the keep-outs stand (``e17ac9a7...``, in the release note).
- The timing models of 1.2 are in ``views/``. ``s_axis_tvalid`` now also reaches the core gates' enables, so its setup time in the model is 176.5 ps at SS, the largest of the pixel inputs. The models match the block's flat timing within 0.78 ps in the two-instance top.
- The insertion delays above are 1.2's. The mean at SS is 7.5 ps earlier than 1.0's, which the SoC's tree should follow.
- The first beat after idle is taken at the same edge as in 1.1, because ``s_axis_tvalid`` opens the gates without a register. The blender need not wait for anything.
- Idle power falls from 12.2% to 2.05% of the sustained figure, and sustained power is 0.7% below 1.1's.

Estimates and gaps
==================

- Both SRAM macros have a typical Liberty view only, which the block times with a 10% derate at SS and FF. Every timing figure on a path through them, and every power and drop figure, is an estimate.
- The SRAMs have no layout in the kit and stay empty cells in the GDS, to be replaced by the SoC's memories. LVS traces the metal to their LEF pins.
- The two-instance check (run 09) used the timing models and the LEF only. No SoC clock tree was built, so the clock windows above are a requirement on that tree.
- The block holds seven SRAM macros (five engine regfiles and two stores), because five engines are the count nearest the cell estimate (run 01). The plan's eight assumed six engines.

Release 1.3
===========

Release 1.3 is one layout at 800.0 ps, signed off at two speed grades (run 22). The LEF is 1.0's, byte for byte; the pins, outline and supply straps are unchanged. The timing models (``fbc_slow.lib``, ``fbc_fast.lib``) and the ``shift`` SDC serve both grades. The ``func`` SDC names the grade's period:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``fbc``, 1.188 GHz
     - ``fbc-1g25``, 1.25 GHz
   * - ``func`` constraints
     - ``views/fbc_func.sdc`` (841.7 ps)
     - ``views/fbc-1g25_func.sdc`` (800.0 ps)
   * - Setup slack at SS, sign-off
     - +59.3 ps
     - +17.6 ps
   * - Hold slack at FF / SS, sign-off
     - +9.1 / +25.8 ps
     - +9.1 / +25.8 ps
   * - ``clk`` insertion delay, mean at the registers
     - 192.3 ps SS, 143.4 ps TT, 115.9 ps FF
     - the same
   * - ``ring_clk`` insertion delay
     - 64.2 ps SS, 47.9 ps TT, 38.8 ps FF
     - the same
   * - Port registers from the mean arrival, SS
     - 8.9 ps (limit 42.1 ps)
     - 8.9 ps
   * - Sustained standard-cell power, TT
     - 21.753 mW (bound 21.997 mW)
     - 22.887 mW
   * - Idle, share of sustained
     - 2.2%
     - 2.2%
   * - Standard-cell leakage
     - 48.3 uW TT, 30.3 uW FF (1.2: 51.0, 32.1)
     - the same
   * - SLVT share of cells
     - 9.9% (1.2: 10.1%)
     - the same

The insertion delays come from sign-off's ``clocks`` check on the final layout (run 22), and the SoC's tree should clock the neighbours at about the block's mean insertion delay, as for 1.2. The port budgets are absolute (320, 420 and 2,250 ps) and hold at both grades; they were not changed. Power is the own idle power check at each grade's period, worst of three start states; leakage is ``make leakage``.

Release 1.4
===========

Release 1.4 adds ``CONTROL[2]`` ``STOP_ON_ERROR`` (interface specification, Stop on error). With the bit set, a count transfer that brings any status bit clears ``ENABLE`` at the ``ring_clk`` edge at which it updates ``STATUS``, so the input closes at the next block boundary after the cleared ``ENABLE`` reaches the core; software restarts it by writing ``ENABLE`` again. The bit is held in the ring slice, is cleared by a ring reset and not by a core reset, and reads 0 in releases 1.0 to 1.3 and in the base layout of 1.4. A ``CONTROL`` write taken at the clearing edge loses its ``ENABLE`` value and keeps its other bits. Software that never sets the bit sees no difference from 1.3: the lockstep check ran release 1.3's RTL beside the 1.4 RTL with ``CONTROL[2]`` always written 0 (run 24).

The change was made in metal and via masks alone, on spare cells placed in the base layers of 1.4:

- The outline, the pins and their order, the LEF (``e17ac9a7...``, 1.0's), the supply straps and the SDC are those of 1.3. Every cell of the base keeps its place, master and orientation; M8, M9 and their vias are unchanged, and the supply wires of M1 to M7 are those of the base.
- The timing models and constraints of 1.4 are in ``views/`` at its release commit (from the ECO layout) and serve both grades, with the ``func`` SDC of each grade; the base's are in ``views/base/`` there. The spare cells make the models differ from 1.3's.
- The new register is a spare scan flop on ``ring_clk`` beside the ring slice, so the ``ring_clk`` chain keeps the base's 243 registers (237 in 1.3 and the six spare flops); every chain holds its spare flops in its own clock's chain, and the ``clk`` chains hold 561 or 562 registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (run 24, ECO layout)
     - ``fbc``, 1.188 GHz
     - ``fbc-1g25``, 1.25 GHz
   * - ``func`` constraints
     - ``views/fbc_func.sdc`` (841.7 ps)
     - ``views/fbc-1g25_func.sdc`` (800.0 ps)
   * - Setup slack at SS, sign-off
     - +62.9 ps
     - +21.2 ps
   * - Hold slack at FF / SS, sign-off
     - +5.5 / +24.4 ps
     - +5.5 / +24.4 ps
   * - ``clk`` insertion delay, mean at the registers
     - 188.3 ps SS, 114.8 ps FF
     - the same
   * - ``ring_clk`` insertion delay
     - 64.6 ps SS, 39.0 ps FF
     - the same
   * - Port registers from the mean arrival, SS
     - 10.8 ps (limit 42.1 ps)
     - 10.8 ps
   * - Sustained standard-cell power, TT
     - 21.821 mW (bound 21.997 mW)
     - 22.959 mW
   * - Idle, share of sustained
     - 2.1%
     - 2.0%
   * - Standard-cell leakage
     - 57.6 uW TT, 36.0 uW FF (1.3: 48.3, 30.3), spares 1.6 and 0.9 uW
     - the same
   * - SLVT share of cells
     - 11.0% (1.3: 9.9%)
     - the same

The insertion delays come from sign-off's ``clocks`` check on the ECO layout (``clock_arrival`` figures of run 24), and the SoC's tree should clock the neighbours at about the block's mean insertion delay, 4 ps earlier than 1.3's at SS. The models match the block's flat timing within 0.78 ps in the two-instance top at both grades.

Spare cells for later ECOs
--------------------------

The base holds 141 clusters of the same LVT gates (two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, ``AO21x1``, ``OA21x2``, ``XOR2x1`` and ``AO22x1``), 146.0 um2 or 2.04% of the standard-cell area, and one ``TIELOx1`` a cluster, whose net holds every untaken spare input low; outputs are open, and gates and ties are dont_touch. Clusters cover both halves of each engine column, the west band beside the input stage and the DPCM coder, the east band beside the decision, packer and output stage, the pin edges of both stores and the ring slice, and every register lies within 14.7 um of one. 37 spare scan flops (``SDFHx1``, RVT) sit only beside control logic, each on the clock of the unit beside it and in that clock's scan chain: 21 on the output stage's gate (the output stage's own cluster 5, the stores' control 10, the store pin edges 6), 5 on the input stage's gate, 5 on the decision's and 6 on ``ring_clk`` at the ring slice. None is on the free-running core tree. The ECO of 1.4 took 19 gates and one ``ring_clk`` flop; a later ECO should take a flop by its clock first and then by distance, and lift the cluster's tie from each input it connects. The inventory of 1.4's spares, with the cells that its ECO took, stands at its release commit (``doc/spares.rst``).

Release 1.6
===========

Release 1.6 is the compact derivative: release 1.4's function with ``STOP_ON_ERROR`` folded into the RTL (``CONTROL[2]`` reads back and works as in 1.4's ECO) and the four faults above repaired, on a new outline for a smaller place in the second SoC. Ports, clocks, modes, port budgets and pin edges are 1.4's; the pin positions along each edge follow the new floorplan (pin table above), as in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Release 1.6, derivative
     - Release 1.4, standard part
   * - Die
     - 172.80 x 110.16 um (19,036 um2)
     - 184.84 x 118.80 um (21,959 um2)
   * - Core
     - 168.48 x 105.84 um, 2.16 um margin
     - 180.52 x 114.48 um, 2.16 um margin
   * - Pixel pins (west, M4 and M6)
     - centred 63.7 um above the core's south edge
     - centred at mid-height
   * - Ring pins (north, M5)
     - over the west band, from x = 8.3 um
     - over the engine columns
   * - Compressed-stream pins (east, M4 and M6)
     - y = 48.0 to 64.0 um, facing the gap between the stores
     - in the channel between the stores
   * - ``clk``, resets, scan (south, M5)
     - ``clk`` at the centre, x = 86.4 um
     - ``clk`` at the centre
   * - Speed grades
     - 1.188 GHz (``fbc-compact_func.sdc``)
     - 1.188 and 1.25 GHz
   * - Setup slack at SS, sign-off
     - +29.9 ps
     - +62.9 ps (base), +62.9 ps (ECO)
   * - Hold slack at FF / SS, sign-off
     - +9.8 / +26.2 ps
     - +4.8 / +25.6 ps (base), +5.5 / +24.4 ps (ECO)
   * - ``clk`` insertion delay, mean at the registers
     - 186.6 ps SS, 139.9 ps TT, 113.8 ps FF
     - 188.3 ps SS, 114.8 ps FF (ECO)
   * - ``ring_clk`` insertion delay
     - 94.1 ps SS, 58.7 ps FF
     - 64.6 ps SS, 39.0 ps FF (ECO)
   * - Port registers from the mean arrival, SS
     - 9.0 ps (limit 42.1 ps)
     - 10.8 ps

The insertion delays come from sign-off's ``clocks`` check (``clock_arrival`` figures of run 31). The SoC's tree should clock the neighbours of the derivative about 2 ps earlier at SS than those of the standard part, and its ring neighbours about 30 ps later. The timing models match the block's flat timing in the two-instance top (``make views-check``, run 31).

Spare cells for later ECOs
--------------------------

The derivative holds 137 clusters of the same LVT gates as 1.4 (two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, ``AO21x1``, ``OA21x2``, ``XOR2x1`` and ``AO22x1``) with one ``TIELOx1`` each, 141.8 um2 or 1.97% of the standard-cell area, and every register lies within 17.4 um of a cluster (run 31). Its 37 spare scan flops sit as in 1.4: 5 at each control unit's own cluster, 3 at each store's pin edge and 6 on ``ring_clk`` at the ring slice, in the west band; 31 are on gated core clocks and none on the free-running core tree, each in its clock's scan chain. No spare is taken. The inventory below is generated from the final layout by ``make spare-inventory``.

.. include:: spares.rst
