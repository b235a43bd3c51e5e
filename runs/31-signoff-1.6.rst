===============================
Run 31: sign-off of release 1.6
===============================

A clean clone of commit 1e84fb6 in ``/var/cache/cc17``, with ``build/`` linked to an empty folder: ``make layout views``, then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, which ran the sign-off command under ``signoff/fbc-compact.toml`` and then ``make own-checks``, then ``make release SIGNOFF_JOBS=6`` on the same build. The layout was run 30's byte for byte (``final.def`` ``0fdbe15b...``, ``final.gds`` ``eecb6729...``). The commits after 1e84fb6 change documents only.

Sign-off
========

The one run of the command ended SIGNOFF PASS, with every check in one pass:

.. code-block:: text

   PASS  size         2 of 2 items passed, 59 s
   PASS  slack        42 of 42 items passed, 381 s
   PASS  exceptions   3 of 3 items passed, 1015 s
   PASS  bench        16 of 16 items passed, 1311 s
   PASS  coverage     3 of 3 items passed, 1491 s
   PASS  mutants      2 of 2 items passed, 1894 s
   PASS  faults       25 of 25 items passed, 827 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbc-compact: 29 passed; not applicable: lock, frozen, antenna, levels, record

The ``size`` check ran against the locked bar of 47,000 planned cells (70,500 synthesized at most) and passed with 43,873. The same command on a clean clone of commit 6eeee90, with the same layout, had ended SIGNOFF PASS with the same figures 20 minutes earlier (run 30).

Figures (``report.json``; every timing figure at 841.7 ps):

.. code-block:: text

   setup slack func SS / TT / FF     +29.9 / +163.1 / +213.9 ps
   hold slack func FF / TT / SS      +9.8 / +15.3 / +26.2 ps
   shift (10 ns)                     setup +4.28 ns at SS, hold +9.8 ps at FF
   clk arrival at the registers      186.6 ps SS, 139.9 ps TT, 113.8 ps FF; skew 17.5 ps
   ring_clk arrival                  94.1 ps SS, 58.7 ps FF
   port skew, clock slew             9.0 ps, 31.5 ps
   IR drop                           1.84% (12.9 mV)
   power, sustained window (TT)      74.91 mW (macros 53.52, clock 5.88, leakage 0.98)
   wire length, vias                 340,561 um, 514,328
   die, core, utilization            19,035.6 um2, 17,831.9 um2, 65.9%
   cells                             43,873 synthesized, 50,953 placed, 9,213 registers
   mutants                           29 of 30, control 20 of 20; lines 100%, branches 99.8%
   exceptions                        13 (one more: ring_rst_n into the core's synchronizer)
   router violations, DRC            0, 0

The branch left out is the final ``else`` of the frame count's load, which the snapshot clock never reaches, since its gate opens only for a close, a ring reset or a withdrawal. The flow's last timing, +17.0 ps setup and +9.9 ps hold at FF, is 12.9 ps stricter than sign-off in setup.

Own checks
==========

``make own-checks`` ran in the same ``make signoff`` and ended ``own-checks: every grade passed (fbc-compact)``; the make ended ``signoff: every grade passed (fbc-compact) and the own checks passed``.

.. code-block:: text

   floorplan            floorplan check passed: utilization 65.9% against 62.6% +- 5, engines 100% in
                        their slots, slot densities 65 to 66%, 137 spare clusters (1.97%), 37 spare flops,
                        every register within 17.4 um of a cluster
   SLVT                 SLVT SHARE PASS: 11.7% of 50953 cells, limit 25%
   clock report         CLOCK TREE PASS: spread at most 18.8 ps, the limit is 30.0 ps
   scan                 SCAN SHIFT PASS: 17 chains, 626 shifts
   engine count         10 passed, 0 failed
   lockstep vs 1.3      every seed passed, 10000000 clk and 1683379 ring_clk cycles compared
                        lockstep-eco-fault: failed as expected: LOCKSTEP FAIL, 3 of 3 seeds differ
   reset loads          RESET LOADS PASS: 9299 flops checked, 1183 of 1183 pairs reached and cleared
   reset bounds         RESET BOUNDS PASS: 4 pairs of reset port and synchronizer
   four-state reset     XCHECK PASS (RTL and synthesized netlist)
   seven engines        test-engines7: every run passed
   core sleep checker   42 runs on the synthesized and final netlists pass
   power (TT)           SUSTAINED POWER PASS: 21.911 mW at start state 2, the highest of 3, bound 21.997 mW
                        IDLE POWER PASS: 2.3% of the sustained figure (0.505 mW), the worst of 3, limit 5%
   wake paths           s_axis_tvalid to the core gates: +122.5, +122.4, +122.4 ps at SS
   views check          LEF CHECK PASS; PORT TIMING PASS at slow (0.47 ps) and fast (0.38 ps),
                        195 timed ports of both planes

The clock tree draws 6.00 mW of the sustained 21.911 mW and 0.271 of the idle 0.505 mW. ``make leakage`` on the development build of the same layout gave 68.9 uW at TT and 43.3 uW at FF for the standard cells, of which the spares 1.57 and 0.90 uW.

Beside release 1.5
==================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run 28)
     - Release 1.6 (run 31)
   * - Synthesized cells, registers
     - 43,225, 9,211
     - 43,873, 9,213
   * - Setup slack at SS, sign-off
     - +36.6 ps
     - +29.9 ps
   * - Hold slack at FF, sign-off
     - +9.7 ps
     - +9.8 ps
   * - Wire length
     - 322,378 um
     - 340,561 um
   * - Global route overflow (flow)
     - 2 gcell edges
     - 5 gcell edges
   * - SLVT share
     - 10.2%
     - 11.7%
   * - Leakage, TT
     - 58.9 uW
     - 68.9 uW
   * - Sustained standard-cell power, idle share
     - 21.875 mW, 2.0%
     - 21.911 mW, 2.3%
   * - Spare clusters, farthest register
     - 140, 12.9 um
     - 137, 17.4 um

The repair adds about 650 synthesized cells. On the same floorplan and settings the flow spent more SLVT cells and wire to close, which shows in leakage and in the smaller setup margin; the worst setup path at SS runs inside the packer (``u_packer.a_data`` to ``u_packer.previous``). The sustained power is 0.086 mW under its bound.

Release bars
============

``make release`` on the same build ended SIGNOFF FAIL on ``mutants`` alone, under the ``tool:`` row of ``fbc-compact``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1997 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  faults       25 of 25 items passed, 760 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL fbc-compact (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, antenna, levels

The survivors are those of runs 24 and 28 (11, 15, 16, 17 and 19), each 'survived' with an empty proof log under ``prlimit --cpu=20``. The control item passed, 19 of 20, with survivor 101 (a ``u_dpcm.c_last`` compare) where run 28 had 100 and 109. The ``tool:`` row now cites both runs.

CI
==

``.ci/run`` on a clean clone of commit 1e84fb6 in an empty environment (``env -i``, a fresh ``HOME``) ended with exit 0 after 1,010 s, beside this run's layout and sign-off.
