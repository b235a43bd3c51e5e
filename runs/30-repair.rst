==================================================================
Run 30: repair of the input stage, the reset crossings and a bound
==================================================================

Four faults of the derivative's RTL and constraints were repaired in one change (commit e56fa2f) and laid out once, in a new run of the whole flow on the derivative's floorplan and settings. Each fault has a test of its own that fails on the source before e56fa2f and passes on it.

Faults and fixes
================

Held frame start. A frame start in mid-block while all 16 block slots were allocated padded its block and then waited for a free slot with ``s_axis_tready`` low, inside the block that the held beat had opened. The port kept nothing for a frame start, which can arrive in any open block. The port now opens a block only while the slot and engine after the block's own are free too (``resources_q``), and the held beat reopens at once in that pair (``reserve_q``). A stall on ``m_axis_tready`` lets 15 blocks in from the port. A block opened by a held frame start has no pair kept for it; a second frame start in mid-block inside it, with no slot free, still waits after its padding. No finite number of slots can avoid that case, since each held start takes a slot of its own, and the interface specification states it as the one exception.

``SIZE_ERROR``. The bit came from ``size_small_q``, registered at every edge, and so judged the size one edge older than the sample that loads the tile counters. It is now computed from the core's copies at the edge that samples the size, the same edge that reads ``FORCE_RAW``.

Reset loads. ``ring_side_reset`` included ``core_rst_in_ring``, which rises as soon as ``rst_n`` falls, and gated ``update_valid``, the load of the four read-only registers, ``STATUS`` and the ``STOP_ON_ERROR`` clear of ``ENABLE``, none of which the core reset clears. The core's frame count and snapshot loaded under ``!core_reset``, and the held control word under ``!ring_reset``, in the same way. A pin falling near an edge could tear any of these. The reset synchronizer gains ``reset_seen``, a flop that samples the reset at each edge and falls with its release, and the ring side takes the core reset from it. The held word and the snapshot load without a reset term. The frame count loads on every close, and a close at an edge already in reset is withdrawn at the next edge, from the reset as sampled at the first. The first version counted that close, which the sign-off bench's ``resets`` run caught (``FRAMES_CLOSED`` read 0x2f where 0x2e was expected), since the interface specification loses it.

Ring reset bound. ``set_max_delay -from ring_rst_n`` took the ring period on every path, also into the core's own synchronizer, which left about 3.7 ns inside the block. That path now has the core period less the input budget, as ``rst_n`` has, plus its own input delay from ``ring_clk``.

Tests
=====

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Source before e56fa2f
     - e56fa2f
   * - ``make framing-bench``, run ``held_start``
     - FAIL, 62 of 1,541 checks: after the padding ``s_axis_tready`` stays low with the new block's pixel 1 offered, at every position of the frame start in block 16
     - pass, 1,477 checks; 15 blocks taken under the stall, the new block taken on consecutive edges for every position 1 to 31
   * - ``make framing-bench``, run ``size_error``
     - FAIL, 4 of 2,253 checks: at the edge where the new size lands, 2 x 3 framing with ``SIZE_ERROR`` set, 2 x 2 framing without it, and ``ENABLE`` cleared by the false bit under ``STOP_ON_ERROR``
     - pass, 2,253 checks
   * - ``make reset-loads-check``
     - FAIL, 16 registers: ``control_enable``, ``status``, ``frames_closed``, the three counts, the four held fields, ``frames`` and the five snapshot fields
     - pass: 9,299 flops, 1,183 pairs of flop and reset reached and cleared
   * - ``make reset-bounds-check``
     - FAIL: ``ring_rst_n`` into ``u_ring_reset_in_core``, 3,768.3 ps inside the block against 841.7 ps
     - pass: 649.6 ps, and 649.2 ps for ``rst_n``
   * - sign-off ``bench`` (locked bench)
     - pass
     - pass, 16 of 16

The framing bench drives the block at its ports only and measures the number of blocks that a stall lets in rather than assuming it. The reset-load check reads the RTL with Yosys and decides by proof whether each reset that reaches a flop's data, enable or reset input also clears it. The reset-bound check reads the synthesized netlist and the constraints in static timing. Each of the two checks fails on a planted case (``make test-check-reset-loads``, ``make test-check-reset-bounds``).

A zero-delay simulation cannot show a torn load, so the reset-load check stands in for a test of item three. No gate-level simulation with delays was run.

Layout
======

Synthesis gave 43,880 cells, 9,213 of them registers (43,225 and 9,211 before). The flow ran from the floorplan on the same settings, with no change to them:

.. code-block:: text

   final (flow)   setup WNS +17.0 ps (slow), hold WNS +9.9 ps (fast), +26.1 ps (slow)
                  50,953 cells, utilization 65.9%
   global route   overflow 5 tracks on 5 gcell edges; detailed route 0 violations
   clock tree     CLOCK TREE PASS: spread at most 18.8 ps, the limit is 30.0 ps
   spares         137 clusters

The development build and a clean clone of commit 6eeee90 gave the same layout byte for byte (``final.def`` ``0fdbe15b...``, ``final.gds`` ``eecb6729...``). The LEF is unchanged; the Liberty and SDC views were committed anew.

The sign-off command on a clean clone of commit 6eeee90 (``signoff run -j 6 --record``, 45 min, 6.3 GB at most) ended SIGNOFF PASS, 29 passed, ``faults`` 25 of 25. Its record was not kept: run 31 signed off the same layout from a later commit, with the own checks in the same ``make``.

Lockstep
========

The lockstep against releases 1.1 and 1.3 failed on every seed at ``s_axis_tready`` (seed 1 at 38,467.79 ns), where the repaired port stops at 15 blocks. Its stimulus now keeps clear of the changed corners under ``+avoid_fixed_corners`` (``LOCKSTEP_CORNERS``, on for every reference): the DMA drains once 12 slots are allocated (13 at most over 100 seeds), a ``FRAME_SIZE`` write with a dimension below 2 is fenced from frame-start beats, and ``m_axis_tready`` is held low for 64 ``clk`` cycles before ``rst_n`` falls. The comparison, seeds and cycle counts are unchanged. All 20 seeds pass against 1.1 and 1.3, the planted faults and the written stop bit still make every seed differ, and the same bench passes on the source before e56fa2f. Copies of the bench with the fence or the hold turned off also passed seeds 1 to 100, so those two rules have not been seen to matter. Port stalls in the lockstep runs fell by about a quarter (1,220,669 to 916,457 cycles with ``s_axis_tvalid`` held off, over 20 seeds).
