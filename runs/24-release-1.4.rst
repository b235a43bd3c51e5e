=====================================================================
Run 24: release 1.4, the base with spares and its metal-only ECO
=====================================================================

Run 23 left release 1.4 open: its signed-off base drew 22.228 mW sustained at 1.188 GHz, over the bound of 21.997 mW, and its last trial (spare flops only at the units' own clusters, tree bound 28 ps) closed the power but was not signed off. This run makes that trial the base, takes the ECO again on it, and signs off both, at both grades, on a clean clone.

What changed
============

- ``flow/spares.tcl``: spare flops by kind of cluster (``spares(flops_by_kind)``): 5 at each control unit's own cluster, 3 at each store's pin edge, 6 at the ring slice; none in the grid clusters (commit e8a2bda). ``spares(ring_flops)`` stays 2, as the floorplan check's minimum of ``ring_clk`` flops.
- ``flow/settings.tcl``: the tree builder's skew bound from 25 to 28 ps (``cts(max_skew)``), with the reason in the ``# CLOSURE`` section; the clock report still holds the specification's 30 ps.
- Views of the new base (``views/base/``) and of its ECO (``views/``), commit 6ae15dd; the abstract is unchanged (``e17ac9a7...``, 1.0's). ``doc/spares.rst`` regenerated (``make spare-inventory``, commit 055e2be).
- ``scripts/idle_power.tcl`` and ``scripts/idle_power.py``: a power group of the spare cells, so that their share of idle and sustained power is measured, not estimated (commit df4b5a6). The README picture is the new base's.

After the sign-off runs below, changes that move no layout byte:

- ``eco/pair_registers.py`` and ``make eco-equiv``: the own equivalence proof of the ECO netlist reads a copy in which the taken spare flop bears its register's name (commit 7d20644, with ``make test-check-eco-equiv``; the recipe's own pass and fail line in commit 163c870). The reason is under ECO sign-off.
- ``.ci/run``, tried with an empty environment on this machine, whose ``python3`` there is the distribution's: it takes pytest from the system's packages where pip refuses a system-managed Python (commit 2f7b8c7; CI had stopped at the pip line), names the flow's platforms and the kits where the environment does not (synthesis and the cell models had found no platform folder), and installs Tk for Python, since the floorplan and LEF checks read the layout settings through tkinter's Tcl.
- ``flow/outputs.tcl``: the flow's last stage and the ECO's write their outputs by one procedure instead of two copies of the same lines (commit 0d17cca). A rebuild of both stages on the clean clone gave ``final.odb``, ``final.def``, ``final.gds``, ``final.v`` and ``final.spef`` of the base and of the ECO byte for byte equal to those signed off, and the views equal to the committed ones.

No RTL, bench, SDC, pin, outline or LEF changed. The flow is deterministic: the development build, a rebuild of it after the machine was replaced, and the clean clone below gave the same ``final.def``, ``final.gds`` and views, and the views equal the committed ones.

The base
========

Layout of commit df4b5a6 (``make layout``, about 3 min at 800.0 ps):

.. code-block:: text

   clusters                    141 (grid pitch 10.49 um), each 2 INVx2, BUFx2, 2 NAND2x1, 2 NOR2x1,
                               AO21x1, OA21x2, XOR2x1, AO22x1 (LVT) and one TIELOx1
   spare gates                 1,551 cells, 146.0 um2, 2.04% of 7,141.2 um2 of other cells
   spare flops (SDFHx1, RVT)   37: 31 on gated core clocks (output stage's gate 21: output stage 5,
                               stores' control 10, store pin edges 6; input stage 5; decision 5),
                               6 on ring_clk at the ring slice
   largest register distance   14.7 um to a cluster (rule 20 um)
   utilization                 56.6%; engines 97, 96, 94, 84, 73% in their columns (rule 70%)
   scan                        17 chains (16 of 561 or 562 registers, ring_clk 243), 9,231 scan registers
   clock tree                  338 cells; tree stage spread 29.2 ps, final clk spread 26.6 ps
                               (SS mean 188.4 ps, FF 114.4 ps; port registers 10.3 ps at SS),
                               ring_clk spread 2.7 ps
   global route                0 overflow; router 0 violations

Base sign-off
=============

A clean clone of commit df4b5a6, ``build/`` linked to an empty folder: ``make layout eco-layout views eco-views`` (8 min; the views came out with the committed sums), then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` and, two minutes later and beside it, ``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``. ``make signoff`` ran both configurations one after the other and then ``make own-checks``, and ended ``signoff: every grade passed (fbc fbc-1g25) and the own checks passed`` after 2 h 33 min. Each configuration renewed its row of ``runs/signoff.csv``, which is committed from that clone. The last lines:

.. code-block:: text

   SIGNOFF PASS fbc: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS fbc-1g25: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` has nothing to compare in a clone that has no locked limits beside it; the release runs below, on the development build, compare and pass it. Every other check passed under both, with the same items (rebuilt 6, design 14, structure 7, placement 4, lvs 7, equiv 6, crossings 7, grid 7, electrical 13, parasitics 3, slack 42, corners 11, macros 11, exceptions 3, constrained 19, clocks 16, sdc 21, rtl 6, coverage 3, routing 6, bench 16, power 4, gatesim 24, ir 2, drc 3, mutants 2, goals 2, faults 18). Figures from each configuration's ``report.json``:

.. code-block:: text

                            fbc (841.7 ps)   fbc-1g25 (800.0 ps)    1.3 (run 22)
   setup, func SS            +62.9 ps         +21.2 ps               +59.3 / +17.6
   setup, func TT / FF       +183.1 / +227.7  +141.4 / +186.0 ps
   hold, func FF / SS / TT   +4.8 / +25.6 / +13.9 ps (both)          +9.1 / +25.8 / +15.2
   shift setup / hold        +4.42 ns / +4.8 ps (both)
   clock arrival clk SS/FF   188.3 / 114.7 ps, ring_clk 64.4 / 38.9  192.3 / 115.9
   clock skew                25.3 ps                                 19.5
   port skew                 10.8 ps                                 8.9
   clock slew                33.5 ps                                 28.2
   IR drop                   1.72% (12.0 mV)  1.81% (12.7 mV)
   power (sign-off)          74.79 mW         78.70 mW               74.71 / 78.62
   mutants                   29 of 30, 20 of 20 (both)
   synthesized / placed      43,651 / 50,326 cells                   43,651 / 48,744

The tighter hold at FF (+4.8 ps after the 8 ps uncertainty, against +9.1 ps in 1.3) and the higher clock skew follow the larger tree with the spare flops' sinks; both are inside their limits.

Own checks of the base, in the same ``make signoff`` (``make own-checks``):

.. code-block:: text

   floorplan            PASS, utilization 56.6%, engines 97, 96, 94, 84, 73% in their columns;
                        spares: 141 clusters of 11 gates and a tie, 146.0 um2 (2.04%),
                        37 flops (31 on clk, gated, 6 on ring_clk), in the chains, every register within 14.7 um
   SLVT share           PASS, 11.0% of 50,326 cells (limit 25%)
   scan shift           PASS, 17 chains (16 of 561 or 562, ring_clk 243), 626 shifts, 9,231 scan registers
   clock report         PASS in the layout stages of the same clone: 29.2 ps after the tree stage, final
                        clk spread 26.6 ps at SS, 16.2 ps at FF (limit 30 ps); port registers 10.3 ps
   four-state reset     PASS on RTL and synthesized netlist, both grades
   seven-engine bench   PASS, 7 runs, both grades
   core sleep checker   PASS, 21 runs on each of the synthesized and final netlists, both grades
   idle power, fbc      SUSTAINED POWER PASS: 21.821 mW (bound 21.997); IDLE POWER PASS: 2.1% (0.453 mW)
   idle power, 1g25     SUSTAINED POWER: 22.959 mW (no bound); IDLE POWER PASS: 2.0% (0.467 mW)
   wake paths           s_axis_tvalid to the core gates: +129.3 ps at 841.7 ps, +87.6 ps at 800 ps (SS)
   views check          LEF CHECK PASS; PORT TIMING PASS at both grades, largest difference 0.78 ps SS, 0.26 ps FF

The ECO
=======

``make eco-layout`` on the new base's routed database, with the patch, the plan and the edit of run 23 unchanged:

.. code-block:: text

   spares taken        20: 19 gates (within 13.4 um of the patch's centre) and spare_c007_flop_6,
                       the ring_clk flop at the ring slice's cluster, 1.5 um from the centre
   patch cells         17 mapped cells on the spares' masters; 0 pairs of base and patched nets unproved;
                       4 loads moved onto spliced nets
   nets changed        46, routed incrementally, 0 router violations
   cells               none added, removed, moved or resized

ECO sign-off
------------

``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` on the same clone ran both ECO configurations one after the other, each renewing its row (the row of ``fbc-1g25-eco2`` is new):

.. code-block:: text

   SIGNOFF PASS fbc-eco2: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS fbc-1g25-eco2: 30 passed; not applicable: lock, antenna, levels, record

.. code-block:: text

                            fbc-eco2 (841.7 ps)   fbc-1g25-eco2 (800.0 ps)
   setup, func SS            +62.9 ps              +21.2 ps
   setup, func TT / FF       +183.1 / +228.6 ps    +141.4 / +186.9 ps
   hold, func FF / SS / TT   +5.5 / +24.4 / +13.6 ps (both)
   shift setup / hold        +4.39 ns / +5.5 ps (both)
   frozen                    9 of 9: ports, pins, pin order, outline, base layers, M8, M9, V7, V8
   goals                     cells added, removed, resized, moved 0, 0, 0, 0; nets rerouted 46 (at most 60)
   equiv                     6 of 6: the ECO netlist against the patched RTL
   faults                    7 of 7 (tests/faults/stop_on_error), each caught by the patched bench
   bench / coverage          16 of 16; 100% lines and branches
   mutants                   29 of 30, 20 of 20 (both); the draw landed in none of the ring slice's new logic
   crossings                 134 (base 130), proved by structure
   clock skew / port skew    25.3 / 10.8 ps, clock slew 33.5 ps
   IR drop                   1.72% (12.0 mV)       1.81% (12.7 mV)
   power (sign-off)          74.79 mW              78.70 mW
   synthesized (patched)     43,455 cells, 9,211 registers

The own checks of the ECO (``make eco-own-checks``, the last step of ``make eco-signoff``) first failed in this run: floorplan (spares with one flop taken), SLVT 11.0%, clock report (spread 26.6 ps), scan shift (17 chains, 626 shifts) and the supply compare (VDD 26,161 and VSS 26,873 shapes on M1 to M7, 0 lost, 0 gained) passed, and then ``make eco-equiv`` ended with no answer after 11 minutes: the proof found no relation between the registers, since the taken flop keeps its spare name (``spare_c007_flop_6``) in the layout, and with the new register unpaired every point downstream of ``ENABLE`` differed. Sign-off's ``equiv`` had passed under both ECO configurations. ``eco/pair_registers.py`` now gives the proof a copy of the ECO netlist in which each taken flop bears the name of the register it implements (from the ECO's spare list and the patched synthesis), and the proof passes in 34 s; ``make test-check-eco-equiv`` shows it failing on a copy in which that flop holds its value (the ECO's register undone). ``make eco-own-checks`` was then run again on the same clone at commit 7d20644:

.. code-block:: text

   floorplan            PASS: 141 clusters, 2.04%, 37 spare flops (31 on clk, gated, 6 on ring_clk), in the chains,
                        every register within 14.7 um; untaken spares tied
   SLVT share           PASS, 11.0% of 50,326 cells
   clock report         PASS, clk spread 26.6 ps at SS (first attempt of this run; its report is unchanged)
   scan shift           PASS, 17 chains, 626 shifts, on the ECO netlist
   supply compare       PASS, VDD 26,161 and VSS 26,873 shapes on M1 to M7, 0 lost, 0 gained
   equivalence          PASS, the ECO netlist (taken flop named for its register) against the patched RTL, 34 s
   lockstep against 1.3 PASS, 20 of 20 seeds, 10,000,000 clk and 1,683,379 ring_clk cycles, CONTROL[2] written 0
   four-state reset     PASS on the patched RTL and the ECO netlist, both grades
   seven-engine bench   PASS, 7 runs, both grades
   core sleep checker   PASS, 84 runs (21 on each netlist and grade)
   idle power, fbc      SUSTAINED POWER PASS: 21.821 mW (bound 21.997); IDLE POWER PASS: 2.1% (0.453 mW)
   idle power, 1g25     SUSTAINED POWER: 22.959 mW (no bound); IDLE POWER PASS: 2.0% (0.467 mW)
   wake paths           +129.2 ps at 841.7 ps, +87.5 ps at 800 ps (SS)
   views check          LEF CHECK PASS; PORT TIMING PASS, largest difference 0.78 ps SS, 0.27 ps FF, both grades
   LEF                  LEF of 1.4 equals the base's (and so 1.0's, e17ac9a7...)
   eco-own-checks: every grade passed (fbc fbc-1g25), in 15 min

Power and leakage
=================

Own idle power check (``make idle-power GRADE=fbc``, three start states, TT, on ``final.def`` and ``final.spef`` of the base) with the spare group, on the development build of commit df4b5a6, against release 1.3 (run 22, whose groups were not kept by this table's grouping):

.. code-block:: text

   group, mW                       1.3 sustained  1.4 sustained  1.3 idle   1.4 idle
   clock tree and clock gates          not kept       6.105       not kept    0.237
   spare cells (1,729)                  -             0.050         -         0.003
   standard cells                     21.753        21.821        2.2%        0.453 (2.1%)

   of the spares' 0.050 mW sustained, 0.048 mW is on the spare flops' clock pins

Leakage of the standard cells (``make leakage``):

.. code-block:: text

                        TT (25 C)    FF (0 C)
   release 1.3          48.3 uW      30.3 uW
   1.4 base             57.592 uW    36.011 uW    spares 1.618 / 0.925 uW
   1.4 ECO              57.586 uW    36.007 uW

The rest of the rise follows the SLVT share (11.0% of 50,326 cells against 9.9% of 48,744).

Release bars
============

On the development build (the same layouts and views byte for byte), ``signoff run -j 3 CONFIG --release`` with its own ``--out``, two configurations side by side: the ECO's first, then the base's. This retries the ``tool:`` rows of the mutants item, as a new version of the command might have mended them.

.. code-block:: text

   SIGNOFF FAIL fbc-eco2 (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels
   SIGNOFF FAIL fbc-1g25-eco2 (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels
   SIGNOFF FAIL fbc (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
   SIGNOFF FAIL fbc-1g25 (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

Under every configuration ``lock``, ``rebuilt``, ``faults`` and ``goals`` passed (``frozen`` too for the ECO), and ``mutants`` failed on the draw over the whole design alone (``all``: 83.3%, at least 85%; the control draw passed), with the same list read from each configuration's ``mutants.csv``:

.. code-block:: text

   10   all      equivalent  u_ring.u_count_transfer.pending stuck at 1 in 'close_valid & pending'
   11   all      survived    g_engine[0].u_gate.enable stuck at 1
   15   all      survived    bit 19 of u_raw_store.row_buffer inverted
   16   all      survived    u_wake.stores_busy stuck at 1
   17   all      survived    g_engine[2].u_gate.enable stuck at 1
   19   all      survived    u_candidates.u_sram.u_gate.enable stuck at 1
   100  control  survived    'b_index == 5'd31' inverted in u_dpcm.c_last
   109  control  survived    u_input.beat_valid_q inverted in u_input.busy

Each survivor's proof log is empty under the command's limit of 20 s of CPU (``prlimit --cpu=20`` in its command file), as in runs 19, 20 and 22. The reason of the ``tool:`` rows of ``fbc`` and ``fbc-1g25`` holds unchanged, and the ECO configurations got rows of their own with the same reason, read from their own logs; none of the survivors lies in the logic that the ECO changes. ``record`` of ``fbc-eco2`` compared with run 23's row (the run ended before this run's rows were written) and passed within the command's tolerances; ``fbc`` and ``fbc-1g25`` compared with this run's rows. The first release run under ``fbc-1g25-eco2`` failed ``record`` as well (``runs/signoff.csv has no row for fbc-1g25-eco2``) and passed 30; it was run again after the clean clone had written that row.

CI
==

``.ci/run`` on a clean clone of commit 624c377, twice side by side: with an empty environment (``env -i`` with a plain ``PATH``), exit 0 after 1,561 s, and with the machine's environment and an empty ``HOME``, exit 0 after 1,536 s. Before the three fixes under What changed, the empty environment stopped it at the pip line, then in synthesis and the cell models (no platform folder), then in the floorplan and LEF checks (no tkinter).
