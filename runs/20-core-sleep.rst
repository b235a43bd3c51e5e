=======================================================
Run 20: core sleep checker and the release of 1.2
=======================================================

Run 19 left release 1.2 signed off but not released, and showed that no test failed when the core never slept: the mutant ``u_wake.stores_busy`` stuck at 1 survived every bench. Run 20 adds a check that the core sleeps, records what the sign-off command concluded on each survivor of the release draw, tries its ``patience`` setting once, and signs off and releases 1.2 from a clean build. The RTL and the layout flow are those of run 19.

Core sleep checker
==================

``tb/fbc_tb_sleep.sv`` holds the three core gates (``u_input_gate``, ``u_decide_gate``, ``u_output_gate``) and the count snapshot's gate to the interface specification's Power section. It reads no design signal by its path: the clock gate checker's probes on every gate cell of the kit (``tb/fbc_tb_gates.sv``, a locked file that both benches compile) report each gate's edges, and probes of its own bound to ``fbc_wake`` and ``fbc_ring_count_transfer`` report the wake unit's term inputs, its core reset and ``awake``, and the count transfer's close and ring reset. Its rules, judged at every rising ``clk`` edge:

- tvalid: the three core gates pass the edge that ends every cycle with ``s_axis_tvalid``, and always the same edges.
- quiet: with the ports (``s_axis_tvalid``, ``m_axis_tvalid``, both resets, ring packets either way), the eleven gates that the engines, the DPCM coder, the packer and the stores open by their own work, and the port's block framing (a beat taken since the last ``s_axis_tlast``) quiet for 64 ``clk`` cycles and 8 ``ring_clk`` edges, the four gates pass no edge. Where the units are found, ``awake`` and every wake term must then be 0.
- wake: where the wake unit is found, the core gates pass the edge that ends cycle *n* exactly when ``awake``, ``s_axis_tvalid`` or the core reset holds in cycle *n*, with ``awake`` high in the two cycles after a cycle with a wake term or the core reset and low otherwise, as the unit's own flop must be. The checker forms the wake from the unit's ten term inputs, not from the unit's own sum, so a fault inside the sum shows. The terms that units on the gated clocks raise hold only in cycles whose end the gates pass; the count snapshot, control capture and ring reset terms, on the free clock, may rise in a cycle of sleep and open the gates from the next cycle, which the specification's rule allows.
- snapshot: where the count transfer is found, the snapshot gate passes the edge after a cycle with a frame close or a ring reset, and no other.

A run in which no quiet edge was judged fails. The mutants' copy of the RTL and the netlists are flat, so the wake and snapshot rules apply only to the hierarchical RTL (the faults check, coverage and ``make wake-bench``), and the checker prints which rules it judged in each run. ``make wake-bench`` requires the unit probes.

The quiet window: after the ports fall quiet, the longest wake seen is 43 cycles, in the sign-off bench's ``release`` run, where a frame close just after a core reset waits until the ring side sees the reset's release before its count transfer can end. The count transfer alone takes about 23 cycles, which every other run shows. 64 cycles and 8 ``ring_clk`` edges cover both with a margin.

The checker runs in both extra benches of sign-off: bound into the clock gate checker's bench (``tb/fbc_tb_sleep_bind.sv``), which runs the sign-off bench's twelve tests, and instantiated in the clock gating bench, which runs its nine. The locked bench files are unchanged.

Runs on the RTL
---------------

``make wake-bench``, each run with the unit probes:

.. code-block:: text

   +test=holdoff          26529 edges judged by the wake rule,  565 quiet edges judged, core gates ran up to 23 edges after the ports went quiet
   +test=holdoff +seed=2  26517,  590, 23
   +test=silence          12497, 5565, 22
   +test=stall            10270,  282, 23
   +test=stall +seed=2    10181,  282, 23
   +test=enable            3400,  382, 23
   +test=ring              6654,  511, 23
   +test=resets           11154,  442, 23
   +test=settings          5769,  431, 23

The sign-off bench's twelve tests in the clock gate checker's bench with the checker, by hand on the RTL: every run passed, with 339 to 2,431 quiet edges judged and the core gates running up to 43 edges after the ports went quiet (``release``; 18 to 23 in the others).

Faults
------

Six faults in ``tests/faults/sleep``, each a ``[[fault]]`` of sign-off whose command is ``make wake-bench`` and which must print ``core sleep:``. The first line each run printed, at the ``holdoff`` test, with the unit probes and without them (``-DFBC_TB_SLEEP_FLAT``, the rules of a flat design):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - With the units
     - Flat
   * - ``store_term_stuck`` (the store term stuck at 1 in the wake unit's sum, as mutant 16)
     - awake is 1 in the cycle ending at edge 30, and the hold-off gives 0
     - u_input_gate.u_icg ran at edge 154 with the core quiet for 64 cycles
   * - ``count_term_stuck`` (the count snapshot term at 1 where it enters the unit)
     - u_input_gate.u_icg ran at edge 154 with the core quiet for 64 cycles
     - the same
   * - ``input_gate_open``, ``decide_gate_open``, ``output_gate_open``
     - the gate and ``u_input_gate`` (or ``u_decide_gate``) differ at edge 30
     - the same
   * - ``snapshot_gate_open``
     - snapshot gate ran at edge 28, where close 0 and ring reset 0
     - snapshot gate ran at edge 154 with the core quiet for 64 cycles

``signoff run --only faults``: 18 of 18 passed, the six new ones each "the command exited with 2 and printed 'core sleep:'".

Netlists
--------

``make sleep-netlists`` on run 19's synthesized and final netlists (the same RTL and flow), and again within ``make own-checks`` of the clean build below: all 42 runs passed each time, the clock gating bench's nine and the sign-off bench's twelve (with the clock gate checker) on each netlist. Only the tvalid and quiet rules apply there, as each log says; the quiet edges judged and the longest wake after quiet ports equal the RTL runs' in every run. ``make own-checks`` now runs it after every sign-off.

Mutants with the checker
------------------------

``signoff run --only design,bench,coverage,mutants`` with the checker in both extra benches: mutants 29 of 30 (run 19: 28) and 20 of 20 in control (19). Mutant 16 (``u_wake.stores_busy`` stuck at 1) and control mutant 109 (``u_input.busy`` with ``beat_valid_q`` inverted, which keeps the core awake) are now caught, both by the sleep checker's quiet rule in the ``corner`` run of the clock gate checker's bench ("u_input_gate.u_icg ran at edge 165 with the core quiet for 64 cycles"). The row-buffer bit (mutant 15) still survives. By the design's own bench alone, which is what binds at a release, the figures stay 25 of 30 and 18 of 20.

The survivors at the release bar
================================

What the command concluded for each survivor of run 19's release run (``build/signoff/release/mutants``), read from ``mutants.csv`` and the logs in ``proofs/``. For each survivor the command printed only the line ``survivor N (all): ...`` with the mutant's place; ``mutants.csv`` gives the verdict ``survived``. Each has two logs: ``spreadN.log``, the analysis that sets aside a mutant which only changes a RAM's pins or a gate's test input, and ``proofN.log``, the proof that it changes no output, both run under ``prlimit --cpu=20``.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Mutant
     - Change
     - Set-aside analysis (``spreadN.log``)
     - Proof of no output change (``proofN.log``)
   * - 11
     - ``g_engine[0].u_gate.enable`` stuck at 1
     - ``Output 0 of miter "spread" was asserted in frame 0.``: it changes more than a RAM's pins
     - empty: no verdict within the limit
   * - 15
     - ``u_raw_store.row_buffer`` bit 19 inverted
     - ``Output 0 of miter "spread" was asserted in frame 21.``
     - empty: no verdict within the limit
   * - 16
     - ``u_wake.stores_busy`` stuck at 1
     - empty: no verdict within the limit
     - empty: no verdict within the limit
   * - 17
     - ``g_engine[2].u_gate.enable`` stuck at 1 at the gate cell's ``ENA``
     - ``Output 0 of miter "spread" was asserted in frame 0.``
     - empty: no verdict within the limit
   * - 19
     - ``u_candidates.u_sram.u_gate.enable`` stuck at 1
     - no verdict line: the log ends with the search at frame 17
     - empty: no verdict within the limit

The control draw's two survivors (100 and 109) are the same: no verdict from either log. So for none of the four enable survivors (11, 16, 17, 19) did the command find a difference that reaches an output: its proof ended without a verdict each time. The set-aside analysis found for 11 and 17 a change beyond a RAM's pins in the first cycle; it does not say which signal differs, and an engine whose clock runs while it is idle changes its own registers at once, which is how the project reads it.

Lockstep with each survivor planted
-----------------------------------

``make lockstep-survivors`` plants each enable survivor in a copy of ``rtl/`` (``tests/faults/survivors`` for the three gate enables, ``tests/faults/sleep/store_term_stuck.patch`` for the store term) and runs the 20 lockstep seeds against the fold commit's RTL:

.. code-block:: text

   lockstep-survivors: engine0_gate_open planted: lockstep: every seed passed in 174 s, 10000000 clk and 1683379 ring_clk cycles compared, 6258924 idle-looking
   lockstep-survivors: engine2_gate_open planted: lockstep: every seed passed in 131 s, 10000000 clk and 1683379 ring_clk cycles compared, 6258924 idle-looking
   lockstep-survivors: candidate_macro_gate_open planted: lockstep: every seed passed in 168 s, 10000000 clk and 1683379 ring_clk cycles compared, 6258924 idle-looking
   lockstep-survivors: store_term_stuck planted: lockstep: every seed passed in 166 s, 10000000 clk and 1683379 ring_clk cycles compared, 6258924 idle-looking

Every port stayed cycle-identical with each of the four planted.

The patience trial
------------------

The command refuses ``--only`` together with ``--release`` ("a release runs every check: drop --only"), so the trial was a whole ``--release`` run, with ``patience = 5`` added to the configuration in a scratch clone of commit 72558f7 (the design of run 19), on run 19's build and with its own ``--out``. It ended as run 19's release run did, SIGNOFF FAIL with 30 checks passed and mutants failed, in 52 min 55 s; its mutants check took 2,680 s (run 19's: 2,834 s). No verdict changed: the same draw, 25 of 30 and 18 of 20, the same seven survivors. Every proof and set-aside command of the run still carries ``prlimit --cpu=20``, so the setting did not reach the limit that leaves these proofs without a verdict, and the logs of the survivors read as in run 19 (16 and 109 empty, 11 and 17 asserted in frame 0, 15 in frame 21, 19 and 100 still searching). The setting was dropped, since it changed nothing and multiplies the other time-outs.

The outcome
-----------

For each of the four enable survivors the command printed no difference, and the lockstep check shows that it changes no port. ``fbc:mutants:all`` is therefore listed in ``signoff/pending`` with a reason that starts with ``tool:``, says what was seen and names the own checks that stand in: the clock gate bench for the three gate enables, the core sleep checker for the store term, and run 13's argument for the row-buffer bit.

Clean build
===========

A clean clone of commit af79d57, with ``build/`` linked to an empty folder: ``make signoff`` (layout, views, every sign-off check, then the own checks), and ``make release`` on the same build. The final database, the layout picture and all eight views came out byte for byte those of run 19, so the record was held, not renewed.

.. code-block:: text

   SIGNOFF PASS fbc: 31 passed; not applicable: frozen, antenna, levels          (43 min 42 s with the layout and own checks)
   PASS  faults       18 of 18 items passed
   PASS  mutants      2 of 2 items passed
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
         note: survivor 15 (all): rtl/fbc_raw_store.sv:34: bit 19 of the value after 'row_buffer[24*i +: 24] <= pixel_data;' inverted, ...
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: nothing fails under the pending row fbc:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  record       21 of 21 items passed

   make release (release bars, 31 min 17 s):
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see .../mutants.csv [open: tool: at the release bars the design's own bench catches 25 of 30 mutants, where 26 are needed. ...]
         note: survivor 11, 15, 16, 17, 19 (all) and 100, 109 (control), as in run 19
   SIGNOFF FAIL fbc (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

Release 1.2 is thus released with this one item open, as the README's Status says: every other check passed at the release bars, with the record held 21 of 21. The pending row only adds the note above at sign-off, as sign-off counts the extra benches and the mutants check passes there; at the release bars it is the reason printed for the open item. Every own check passed: floorplan, SLVT 10.1%, clock spread 28.3 ps at the tree and 25.7 ps final, scan 17 chains and 624 shifts, four-state reset on the RTL and the netlist, the engine-count range, the seven-engine bench, the core sleep checker's 42 netlist runs, idle 2.1% (start state 1, the worst of 3), sustained 21.620 mW (bound 21.997 mW), the LEF check and port timing at both corners.

``.ci/run`` on a clean clone of commit af79d57 with an empty ``HOME``: passed in 24 min 42 s, exit 0. ``make test``'s bench step gave mutants 29 of 30 and 20 of 20 there too.

What failed on the way
======================

- The first version bound the checker into both benches' tops from its own file. In sign-off's build of the clock gating bench, the bind to the clock gate checker's top made Verilator look that module up by name in ``tb/`` and read ``tb/fbc_tb_gate_check.sv`` and ``tb/fbc_tb_gates.sv`` with it, and the build stopped ("Duplicate declaration of instance: 'gate_probe'"), so coverage and mutants ended in ERROR. The clock gating bench now instantiates the checker, and ``tb/fbc_tb_sleep_bind.sv`` binds it into the other bench, whose files name it.
- A first draft printed the checker's figures in its final block, after the bench's ``BENCH PASS``, which sign-off reads as the run's last line. It now prints them while the run goes on, and its summary only when the project's own targets ask for it.
- The first version had gate probes of its own, which repeated the locked clock gate checker's code. A clean sign-off of commit 8c9cb69 was stopped eight minutes in, and the checker now reads that checker's probes; every run gave the same figures before and after.
