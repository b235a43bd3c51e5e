=============
Design review
=============

The plan was reviewed before design work, from the statement of work and the plan alone, for three kinds of fault: ordinary operation, limits and mode changes, and budgets. A second reading of the plan later added cases C1 to C3. Every case held for the plan and was fixed there before the RTL was written; the tests named below pass on the current design. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. A run named here is a run of the top-level testbench (``+test=NAME``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The root gate enables come from flops that are random or 0 at power-up, so an engine or the packer behind a closed gate sees no edge during reset, resumes mid-block after release, and ``m_axis_tvalid`` can be unknown.
     - high
     - Every root gate enable is ORed with the synchronized reset. Register-level gate enables include the reset term. The minimum reset length covers the synchronizer, the gate latency and the longest pipeline.
     - Gate-level runs from random starts and all ones (sign-off gatesim, passed in run 06). Four-state reset check (``make xcheck``, passes on the RTL and the synthesized netlist). Run ``resets``.
   * - R2
     - With five engines, block k+5 arrives while block k is in its final pass. Seeds written straight into the centroids would code block k against block k+5's pixels.
     - high
     - A separate seed bank, copied into the centroids when the first pass starts.
     - The design has five engines, so every bench run covers this case; run ``corner`` has neighbouring blocks that differ strongly. ``make test-engines7`` runs the same tests at seven engines. The engine's occupancy assertion (160 cycles) holds in every run.
   * - R3
     - Closing the per-frame counts when the input's tile count reaches the frame size misses the last blocks, whose modes are known about 190 cycles later. A 2 x 2 frame closes with zero counts.
     - high
     - Start and end of frame travel with the block slot, and the counts close when the end-of-frame block leaves the output.
     - Runs ``workload`` and ``stalls``, which read the counts over the ring after each frame and compare them with the model. Every run compares each read of the count registers with the value that the specification's transfer timing gives at the edge where the read is taken.
   * - R4
     - A core reset alone clears the core's toggle while the ring's request stays set, so a later size write is taken or dropped depending on history. Two writes one ring cycle apart drop the second or tear it.
     - high
     - The programmed register is kept apart from the holding register. A transfer is sent whenever none is pending and the two differ, and again after a reset of either domain, each reset being synchronized into the other domain.
     - Runs ``resets`` and ``ring``: core reset alone with writes before, during and after it, back-to-back writes, reset in each cycle of a transfer, read-back and effect at the next frame.
   * - R5
     - Without a ready on the ring, a packet arriving during ``ring_rst_n`` is taken and dropped, and the ring master waits forever.
     - high
     - Valid and ready on both ring ports, with ready low in reset.
     - Run ``resets``: ring reset alone in mid-traffic, requests at hop 0 and hops 1 to 15, and a packet offered in the first cycle after release. Run ``release``: the packet is taken at the third ``ring_clk`` edge after the release, in each ``clk`` phase of the release.
   * - R6
     - A 1 x 1 frame after a DMA stall closes every 16 cycles, shorter than the count handshake, so counts are torn or lost. A frame size of 0 never closes.
     - medium
     - The smallest legal frame is 2 x 2 tiles. Smaller values act as 2 x 2 and set ``SIZE_ERROR``. A close that finds a transfer pending sets ``COUNT_OVERRUN``.
     - Run ``stalls`` (stall then release with 2 x 2 frames). Run ``frame`` (sizes 0 and 1 x 1, status bit).
   * - R7
     - The plan wrote cluster indices back but recomputed the argmin in the final pass. A pixel at 10 assigned to a centroid at 8, which then moves to 5, codes differently under the two readings.
     - medium
     - The final pass codes each pixel with its stored index against that cluster's updated centroid, with no argmin. The model follows the same rule.
     - Model test of the stored-index rule. Run ``corner`` with blocks whose pixels change cluster in the second update.
   * - R8
     - With a wide west band the engine columns start near 66% density and reach 71 to 82% after scan and repair, where legalization costs about 130 ps.
     - medium
     - West band about 12 um, middle band about 115 um, engine columns about 38 um starting near 55%.
     - Floorplan check (``scripts/check_floorplan.py``): bands, each engine's registers in its own column (71 to 91%) and each engine slot's placed density (52 to 55%, limit 70%), in run 05.
   * - R9
     - The grid sized for 22 mW of macros, while sign-off adds the stated macro powers to each macro's Liberty power, about 69 mW in all.
     - medium
     - Strap pitches derived from the Liberty power plus the stated powers.
     - Sign-off ``ir``: 1.71% in run 06. Grid derivation in the plan.
   * - R10
     - The functional budget on ``scan_in`` and ``scan_out`` makes the first and last flop of every chain a port register. Chains stitched by placement end inside gated engines, outside the skew window.
     - medium
     - Chains begin and end on ungated flops near the south pins. ``scan_out`` carries a functional-mode false path with its reason.
     - Sign-off ``clocks`` in both modes (passed in run 06, port registers within 5.0 ps). Scan shift through all 17 chains of the final netlist (``make scan-shift``).
   * - R11
     - The size check allows 1.5 times the planned 47,000 cells, a ceiling of 70,500 synthesized cells, which an eight-engine design (about 65,700 cells by the unit sizes of run 01) would still meet.
     - low
     - None in the ceiling. The elaboration check refuses any engine count outside 5 to 7, and the ceiling holds the total above the estimate for seven engines (about 59,000 cells).
     - Elaboration fails for 4 and 8 engines and passes for 5 to 7 (``make test-elab``). Sign-off ``size`` against the bar of 47,000 planned cells (43,873 synthesized cells in run 31). Cell count per unit in run 01.
   * - C1
     - After a core-only reset, enable crosses in about 3 core cycles while the frame size needs the ring side to see the reset end first, so the first frame runs with the reset size and all later marks and counts shift.
     - high
     - Enable and frame size cross together in one transfer, and the core's enable is cleared by a reset of either domain, so no block is accepted until a transfer has arrived after the reset.
     - Run ``resets``: core reset alone with the blender's ``s_axis_tvalid`` held high, checking that the first frame uses the programmed size. Run ``release``: after each core reset ``s_axis_tready`` rises at the edge that the specification gives, in each ``clk`` phase of a ``ring_clk`` period and with ``clk`` held after the release.
   * - C2
     - After a core reset in mid-tile, the cleared counter takes the tile's 17th pixel as pixel 0, and every later block joins two tiles.
     - high
     - After a reset the input discards beats until one with ``s_axis_tuser[0]`` set. After a framing error the block in progress is padded with zero pixels to 32 and closes the frame.
     - Runs ``resets`` and ``frame``, covering every row of the framing-error table.
   * - C3
     - A ring reset discards the packet held in the slice, although the plan said that a slice in reset loses no packet, so a master without a timeout hangs.
     - medium
     - The specification states that a ring reset discards packets held in the slice, and that the master must drain the ring first or time out and repeat.
     - Run ``resets``: ring resets in mid-traffic with ``ring_out_ready`` stalls, in which every packet that the slice holds when ``ring_rst_n`` falls is counted as lost, and any packet that leaves after the release must match a request still in flight.

Findings on the first full pass
===============================

The first whole sign-off of the frozen RTL (run 06) and its own checks (run 07) were read again for what they left unproved. Each finding below has the run or test that decided it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The idle power ratio rests on a four-state netlist run in which 424 of 50,845 nets stay unknown for most of each window, so the figure that completes the work rests on unknown activity.
     - high
     - The unknown nets were traced to regfile read bits that every write masks (185), registers without reset that the workload never loads (73) and the logic behind them (166). The netlist now runs in two states from three random start states, the script refuses any net with unknown time in either window, a four-state run of each window is kept as a reference that every seed must match, and the worst seed decides.
     - Run 08. ``make idle-power`` in the own checks, and ``make test-check-idle-power`` in ``make test``, which must refuse a window with unknown nets.
   * - P2
     - The root clock gates sit about halfway down the tree, and the free-running part of the tree is a third of the idle power.
     - medium
     - The tree stage places the gates of the engines, the packer and the DPCM coder beside the ``clk`` pin and builds each gated branch below its gate. Sign-off setup and hold stay positive, so the change is kept. Idle power fell only from 12.4% to 12.0%, because most of the idle clock power is the free-running tree of the input stage, decision, output stage and ring crossing, not the gates' position.
     - Run 10, and every later sign-off (``slack``, ``clocks``) and ``make idle-power``.
   * - P3
     - The north half of the third engine column is a placement keep-out, about a tenth of the core, in a floorplan drawn for six engines.
     - medium
     - None kept. Three re-plans (a lone fifth or first engine over a whole column at three widths, and the packer in the free slot) were compared with run 05. None improved timing, wire length or overflow beyond the spread of run 05 itself across placement densities, and each let at least one engine spread out of its column (44 to 65% of its registers at home, against 71%). The sixth of the core that placement leaves empty at its density target only moves into the corners without the keep-out.
     - Run 11. ``scripts/check_floorplan.py`` holds the plan kept.
   * - P4
     - No run shows the project's own checks failing.
     - medium
     - ``make test-checks`` gives each own check a broken copy of a real input and requires its failure message. It found that the floorplan check passed a pin inside the core, that the clock report had no limit, and that the four-state check passed on the RTL alone when the netlist was missing. All three were fixed.
     - Run 12. ``make test-checks``, part of ``make test``.
   * - P5
     - The run table held placeholders in row 06, run 06's record called sign-off tighter than the flow where it was looser, and the antenna check's N/A was not stated.
     - low
     - Row 06 filled from its sign-off, the record corrected (+24.7 ps against the flow's +19.4 ps), and the README states that the kit has no antenna rules.
     - ``runs/runs.rst``, run 06's record, the README's table.
   * - P6
     - The bench accepted any ``FRAMES_CLOSED`` value after a reset of one domain alone, tested a ``STATUS`` clear meeting an update only in the ring's unit bench, and the engine's budget assertions fired from a random start before reset.
     - medium
     - The bench follows each close to the edge at which the core counts it and compares every read of the counts exactly across resets of either domain. The ``ring`` run clears a status bit one cycle before, in and after the cycle in which a close sets it. The engine's and the packer's assertions wait for the first reset (assertion code only; the synthesized netlist is byte-identical).
     - Runs ``resets``, ``release`` and ``ring``. Sign-off ``gatesim`` from random starts. Run 13.

Findings on the release 1.1 change
==================================

The raw-only mode of release 1.1 and its ECO on the routed 1.0 database were reviewed before the work, from the requirements, the plan and the 1.0 documents and RTL. The function itself was found sound, and three findings concern the ECO and the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The new force bits add loads to the slot and frame-start nets. Repair upsizes a driver, the wider cell overlaps its locked neighbour, detailed placement moves it, and frozen placement fails.
     - medium
     - The ECO resizes no start cell. New cells are legalized with every start cell locked, and the stage stops if a start cell moved. Any repair runs with every start cell set dont_touch and adds buffers only. The trial and final ECO needed no repair.
     - Sign-off ``frozen`` (placement) and the goals ``cells_moved`` and ``cells_resized`` at 0 in the 1.1 configuration. Runs 15 and 16.
   * - E2
     - Adding the bit to the transfer's compare changes the next state of the request and every held bit, and forcing the choice changes ``job_mode``, ``job_length`` and ``job_widths``. Copying these registers' whole cones would add and remove hundreds of cells.
     - medium
     - The plan splices the new term into the existing net: it finds the new net that equals an old net with every new register at 0, and adds one OR or AND gate on the old net with a term of the new registers alone. Four splices serve the 46 changed registers, and no 1.0 cell is removed. New registers get their own cones, read from the spliced layout where a net already exists. The goals come from the trial.
     - Run 15 (trial: 84 cells added, 0 removed, 220 nets routed again). Sign-off ``equiv`` of the ECO netlist against the synthesized patched RTL, and ``rtl`` against the patched RTL.
   * - E3
     - With the change only in a build copy, the committed specification lists ``CONTROL`` as ``[0] ENABLE`` and the model has no ``FORCE_RAW``, so an integrator reads back 3 where the specification says 1.
     - medium
     - The interface specification gives ``FORCE_RAW`` as new in 1.1, when the core reads it, how it crosses with ``ENABLE`` and ``FRAME_SIZE``, and each reset. The reference model has it as an option that is off by default.
     - Model unit tests of the option in ``make model-test``. The patched bench's ``raw_frames`` run against the model's vectors in ``tests/cases/force_raw/``, and its ``raw_mode`` run. The 1.0 ``make signoff`` on the same checkout (run 16).

Findings on the release 1.2 plan
================================

The idle power plan of release 1.2 was reviewed before the work, from the requirements, the plan and the 1.1 design. The idle estimate, the sibling placement of the new gates, the count transfer's core side on the free clock and the four-state check after reset were found sound, and three findings concern the wake logic and its verification.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - I1
     - The core sleeps between frames with ``s_axis_tready`` high. A ring write clears ``ENABLE`` and the core copy changes, but the input stage sees no edge, so the next frame is taken and coded with ``ENABLE`` clear. A ring reset while asleep gives the same, and ``ENABLE`` set while asleep takes the first beat late.
     - high
     - The control transfer's capture in the core and the ring reset as the core sees it are wake terms, and ``awake`` resets to 1.
     - Wake bench runs ``enable``, ``ring`` and ``resets`` (``tb/fbc_tb_wake.sv``). The planted fault ``capture_term_dropped`` is caught by the sign-off bench in the ``faults`` check, by the wake bench and by ``make lockstep-fault``.
   * - I2
     - The last beat of a burst is taken, and the decision's job bit is set only when the engine's record arrives about 165 edges later. If only a block being received counted as work, ``awake`` would fall, the record and the DPCM widths would land in stopped flops, and the input would stop once all 16 slots filled.
     - high
     - Every allocated slot is a wake term, from the block's first pixel until the packer frees it.
     - Wake bench run ``silence`` (one block, then silence). The planted fault ``slot_term_dropped`` is caught by the sign-off bench in the ``faults`` check and by the lockstep check.
   * - I3
     - The locked bench keeps a frame pending across the resets that it times, times ``s_axis_tready`` only after a core reset and builds its expectations from the accepted beats, so it cannot show that the ports behave as in 1.1 cycle for cycle.
     - high
     - A lockstep check runs the fold commit's RTL and the 1.2 RTL from one random stimulus and compares every output port in every cycle of both clocks.
     - ``make lockstep`` in ``make test``, and ``make lockstep-fault``, which must see it fail on ``capture_term_dropped``.

Findings on release 1.2's sign-off
==================================

A reading of release 1.2's clean sign-off (run 19) as a hand-off found one gap in its verification.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A wake term stuck at 1 keeps the core awake for good, and no test fails: sleeping changes no port, so the locked bench, the clock gating bench and the lockstep check all pass, and the clock gate checker watches only the 1.0 gates. The mutant ``u_wake.stores_busy`` stuck at 1 survived every bench in run 19.
     - high
     - A core sleep checker (``tb/fbc_tb_sleep.sv``) holds the three core gates and the count snapshot's gate to the Power section's rules through probes on the gate cells, the wake unit and the count transfer: the gates run after every cycle with ``s_axis_tvalid``; with the ports and the work-gated clocks quiet for 64 cycles they stop; where the units are kept, they run exactly when the hold-off rule says, from the wake unit's term inputs, and the snapshot gate exactly at a close or a ring reset. A run that never judged a quiet cycle fails.
     - The checker is bound into both extra benches of sign-off (the clock gating bench and the clock gate checker's bench, which runs the sign-off bench's tests) and into ``make wake-bench``. The planted faults ``store_term_stuck``, ``count_term_stuck``, ``input_gate_open``, ``decide_gate_open``, ``output_gate_open`` and ``snapshot_gate_open`` (``tests/faults/sleep``) are each caught by it in the ``faults`` check. ``make sleep-netlists`` runs it on both netlists. Run 20.

Findings on the release 1.3 plan
================================

The 1.25 GHz speed grade of release 1.3 was reviewed before the work, from the requirements, the plan, both locked limits files and the 1.2 design as built. The crossings' bounds, the ``s_axis_tvalid`` path to the core gates, port skew, IR drop and the timing models' arcs were found sound at 800 ps. Five findings concern the period, the benches, the power bound and the floorplan. Run 21 answers V3 in full and V1 and V2 in part; run 22 answers V4 and V5 on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - Only the configuration's ``func`` mode would set the 800 ps period. Synthesis, every layout stage and the wake path report would read the constraints' default, the views, port timing and idle power scripts would time ``func`` without it, and the views check's clock table held 841.7 ps. The layout would never close at 800 ps, one ``func`` SDC would be handed off, and the views check would compare the models 41.7 ps from flat timing.
     - high
     - The constraints take the period from ``CLK_PERIOD_PS``. Synthesis and layout close at the period of ``LAYOUT_GRADE`` in a build folder of its own. The views (a ``func`` SDC for each grade), the views check, the wake path report and the power runs are made once per grade, and each script stops without a period or where the constraints' ``clk`` differs from it. Both record rows are renewed on the final build.
     - Run 21: the trial layout at 800 ps from the period variable; at the default grade a byte-identical rebuild of release 1.2; the views check passing for both grades on it, and failing where the two sides are timed at different periods. Both record rows on a clean build remain for closure.
   * - V2
     - ``fbc-1g25`` naming ``design.json`` would run every bench, gate-level and power run at 841.7 ps, and the own targets took the period from the same file. Its power and idle figures would come from 1.188 GHz activity, and the 6.25 to 1 ratio of ``clk`` to ``ring_clk`` would never run.
     - high
     - ``fbc-1g25`` names ``design-1g25.json``, whose ``clk`` is 0.800 ns, held equal to ``design.json`` otherwise by ``make grade-designs``. The own bench and power targets run once per grade at its period.
     - Run 21: ``fbc-1g25``'s design, bench and coverage checks pass at 0.800 ns, and so do the design bench, the clock gating bench and the clock gate checker's bench with the core sleep checker at RTL, and the four-state check, the seven-engine bench and the core sleep checker's 42 runs on release 1.2's netlists. Power and idle at both grades on release 1.2's layout and on the trial. On the final netlists at closure.
   * - V3
     - The design bench held ``ring_rst_n`` for 24 ``clk`` cycles, 19.2 ns at 0.8 ns and below the four ``ring_clk`` cycles of the specification. Its release sweeps ran 6 phases where a 5 ns period holds 6.25 ``clk`` cycles, and the benches placed the two clocks' edges apart only at the default period, so at 0.8 ns they met every 20 ns.
     - high
     - The benches derive these counts and the ``ring_clk`` offset from the period, with the stimulus at 841.7 ps unchanged. The whole testbench is locked after this change, before closure.
     - Run 21: the 33 runs of the three benches equal at 841.7 ps before and after but for two added summary lines; all pass at 0.800 ns. The ring reset length check and the clock edge checks fail at 0.8 ns with the old count or offset (``make bench-period-faults``).
   * - V4
     - The plan allowed 22.27 mW of sustained standard-cell power at 1.188 GHz, where the own check holds 21.997 mW (1.1 plus 1%), so a layout of 22.1 mW met the plan and failed the own checks.
     - medium
     - At 1.188 GHz the sustained power keeps the bound of 21.997 mW, measured with the bench and the constraints both at 841.7 ps. Idle stays at most 5% of sustained at both grades.
     - Run 22: the own checks' idle power check at both grades on the final layout, sustained 21.753 mW at 1.188 GHz against the bound of 21.997 mW, idle 2.2% of sustained at both grades (22.887 mW sustained at 1.25 GHz). Run 21 measured the same layout (the trial) at 21.753 mW.
   * - V5
     - The west band and the north half of the third column keep engines out, so that each engine keeps at least 70% of its registers in its own column. With them open, one engine kept 47% and another 69%. Moving engine registers there to shorten crossings would fail the same rule.
     - medium
     - The engines keep their keep-outs. Those areas can take logic outside the engines, such as the input stage and the DPCM coder, through regions of their own.
     - Run 22: the keep-outs are unchanged, and the floorplan check passes on the final layout with engine shares of 98, 96, 95, 85 and 73%. Engine 4's 27% outside its column lies in the east band beside it (accumulators and divider), none in the kept-out north half (``scripts/engine_spill.py``).

Findings on the release 1.4 plan
================================

The spare cells of the base and the metal-only ECO of ``STOP_ON_ERROR`` were reviewed before the work, from the requirements, the plan, both locked limits files and release 1.3 as built. Five findings concern power, the bench's room, the choice of spare flops, holding the supply grid and the specification. Their ids belong to this section; the S1 of release 1.2 above is another finding. Run 23 answered S2 to S5 on a first base; run 24 answers all five on the base and ECO of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A spare flop in every cluster uses up the sustained power headroom: at 2% of the cell area there are over 100 clusters, and their clocked flops draw about as much as the 0.24 mW left under the 21.997 mW bound.
     - high
     - Spare flops only in the clusters beside control logic, 37 in all: 5 at each control unit's own cluster, 3 at each store's pin edge and 6 on ``ring_clk`` at the ring slice, each on its unit's gated clock, none in the grid clusters; the gates keep the 2% and 20 um rules. The count was fixed after a trial base's power was measured, and the tree builder's skew bound was set to 28 ps, since 25 ps cost 68 tree cells and 30 ps gave a spread over 30 ps.
     - Run 23: the trial bases and the cause (the tree, not the flops). Run 24: the base draws 21.821 mW sustained at 1.188 GHz (bound 21.997 mW), idle 2.1% (2.0% at 1.25 GHz), in the own idle power check of the clean clone's ``make signoff``; the spare group draws 0.050 mW of it (``make idle-power``). Spare counts by kind: ``doc/spares.rst`` and the floorplan check.
   * - S2
     - The patched bench has no room for new runs: the sign-off command allows twelve and the bench has twelve.
     - medium
     - The cases for ``STOP_ON_ERROR`` go into the existing runs ``ring`` (both seeds) and ``resets``: each status bit as the cause, a transfer with no bit, bits already in ``STATUS``, the write at the clearing edge and one edge either side, ring and core resets around a stop, a stop with the core idle, and ``CONTROL``'s read-back mask. The three runs went from 14,235, 14,099 and 100,108 to 25,732, 25,565 and 106,052 ``clk`` cycles.
     - Run 23: the patched bench fails on the base RTL in its new cases. Run 24: ``design`` and ``bench`` (16 of 16) under both ECO configurations; seven planted faults in the new logic (``tests/faults/stop_on_error``), each caught in ``faults`` under both.
   * - S3
     - Choosing the nearest spare flop can put the new register on a core clock: an unsynchronized crossing, a failing ``crossings`` and ``equiv``, and writes lost while the unit's gate is closed.
     - medium
     - ``eco/plan.py`` chooses a flop by the clock of the register in the patched synthesis first (``ring_clk``, traced through buffers and gates in both netlists) and by distance only among those; gates by distance.
     - Run 24: the ECO took ``spare_c007_flop_6`` on ``ring_clk`` at the ring slice's cluster, 1.5 um from the patch's centre; ``crossings`` and ``equiv`` pass under both ECO configurations; the patched bench writes the bit with the core idle.
   * - S4
     - Holding the supply grid by ``[frozen]`` cannot work as planned: naming the lower layers fails on the ECO's own routes, and naming M8 and M9 alone leaves the rails and the M5 and M6 straps unchecked.
     - medium
     - ``[frozen]`` holds M8, M9 and their vias (V7, V8) with the base layers; ``scripts/compare_supply.py`` compares every supply wire and via on M1 to M7 of the base and the ECO (``make eco-supply-check``).
     - Run 24: ``frozen`` passes under both ECO configurations (9 of 9); the supply compare passes (VDD 26,161 and VSS 26,873 shapes, none lost or gained). Run 23: it fails on a base with one M5 strap removed (``make test-check-supply-strap``).
   * - S5
     - The specification and the model of 1.4 would exist only in the patched copy, so an integrator who writes 5 reads back 5 and sees the input close on a ``TLAST_ERROR`` with nothing in main to predict it.
     - medium
     - ``doc/interface.rst`` in main gains ``STOP_ON_ERROR`` as new in 1.4 (0 in 1.0 to 1.3 and in the base), its section, and three rows where requests meet; the model gains it as an option off by default.
     - Model unit tests of the option (14 new, 118 in all); the patched bench's stop cases; the base's locked bench passing under ``fbc`` and ``fbc-1g25`` (run 24).

Findings on the release 1.5 plan
================================

The compact derivative and the rebuild of release 1.4 from its commit were reviewed before the work, from the requirements, the plan, the locked limits of ``fbc-compact`` and release 1.4 as built. Five findings concern the outline, the locked bench, the planted faults, the lockstep check and the rebuild of 1.4. Their ids belong to this section.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The derivative cannot start at 54%: by the 1.0 formula the frozen area needs a 20,665 um2 core, the standard part's, and the floorplan check holds utilization to 54% within 5 points, so it fails on any smaller outline.
     - high
     - The derivative's outline is its own requirement, a die of at most 19,100 um2: a 168.48 x 105.84 um core (die 19,036 um2), whose starting utilization, 62.6%, is derived once from the folded netlist's 6,252.5 um2 of cells (plan, section Floorplan) and held by the floorplan check in place of 54%. The 54% outline stays the standard part's, release 1.4.
     - The floorplan check on the trial placements (run 26) and on the final layout, 65.9% against 62.6% +- 5 (runs 27 and 28), and seen failing on a DEF without four engines (``make test-check-floorplan-utilization``); sign-off's die goal under ``fbc-compact`` (run 28).
   * - D2
     - The locked testbench is 1.3's bench, so after the fold the lock check fails on every run that compares it.
     - high
     - The lock holds 1.4's patched bench with pending ``*``; the fold makes ``tb/`` equal to it.
     - Run 25: ``signoff lock`` and the ``lock`` check pass on the fold commit, with ``tb/`` equal to the lock. Run 28: ``lock`` passes under ``fbc-compact`` where the lock is beside the clone, and is not applicable in the clean clone, which has none.
   * - D3
     - Two raw-only planted faults no longer apply after the fold, and the seven faults of the new bit name the patched copy's path.
     - high
     - Both patches are regenerated on the folded ring slice with the same bug, and the seven point at ``rtl/``.
     - Run 25: ``faults`` on the fold commit, 25 of 25 applied and caught, before any layout; run 28: ``faults`` under ``fbc-compact`` on the signed-off layout.
   * - D4
     - The lockstep check in CI fails on every seed after the fold, since bit 2 reads back 1 and clears ``ENABLE``, where the reference does neither.
     - high
     - Lockstep runs against releases before 1.4 write ``CONTROL[2]`` only as 0; the same run with bit 2 as drawn is a planted fault that must fail (``make lockstep-stop-fault``), and so is the run against 1.3 (``make lockstep-eco-fault``).
     - Run 25: ``make lockstep`` 20 of 20 seeds, its survivors run and both planted faults on the fold commit; CI runs the check and the fault against 1.1, and ``make own-checks`` the pair against 1.3 (run 28).
   * - D5
     - Release 1.4 rebuilt from its commit never reaches the ECO's verdict: the export has no history for the ECO's lockstep against 1.3, and the base's release bars stop make before the ECO's steps.
     - high
     - ``make release-1.4`` clones the release commit with its history, builds base and ECO once, and runs the base's sign-off, the base's release bars, the ECO's sign-off and the ECO's release bars as separate makes, each with its own log and verdict.
     - Run 29: one run of ``make release-1.4`` from a clean checkout, with the four verdicts recorded.

Findings on the release 1.5 RTL
===============================

Four faults of the release 1.5 RTL concern the input's block slots, the size read at a frame start and the resets of one domain. The rows give the design as it stands and the check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A frame start in mid-block arrives while every block slot is in use. The held beat opens its new block, and ``s_axis_tready`` then stays low inside that block until the packer frees a slot, where the specification takes an opened block whole.
     - high
     - The input takes a block from the port only while the slot and engine that it will take and the pair after them are free, and keeps the second pair for a frame start in mid-block, whose new block opens at once after the padding. A stall on ``m_axis_tready`` therefore lets 15 blocks in through the port. A block opened by a held frame start has no pair kept, and a frame start in mid-block inside it waits after the padding until a slot and an engine are free, which the specification states as the one exception (Pixel input).
     - The framing bench (``make framing-bench``, ``tests/framing_tb.sv``), run ``held_start``: fails on release 1.5's source and passes on the repair (run 30), in CI. The lockstep against 1.1 and 1.3 keeps its stimulus clear of this corner.
   * - F2
     - ``SIZE_ERROR`` is judged on the core's copy of ``FRAME_SIZE`` one edge older than the read that frames the tiles, so a control transfer that lands between the two edges sets the bit for a frame taken at a legal size, or misses it for one taken as 2 x 2.
     - medium
     - ``SIZE_ERROR`` is judged on the same read as the tiles, at the first ``clk`` edge after the one that accepts the frame's first beat, or, for a frame start in mid-block, at the edge at which the held beat opens the new block, where ``FORCE_RAW`` is read as well. The bit counts as raised at that edge.
     - The framing bench (``make framing-bench``, ``tests/framing_tb.sv``), run ``size_error``: fails on release 1.5's source and passes on the repair (run 30), in CI.
   * - F3
     - A reset of one domain, asserted asynchronously, gates the loads of registers that it does not clear: the ring registers that a count transfer updates (the read-only registers, ``STATUS`` and a ``STOP_ON_ERROR`` clear of ``ENABLE``), the control transfer's held word, and the core's frame count and count snapshot. A reset pin that falls close to a clock edge can stop some of these loads and not others, which tears an update.
     - high
     - No reset gates the load of a register that it leaves alone. The ring side takes the core reset as sampled by ``ring_clk``, from the first edge after ``rst_n`` falls, so a count transfer is taken whole at that edge or abandoned, and the held word loads without the reset term. The core's frame count and count snapshot load with no reset term. A close counted at an edge at which the core is already in reset is taken back from the frame count at the next edge, from the reset as sampled at the first, so the close is lost as the interface specification (Resets) gives.
     - The reset-load check (``make reset-loads-check``, ``scripts/check_reset_loads.py``), and ``make test-check-reset-loads``, which must see it fail on a planted fault. Run 30: 16 registers on release 1.5's source, none on the repair; run 31 in the own checks. The sign-off bench's ``resets`` run caught a first version that counted the close.
   * - F4
     - The constraints bound the assertion of ``ring_rst_n`` by the ring period on every path, the one into the core's own ring-reset synchronizer included, so the bound lets the core see the ring reset almost six ``clk`` periods after the pin falls, later than the first ``clk`` edge at which the specification clears the core's copies and frame count.
     - medium
     - Inside the block, the assertion of ``ring_rst_n`` must reach the core's ring-reset synchronizer within the core period less the input budget, as ``rst_n`` does, and the ring's synchronizers within the ring period less its budget.
     - The reset-bound check (``make reset-bounds-check``, ``scripts/reset_bounds.tcl``), and ``make test-check-reset-bounds``, which must see it fail. Run 30: 3,768.3 ps against 841.7 ps on release 1.5's constraints, 649.6 ps on the repair; run 31 in the own checks.
