=============================================
Run 16: release 1.1 sign-off on a clean build
=============================================

Run 16 built both releases from a clean checkout of commit b60def9, with ``build/`` linked to an empty folder: ``make layout`` for the 1.0 database, then ``make signoff`` for 1.0 and ``make eco-signoff SIGNOFF_FLAGS=--record`` for 1.1 side by side (4 and 6 jobs), then ``make release`` and ``make eco-release``. The ECO's inputs were those of the trial (run 15) with the 1.1 bench added, so the layout is the trial's: the ECO database and all eight views came out byte-identical to the development build.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fbc-eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS fbc-eco1: 32 passed; not applicable: antenna, levels       (release bars)
   SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, levels, faults   (release bars)

1.0's record check compared the run with the figures of run 14 and passed 21 of 21. 1.1's figures were recorded for the first time (``runs/signoff.csv``, name ``fbc-eco1``), and its release run held them, 21 of 21. At the release bars the design's own bench alone caught 26 of 30 and 19 of 20 mutants in each release.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - Frozen: cells added, removed, resized, moved
     - 
     - 84, 0, 0, 0 (goals at most 100, 0, 0, 0)
   * - Nets routed again
     - 
     - 220 (goal at most 250)
   * - Setup, func at SS
     - +24.787 ps
     - +24.793 ps
   * - Hold, func at FF and at SS
     - +6.763 ps, +27.7 ps
     - +6.764 ps, +27.7 ps
   * - Shift setup at SS, hold at FF
     - +4.43 ns, +6.8 ps
     - +4.43 ns, +6.8 ps
   * - Worst paths through new cells (flow timing)
     - 
     - setup +574.5 ps (held flag to core copy), hold +23.6 ps (``s2_force_raw`` into its chain neighbour)
   * - Port skew at SS, clock slew
     - 3.4 ps, 27.2 ps
     - 5.3 ps, 30.5 ps
   * - Power in the sustained window, TT
     - 74.67 mW
     - 74.72 mW
   * - Static drop
     - 1.71%
     - 1.71% (11.98 mV)
   * - Bench runs, gate simulation
     - 13 of 13, 24 of 24
     - 16 of 16, 24 of 24
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control (own bench alone)
     - 29 of 30, 20 of 20 (26, 19)
     - 29 of 30, 20 of 20 (26, 19)
   * - Faults in the new logic
     - 
     - 8 of 8 caught
   * - Equivalence, RTL check
     - pass, pass
     - pass against the synthesized patched RTL, pass against the patched RTL
   * - Die, placed cells
     - 21,959 um2, 48,243
     - 21,959 um2, 48,327

The 30 mutants drawn for 1.1 are those of 1.0: none fell in the new logic, and survivor 15 is the row-buffer bit of run 13 again. The eight faults of ``tests/faults/eco1`` stand in for mutants there, each caught by the bench in sign-off's ``faults`` check.

Own checks
==========

``make eco-own-checks`` ran again with the corrected recipe (commit 8eb436c, see below) on the same build, in 3 min 37 s, and ended with exit 0:

.. code-block:: text

   floorplan rules        pass (outline, utilization 55.8%, macros, halos, pins)
   SLVT SHARE PASS: 8.6% of 48327 cells, limit 25%
   CLOCK TREE PASS: spread at most 16.2 ps, the limit is 30.0 ps
   SCAN SHIFT PASS: 17 chains, 635 shifts
   XCHECK PASS            (patched RTL, and the ECO netlist)
   IDLE POWER PASS: 12.2% of the sustained figure at start state 3, the worst of 3, limit 15%
   LEF CHECK PASS: size, pins, layers and blockages agree with build/eco1/pnr/final.def
   PORT TIMING PASS at slow and at fast: 195 timed ports of both planes within 2.0 ps (largest 0.84 ps)
   LEF of 1.1 equals LEF of 1.0 (e17ac9a7...)

Idle power is 2.655 mW against 21.779 mW sustained at seed 3, with the clock tree at 0.868 mW idle against 0.856 mW in 1.0, so the 25 new flops on free-running clocks add 0.2 points to the ratio. The 1.0 own checks passed on the same build as in run 14 (idle 12.0%, 17 chains, 623 shifts).

What failed on the way
======================

- In this run ``make eco-own-checks`` passed the patched copy's RTL files to the whole four-state check. Its netlist half depends on the ECO's netlist, whose chain reaches the 1.0 synthesis, and with the copy's files in place that synthesis ran again from the patched RTL. The 1.0 layout and then the ECO were rebuilt from it, with a plan of no cells, and the four-state netlist run, the idle power and the views check then read that netlist. A later step with the 1.0 files rebuilt both again, so the databases that sign-off and the release runs read are the right ones (the 1.0 database equals run 14's byte for byte). The same happened in the development run of run 15's own checks. The recipe now passes the copy's files to the RTL run alone, the plan stops when it finds no new register, and the own checks of 1.1 ran again on the ECO layout (below).
