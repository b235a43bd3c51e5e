=======================================
Run 25: the fold of STOP_ON_ERROR
=======================================

Release 1.5, the compact derivative, starts from the source of release 1.4. Until now ``STOP_ON_ERROR`` was a patch (``eco/stop_on_error.patch``) that ``make eco-source`` applied to a copy under ``build/eco2/src``. Commit f3b8233 applies it to ``rtl/`` and ``tb/``, as run 17 did for 1.1. No layout was built in this run.

What changed
============

- ``rtl/fbc_ring.sv`` and ``tb/fbc_tb_body.sv``: the patch, applied with ``patch -p1``. ``tb/`` is the locked testbench, and ``signoff/fbc-compact.limits.toml`` is the locked limits file of the derivative (both by ``rsync -rl --exclude pending`` from the lock).
- ``signoff/fbc-compact.toml``: the derivative's configuration at 841.7 ps, with ``func`` and ``shift`` as in ``fbc.toml`` and the six faults of the core sleep checker. It takes the design settings (``fbc-design.toml``) and the settings of the layout in ``build/`` (``fbc-common.toml``), so its layout paths are those of main's flow.
- ``signoff/fbc-common.toml``: the seven ``STOP_ON_ERROR`` faults join the planted faults. Their patches (``tests/faults/stop_on_error``) now name ``rtl/fbc_ring.sv`` in place of the patched copy's path.
- ``tests/faults/force_raw/control_read.patch`` and ``write_bit.patch``: the fold rewrites the ``CONTROL`` read line and indents the write of ``FORCE_RAW``, so neither applied any more. Both are regenerated on the folded ring slice with the same bug (``FORCE_RAW`` read as 0, and ``FORCE_RAW`` taken from bit 0).
- ``model/fbc_model.py``: ``Stream`` has the bit by default (``stop_on_error_bit=True``), and the unit tests of the older behaviour ask for it off. ``tests/gen_cases.py`` asks for the bit, and every vector file regenerates byte for byte.
- Lockstep (commit 34bfcf2): every run against a release before 1.4 sends its ``CONTROL`` writes with bit 2 cleared (``+no_stop_on_error``, the bench's mask of release 1.4). ``make lockstep-stop-fault`` runs 3 of the same seeds with the bit as drawn and must fail, and ``make test`` runs it.

Equivalence of the fold
=======================

Release 1.4's patched copy was built by that release's own target in an export of its commit, and compared with an export of the fold commit:

.. code-block:: text

   git archive 88a3895 | tar -x -C build/fold-check/release-1.4
   make -C build/fold-check/release-1.4 eco-source       # eco: patched copy in build/eco2/src
   git archive f3b8233 rtl tb | tar -x -C build/fold-check/fold
   cd build/fold-check
   diff -r release-1.4/build/eco2/src/rtl fold/rtl        # no output, exit 0
   diff -r release-1.4/build/eco2/src/tb fold/tb          # no output, exit 0

Both trees hold the same files (21 in ``rtl/``, 9 in ``tb/``), and ``signoff lock`` finds every locked file equal (below), so ``tb/`` is the locked testbench. The folded RTL is therefore the RTL that release 1.4's ECO was proved against (run 24, ``equiv`` and ``rtl`` under ``fbc-eco2``).

Sign-off without layout
=======================

``signoff run -j 3 signoff/fbc-compact.toml`` on commit f3b8233, each group in its own ``--out``:

.. code-block:: text

   --only lock                 PASS  lock         3 of 3 items passed, 0 s
                               (signoff lock: 0 of 12 locked files are missing or changed; LOCK PASS)
   --only design,bench,coverage
                               PASS  design       14 of 14 items passed, 9 s
                               PASS  bench        16 of 16 items passed, 701 s
                               PASS  coverage     3 of 3 items passed, 703 s
                                     lines 100.0%, branches 100.0% by the design's own bench alone
   --only faults               PASS  faults       25 of 25 items passed, 2456 s

Each run ended ``SIGNOFF PARTIAL fbc-compact (not signed off)``, as ``--only`` leaves checks out. None of these groups needed a layout file to start.

The 25 faults, with the bench run that caught each:

.. code-block:: text

   raw-only (8)       decide_force_ignored, held_start_force, held_start_early, transfer_compare,
                      pixel_copy: raw_frames; control_read: ring; copy_reset: raw_mode; write_bit: workload
   wake (4)           slot_term_dropped, tvalid_enable_dropped: workload; capture_term_dropped: resets;
                      hold_off_short: stalls
   STOP_ON_ERROR (7)  status_held, clear_dropped, read_back, reset_kept, write_ignored: resets;
                      write_wins, first_bit_only: ring
   core sleep (6)     each of make wake-bench GRADE=fbc exited 2 and printed 'core sleep:'

The two regenerated faults are caught as ``ring packet out 80000000005, expected 80000000007`` (``control_read`` in run ``ring``, whose read-back now includes ``STOP_ON_ERROR``) and ``ring packet out 80000000003, expected 80000000001`` (``write_bit`` in run ``workload``).

Lockstep
========

The lockstep check runs the commit that folded 1.1 (887af5b, the source of 1.2), a release before 1.4 that reads ``CONTROL[2]`` as 0. Run with the bit as drawn on the folded RTL (``make lockstep-stop-fault``), every seed differs, first at ``s_axis_tready``, since a status bit brought by a count transfer clears ``ENABLE`` in the current RTL alone:

.. code-block:: text

   lockstep: 372918.1310 ns, s_axis_tready: release 1.1 1, new 0
   lockstep-stop-fault: failed as expected (exit 2, 25 s): LOCKSTEP FAIL
   LOCKSTEP FAIL: 3 of 3 seeds differ (22 s)

With bit 2 cleared, on 3 cores (``LOCKSTEP_JOBS=3``):

.. code-block:: text

   make lockstep             lockstep: every seed passed in 151 s, 10000000 clk and 1683379 ring_clk cycles
                             compared, 6258924 idle-looking; over the seeds' logs, 4,741 CONTROL writes,
                             bit 2 cleared in 189
   make lockstep-fault       failed as expected (exit 2, 23 s): LOCKSTEP FAIL
                             LOCKSTEP FAIL: 20 of 20 seeds differ (21 s)
   make lockstep-survivors   engine0_gate_open, engine2_gate_open, candidate_macro_gate_open,
                             store_term_stuck planted: every seed of each passed (200, 212, 222, 192 s)

The first ``make lockstep-survivors`` failed on ``store_term_stuck`` alone, with ``LOCKSTEP FAIL: 2 of 20 seeds differ``. Neither seed had differed: both had exit 124, the 600 s time-out, after the simulator printed ``note: starting anew (without n051-tuned, behind an internal fault: a turn of policy did not end (visit))``, while the machine ran other jobs beside these three. Seeds 19 and 20 alone then passed in 32 s, and the whole target run again passed (above).

The lockstep of the ECO's copy against 1.3 (``make lockstep-eco``) keeps its place in the ECO's checks, but it reads ``build/eco2/src``, which main can no longer build (below), so it was not run.

Other checks of make test
=========================

The parts of ``make test`` that need no layout, on the same commit with ``SIGNOFF_JOBS=3`` and ``LOCKSTEP_JOBS=3``:

.. code-block:: text

   make model-test              118 passed in 0.72s
   make grade-designs           GRADE DESIGN PASS: design.json ... at 841.7 ps, named by signoff/fbc.toml
                                GRADE DESIGN PASS: design-1g25.json ... at 800 ps, named by signoff/fbc-1g25.toml
   make test-check-grade-design failed as expected (exit 1, 1 s): GRADE DESIGN FAIL: ... bench.plusargs (12 entries against 11)
   make test-check-idle-power   test-check-idle-power-groups: refused as expected
                                test-check-idle-power: refused as expected
   make wake-bench              9 of 9 runs pass (holdoff at both seeds, silence, stall at both seeds,
                                enable, ring, resets, settings), each with the checker's summary
   make bench-period-faults     3 of 3 failed as expected (ring reset timed in clk cycles; clk and
                                ring_clk edges meet, design bench and wake bench)
   make bench                   signoff/fbc.toml --only lock,design,bench,coverage,mutants:
                                lock 3 of 3, design 14 of 14, bench 16 of 16, coverage 3 of 3 (100% lines
                                and branches), mutants 2 of 2 (own bench alone: all 83.3%, control 90.0%)

What was not run
================

- The layout flow and everything that reads it: ``place``, ``equiv``, ``early``, ``floorplan-check``, ``slvt-check`` and the own checks on broken layout inputs of ``make test``; sign-off's layout, timing, power and gate-level checks; ``make signoff`` and the release bars. The derivative's outline and floorplan are the next part of release 1.5.
- ``.ci/run`` as a whole, since it runs the flow to global placement.
- ``make lockstep-eco`` and every other ECO target (below).

After the fold, ``eco/stop_on_error.patch`` no longer applies to ``rtl/`` and ``tb/`` (it is already in them), so ``make eco-source`` fails at main and every target of ``eco/eco.mk`` and ``make lockstep-eco`` with it. Release 1.4 is to be built from its release commit (88a3895), which ``make releases`` does not do yet.
