==================
Uvarovite-FBC plan
==================

Uvarovite-FBC is the lossless frame-buffer block compressor of a TV and monitor scaler. It takes XRGB8888 pixels in 8x4 tile order, one per clock, codes each 32-pixel tile (a block) as raw, YCoCg-R DPCM and 8-entry palette, and sends the smallest on a 64-bit AXI4-Stream to the write DMA. The SoC carries two identical instances, one per graphics plane. We harden it as one flat macro on ASAP7 at 1.188 GHz, the 4K120 pixel clock, signed off at SS (0.63 V, 100 C) with 5% OCV and with hold also checked at FF.

What is seen at the ports and in the registers is specified in the interface specification. This document gives the structure behind it, the clocking, the floorplan and the derivation of the main sizes.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock ``clk``
     - 841.7 ps (1.188 GHz), setup uncertainty 25 ps, hold 8 ps
   * - Ring clock ``ring_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - Throughput
     - one pixel per clock sustained
   * - Pixel input delay
     - 320 ps (the blender abuts)
   * - Compressed output delay
     - 420 ps (the DMA sits across a channel)
   * - Ring input and output delay
     - 2.25 ns
   * - Vt mix
     - LVT unrestricted, SLVT at most 25% of cells
   * - Idle power
     - standard-cell power with the clock running and no input for 2,000 cycles at most 15% of the sustained figure
   * - Outline
     - rectangle, about 1.6:1, wide east-west, die at most 19,100 um2 (the compact derivative, releases 1.5 and 1.6); the standard part of releases 1.0 to 1.4 starts at 54%
   * - Layers
     - signals on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - at most 3% per rail
   * - Size
     - about 47,000 cells and eight SRAM macros

Units
=====

Data flows from the pixel input on the west edge to the compressed output on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module
     - Clock
     - Function
   * - ``fbc_input``
     - core gate
     - Skid buffer, pixel and tile counters, framing checks and zero padding, block slot allocation, dispatch of block k to engine k mod N, engine wake-up
   * - ``fbc_dpcm``
     - gated
     - YCoCg-R on the fly, left and above prediction, three residual widths per block
   * - ``fbc_raw_store``
     - core gate for control, gated data
     - Packs 8 pixels into one 256-bit row, 4 rows a block, 16 block slots, read port for the packer
   * - ``fbc_engine`` (x N)
     - gated
     - Seed bank, clustering, final coding pass, residual width, candidate record
   * - ``fbc_candidates``
     - core gate for control, gated data
     - Assembles each engine's record into 2 rows a block (palette and width, index map)
   * - ``fbc_decide``
     - core gate
     - Takes blocks in order, compares the three sizes, queues a packer job
   * - ``fbc_packer``
     - gated
     - Rebuilds the winner's payload from the raw block, two pixels a cycle
   * - ``fbc_output``
     - core gate
     - Skid buffer, TUSER and TLAST, per-mode counts, frame close
   * - ``fbc_ring``
     - ``ring_clk`` and free
     - Ring node, registers, both crossings to the core
   * - ``fbc_wake``
     - free
     - Keeps the core's gates open while any unit has work, with a short hold-off
   * - wrappers
     - 
     - ``fbc_sram_2p64x64``, ``fbc_sram_1p64x256``, ``fbc_clock_gate``, ``fbc_sync``, ``fbc_reset_sync``, the only modules that name kit cells or macros

``NUM_ENGINES`` sets the engine count. Five engines are the fewest that sustain one pixel per clock, because an engine takes up to 160 cycles a block and receives one block in N, every 32N cycles. The RTL refuses to elaborate outside 5 to 7.

Block slots
-----------

A block slot (0 to 15) is allocated at a block's first pixel and names the block's raw rows, candidate rows and DPCM result. It is freed when the packer has read the block's last row, so at most 16 blocks are in flight. The slot also carries the block's start-of-frame and end-of-frame marks from the input to the output stage, because a block's mode is known only about 190 cycles after its last pixel.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - one in each engine
     - ``fakeregfile_64x64``, 1R1W
     - 8.36 x 28.0
     - two blocks of 32 pixels, word = {index[2:0], R, G, B}
   * - raw store
     - ``fakeram7_64x256``, 1RW
     - 33.25 x 46.8
     - 16 raw blocks of 4 rows of 8 pixels
   * - candidate store
     - ``fakeram7_64x256``, 1RW
     - 33.25 x 46.8
     - 16 candidate records of 2 rows

The kit ships no usable simulation model for either macro, so ``sim/`` holds our own behavioural models with the pins of the abstracts. The macros' Liberty has a typical view only, so timing through them carries a 10% derate, and every figure that rests on them is an estimate.

Palette engine
==============

Block k goes to engine k mod N and is written into regfile half (k div N) mod 2 as it arrives. The seeds (pixels 0, 4, ..., 28) are captured into a seed bank on the way in, and copied into the centroids when the first pass starts, because with five engines the next block's seeds arrive during the final pass of the current one.

Each pass reads one pixel a cycle. An assignment pass runs the regfile read, eight L1 distance units, an argmin tree with ties to the lower index, and the registered cluster index. The registered index selects one of eight running sums per channel (13 bits) and a count (6 bits), which are read, added and written back in one cycle, and the pixel's word is written back with its new index. After each of the two assignment passes the centroids are updated to floor((2s + c) / (2c)). The final pass reads each pixel with its stored index and codes it against that cluster's updated centroid, with no distance or argmin, tracking the block's residual width and collecting the index map.

The budget from the start of the first pass to the record handed on is 160 cycles, and the turnaround between passes, from the last accumulate to the first of the next pass, is at most 26 cycles including the 24 divisions. The engine's latency is fixed, so records leave in block order and the decision needs no reorder buffer.

The cluster-sum loop (index register, 8:1 select, 13-bit add, write enable) is the tightest path of the design. If placed timing at SS misses it, the fallback is a carry-save running sum resolved during turnaround, which keeps the function and the cycle count.

Clocks and resets
=================

``clk`` enters at the centre of the south edge. Root clock gates near the root stop each engine, the packer and the DPCM coder, and the raw and candidate stores gate their data registers and macro clocks. From release 1.2 three more root gates, the core gates, stop the input stage, the decision, and the output stage with the control of the stores whenever the core has no work. Every gate's test enable is ``scan_en``. The free-running tree reaches only the core side of the ring crossings, the reset synchronizers, the wake logic and the gates themselves. In each corner the clock arrivals at the registers of one clock lie within 30 ps of each other. The SRAM clock pins hang on the register leaves, one buffer further down, and are not held to that spread.

Each reset enters through ``fbc_reset_sync``, with asynchronous assertion and synchronous release, and is bypassed by ``scan_mode``. All other flops use synchronous resets, because ASAP7's scan flops have none. Each domain's reset is also synchronized into the other domain, so the two handshakes start again cleanly after a reset of either domain alone. The ring side takes the core reset as sampled by ``ring_clk`` (``reset_seen``, from the first edge after ``rst_n`` falls), because that reset leaves the ring registers as they are and must not stop some of their loads and not others between two edges. The minimum reset lengths in the interface specification cover the two synchronizer stages, the clock gate latency and one edge of synchronous reset, with margin.

Clock gates
-----------

Each gate is the kit's integrated clock gate, which latches its enable while ``clk`` is low, so an enable that is high in a cycle lets through the edge that ends the cycle. The enables come from each unit's own state. The table gives the ``clk`` edges at which each gated clock runs in ``func``, where ``scan_en`` is 0, and at every other edge the gated clock stays low. A pixel is on the pixel bus for one cycle and is taken by the edge that ends it. A store access is taken by the edge that ends the cycle in which the macro's chip enable is high. Engine e holds the blocks k with k mod N = e, counted from the core reset, and the engines hand on their records in block order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Edges of the gated clock
   * - Engine, ``g_engine[e].u_gate``
     - Every edge from the second edge before the one that takes the first pixel of one of its blocks, through the edge at which the candidate store writes that block's palette row. The input stage raises the wake-up together with the first of its two pipeline stages ahead of the pixel bus, and the engine clears its result bus at the last edge.
   * - DPCM coder, ``u_dpcm_gate``
     - Every edge from the second edge before the one that takes a block's first pixel, through the fifth edge after the one that takes its last pixel. The fourth of these hands the result to the decision, and the fifth clears the coder's active flag.
   * - Packer, ``u_packer_gate``
     - At least the five edges from the fourth edge after the candidate store writes a palette row, and then while the packer holds a job. No edge follows the one at which the output stage takes the last word of the packer's last job, until the fourth edge after the next palette row. The four edges pass through the candidate store's map-row and valid flags, the decision's pending flag and its wake-up register.
   * - Raw store row buffer, ``u_raw_store.u_buffer_gate``
     - Each edge that takes a pixel from the bus
   * - Raw store macro, ``u_raw_store.u_sram.u_gate``
     - Each edge that takes a read or a write of the raw store
   * - Candidate assembly, ``u_candidates.u_assembly_gate``
     - The five edges that take a record's beats from the result bus, the last of which writes the palette row
   * - Candidate store macro, ``u_candidates.u_sram.u_gate``
     - Each edge that takes a read or a write of the candidate store
   * - Core gates, ``u_input_gate``, ``u_decide_gate``, ``u_output_gate``
     - Each edge that ends a cycle in which ``awake``, ``s_axis_tvalid`` or the core reset is high (see Core gates)
   * - Count snapshot, ``u_ring.u_count_transfer.u_snapshot_gate``
     - Each edge that ends a cycle with a frame close or with the ring reset as the core sees it

Every gate but the row buffer's and the assembly's is also enabled by the core's synchronized reset, because the gated flops have synchronous resets and must see edges while it is asserted. That reset ends at the second edge after ``rst_n`` is released, so any gated clock may run up to that edge, and the table holds from the third.

While the block is idle, every root-gated clock is stopped. The block is idle once the last word of the last block taken has left ``m_axis``, until a beat is accepted again, and a beat can restart the clocks from the second edge after the one that takes it. The core gates stop two edges after the last word has left, and open at the edge that takes the next beat. The idle power target rests on this, and the ``workload`` test holds it through its 2,000 idle cycles.

Core gates
----------

The core gates (``u_input_gate``, ``u_decide_gate``, ``u_output_gate``) share one enable, ``awake | s_axis_tvalid | rst``, from ``fbc_wake``. ``awake`` is a register that a core reset sets, and it is set at every edge that follows a cycle with a wake term (interface specification, Power). A two-cycle counter then holds it for a hold-off of two cycles after the last such cycle. The hold-off is the longest chain of gated registers that still moves once every wake term has dropped. A slot freed by the packer reaches ``s_axis_tready`` through ``resources_q`` and ``ready_q``, two edges. The last word to leave ``m_axis`` is counted through ``left_q`` and then ``eof_close_q``, whose fall at the second edge ends the close pulse to the count transfer. A hold-off of one cycle leaves that pulse high, which closes a frame twice. A longer hold-off would cost only idle power.

Every other register of the gated units either holds its value while the core has no work, or changes only to values that no output reads before it is loaded again. The input register ``beat_data_q`` is one of those: with a free clock it takes ``s_axis_tdata`` whenever ``s_axis_tready`` is high, but only a beat that is accepted is ever read, and the edge that accepts one is always clocked. The lockstep check compares the outputs with those of the folded 1.1 RTL in every cycle, with its stimulus kept clear of the corners that release 1.6 changed.

``s_axis_tvalid`` enters the enable without a register, so the edge that takes a beat offered to a sleeping core is clocked, and ``s_axis_tready`` behaves as with a free-running clock. Its path runs from the west pins to the gates beside the ``clk`` pin, about 170 um, and is checked at the gate's clock pin near the root. The budget is the clock period plus the gate's early clock arrival, less the port registers' mean arrival (``at_mean_arrival``), the 320 ps input delay, the uncertainty and the gate's setup time, about 270 ps. The layout buffers it, and ``make wake-paths`` reports its slack.

The core side of the control transfer takes a new ``ENABLE``, ``FORCE_RAW`` and ``FRAME_SIZE`` on the free clock, and its capture is a wake term, so the input stage sees a changed copy at the next edge as it would with a free clock. A ring reset as the core sees it clears the copies and is a wake term for the same reason. The count transfer's handshake, both reset synchronizers and the wake logic stay on the free clock, so a count acknowledge needs no wake. The count snapshot and the frame count load only at a close or a ring reset, and a gate of their own stops them in between, which takes 108 of the ring slice's 144 flops on ``clk`` off the free tree. The ring slice's registers on ``ring_clk`` keep their own free clock, because at a sixth of the core's frequency they draw about 0.06 mW in idle.

A second top-level bench, ``fbc_tb_gate_check``, runs every test of the sign-off bench with a checker (``tb/fbc_tb_gates.sv``) that holds each gated clock to this section. The checker watches the gate cells and the store macros through probes bound to their cell types, whose instance names are the same in the RTL and in both netlists. The sign-off bench itself may not bind into the design, so the checker has a bench of its own, which counts for coverage and mutants.

Crossings
=========

All crossings use two-flop synchronizers behind ``fbc_sync``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Signal
     - Direction
     - Scheme
   * - ``ENABLE`` with ``FRAME_SIZE``
     - ring to core
     - Holding register loaded with the programmed pair whenever no transfer is pending and the two differ, toggle request synchronized, pair taken as qualified data. Restarts after a reset of either domain.
   * - Counts, ``FRAMES_CLOSED`` and status
     - core to ring
     - Snapshot register loaded at a frame close, toggle request and acknowledge, snapshot taken as qualified data.
   * - Resets
     - both ways
     - ``fbc_reset_sync`` in the receiving domain.

Scan
====

The flow swaps every flop for its scan twin after the floorplan and stitches chains by placement after the first global placement. Chains are kept per clock domain, so no lockup latches are needed: 16 chains in ``clk`` and one in ``ring_clk``, balanced to about 500 flops. Reset and crossing synchronizers stay out of the chains. Each chain begins and ends on free-running flops near the south scan pins. ``scan_en`` gets its own buffer tree. In ``func`` the constraints hold ``scan_en`` and ``scan_mode`` at 0, and in ``shift`` at 1. ``scan_out`` is observed only in ``shift``, so in ``func`` it carries a false path.

Floorplan
=========

Main holds the compact derivative, release 1.6, on the floorplan of release 1.5. Its outline is its own requirement: the die is at most 19,100 um2, 13% below the standard part's 21,959 um2, about 1.6:1 and wide east-west. Both sides of the core are whole steps of the 0.27 um rows and the 0.048 um M4 tracks (2.16 um), so every macro can sit on both. The starting utilization follows from the folded design's synthesized area by the 1.0 formula, the cell area with 10% added for scan plus the macros, over the core:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cell area after synthesis (folded RTL, 841.7 ps)
     - 6,252.5 um2
   * - With 10% for scan
     - 6,877.8 um2
   * - Macros (5 regfiles, 2 stores)
     - 4,282.6 um2
   * - Core
     - 168.48 x 105.84 um (78 and 49 steps), 17,832 um2
   * - Starting utilization
     - 62.6%
   * - Die, with a 2.16 um margin
     - 172.80 x 110.16 um (19,036 um2)

The floorplan check holds the placed utilization to 62.6% within 5 points, where the standard part holds 54%. The area comes from the standard part's empty engine slot and free west band, not from denser engine columns. Data flows from west to east:

- West band (12.96 um): the input stage, the DPCM coder and the ring slice, beside the pixel pins and under the ring pins, whose configuration registers feed the input stage's tile arithmetic.
- Engine slots: a south row of three (30.0 x 63.7 um) and a north row of two (45.0 x 42.1 um), of about 1,900 um2 each. Engine k takes slot k, its regfile flush with the slot's core edge with its pin edge at the slot's middle. The row boundary carries the pixel bus from the west pins.
- Packer band (11.7 um): the candidate buffer, the raw store's control and the decision, beside the stores' pin edges.
- Stores: stacked, the raw store flush with the south edge and the candidate store with the north edge, pin edges facing west, 15.12 um from the east edge. The 11.5 um gap between them carries the packer's data east.
- Output channel (15.12 um): the output stage and most of the packer, beside the compressed-stream pins, which face the gap between the stores.

The engines are alike, so the placer settles their logic where wire length is least, and that was seldom its own slot: with the regfile at a slot's east side, two placements put 30 to 60% of an engine's registers in the next slot or band, and with the regfile at the slot's middle one engine still kept 46%. Each engine is therefore held to its slot, and the west band's units to the band, as fences through global placement, which the placed stage lifts before legalization, so repair and clock buffers place freely. A fence takes the region's registers by name and the cells that those registers reach first, level by level through nets of 16 pins or fewer. The floorplan check holds at least 70% of each engine's registers in its own slot and at most 70% density in every slot. The run record of the floorplan trials compares this plan with three columns of two engines halved at mid-height, with the third column's north half for the units.

Every macro has a 1.08 um halo, and a 4.32 um channel on its pin edge that placement keeps free for access wires and hold buffers. The rows beside the stores are 14.04 um long, just above the 14 um that a tap needs. The pixel pins are on the west edge and the compressed stream on the east edge, both on M4 and M6. The ring pins are on the north edge on M5 over the west band, and ``clk`` enters at the centre of the south edge, beside the reset and scan pins. Signals use M2 to M7.

The standard part (releases 1.0 to 1.4) keeps its 180.52 x 114.48 um core at 54%: three engine columns of two engines halved at mid-height, the third column's north half empty, a free west band of 12 um and an east band of 55 um with both stores at the east edge. It is built from its release commit.

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, M8 straps every 21.6 um and M9 straps every 10.8 um, which are the block's supply pins. On the compact outline the M5 straps start 1.1 um from the core edge, which puts a strap pair within 0.8 um of where the rows resume east of each regfile. At the standard part's 0.3 um the pair fell inside a regfile grid's halo, and the 5 um rail ends beside it dropped 4.8% under the units' clock gates after placement. The drop limit is 3% a rail. Sign-off loads the grid with each macro's Liberty power at 1.188 GHz (1.345 pJ per clock edge, about 3.2 mW a clock pin) plus the stated 2 mW a regfile and 5 mW a store, which is 8.4 mW a regfile and 8.2 mW a store, and about 25 mW of cells.

- A regfile draws about 13 mA from 8.4 x 28 um. Fed only by the one or two core M5 straps that cross it, the placed design dropped 38 mV there, so each regfile gets M5 straps of its own every 1.08 um.
- A store draws about 13 mA over 33 x 47 um and is crossed by six core M5 straps.
- Cells draw about 3 uA/um2 on rails every 0.54 um, fed by M5 every 5.4 um, which costs 0.2 mV along a rail and 0.4 mV in the M2 to M5 stack.

The via arrays between M6 and M9 use wider cut pitches than the generator picks, since its defaults break the V6 spacing rule and the GDS wire check.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at 841.7 ps
   * - Pixel input
     - 320 ps outside, 497 ps inside after 25 ps of uncertainty
   * - Compressed output
     - 420 ps outside, 397 ps inside
   * - Ring ports (5 ns)
     - 2.25 ns outside, 2.73 ns inside
   * - Cluster-sum loop
     - one cycle: index register, 8:1 select, 13-bit add, write enable
   * - Crossings
     - a maximum delay of one core period (841.7 ps) in each direction, with no hold check

The 5% OCV derates apply early and late to cells and wires, and 10% to the macros, whose Liberty has a typical view only.
