===============================================================
Run 23: spare cells in the base, and STOP_ON_ERROR by metal ECO
===============================================================

Release 1.4 puts spare cells into the base layers of the 800 ps layout and adds ``CONTROL[2]`` ``STOP_ON_ERROR`` as a metal-only ECO on the routed base. This run built both and signed off the base under ``fbc`` and ``fbc-1g25`` and the ECO under ``fbc-eco2``. The base misses the sustained power bound in the own checks, so release 1.4 is not closed; the cause and the next step are below.

Spares
======

``flow/spares.tcl`` runs after global placement (stage ``6_spares``) and finds units, macros and registers by query. Every cluster holds two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AO21x1``, an ``OA21x2``, an ``XOR2x1`` and an ``AO22x1`` (the multiplexer with an inverter), all LVT, and one ``TIELOx1`` whose net holds every spare input of the cluster. Clusters sit on a grid over the free core, with fixed clusters at both stores' pin edges, at each control unit's registers and at the ring slice, and are held FIRM. Spare gates and ties are dont_touch; flops are not, since the tree builder needs them.

.. code-block:: text

   clusters                    141 (grid pitch 10.49 um)
   spare gates                 1,551 cells, 146.0 um2, 2.03% of the other cells' area
   tie cells                   141
   spare flops (SDFHx1, RVT)   37: 28 on gated core clocks (decision 15, input 8, output gate 5), 9 on ring_clk
   largest register distance   15.4 um along x and y (rule 20 um)
   spare leakage               1.618 uW TT, 0.925 uW FF (make leakage, base of the sign-off below)

The floorplan check holds cluster count and mix, ties, flops by clock and chain, and the register distance; it fails on a copy with one XOR dropped and on one with the first hundred clusters dropped (``make test-check-floorplan-spare-mix``, ``-reach``).

Three findings changed the spares during the run:

- The tree builder's bound of 30 ps gave 31.2 ps at the tree stage with the spares' sinks, over the specification's 30 ps. The builder got 25 ps, and the clock report holds the specification's 30 ps (``check(clock_spread_max)``).
- Sign-off's ``equiv`` left the ten spare flops on the stores' data gates undecided (an undecided point fails); moved to the output stage's gate, which clocks the stores' control registers, all were decided. Flops now take the gate named per unit (``spares(flop_gates)``).
- The trial base (flops on the stores' data gates, tree bound 30 ps) drew 21.720 mW sustained at 1.188 GHz, idle 2.29%. The signed-off base (flops on the input, decision and output gates and ``ring_clk``, bound 25 ps) drew 22.228 mW, over the bound of 21.997 mW: its tree has 425 cells against 357 (+0.42 mW), while the spares' own cells add about 7 uW. Putting the flops only at the units' own clusters gave 418 tree cells and 22.226 mW, so the tree's skew bound, not the flops, costs the power. A bound of 30 ps with the flops spread gave a final spread of 34.2 ps. A last trial in a scratch copy, not committed and not signed off, closed the power: flops only at the fixed clusters (5 at each control unit's own cluster, 3 at each store's pin edge, 6 ``ring_clk`` flops at the ring slice: 37 in all, 21 of them on the output stage's gate) and a tree bound of 28 ps gave a tree stage spread of 29.2 ps and a final one of 26.6 ps, flow setup +16.3 ps and hold +9.1 ps at FF, 338 tree cells, and 21.821 mW sustained at 1.188 GHz with idle at 2.1% (own idle power check, three start states). That is the next base: it needs its sign-off under both grades, the ECO again and both ECO configurations.

Base sign-off
=============

On the development build (the base of commit "Base of release 1.4 signed off"), ``signoff run --record`` under both configurations, side by side:

.. code-block:: text

                       fbc (841.7 ps)    fbc-1g25 (800.0 ps)
   verdict             SIGNOFF PASS, 30  SIGNOFF PASS, 30
   setup, SS           +67.2 ps          +25.5 ps
   hold, FF / SS       +8.9 / +25.5 ps   the same
   clock skew          22.2 ps           the same
   port skew           8.0 ps            the same
   IR drop             1.72%             1.81%
   power (sign-off)    75.20 mW          79.13 mW
   mutants             29 of 30, 20 of 20
   faults              18 of 18          18 of 18

Own checks of the base (``make own-checks``, stopped during the second grade): floorplan pass (utilization 56.8%, engines 97, 96, 94, 84, 73%), SLVT 11.3% of 50,341 cells, scan 17 chains, 626 shifts, four-state reset check on RTL and netlist, seven-engine bench and core sleep checker on both netlists at 841.7 ps pass, idle 2.3%, sustained 22.228 mW FAIL against 21.997 mW. The 1.25 GHz grade's own checks, the wake paths and the views check did not finish. Leakage 59.2 uW TT and 37.4 uW FF (1.3: 48.3 and 30.3); the spares are 1.6 and 0.9 uW of it, and the rest follows the SLVT share (11.3% against 9.9%).

ECO
===

``eco/plan.py`` compares the patched RTL's synthesis with the base's routed netlist: one new register (``u_ring.control_stop_on_error``), three changed next states (``control_enable``, ``u_node.out_data[2]``, ``u_node.skid_data[2]``). Base nets are paired with patched nets by random words and then proved equal over every value of their cones' registers and ports (at most 22); a first version paired by random words alone took a ring write decode for another net, which sign-off's ``equiv`` found (``control_enable`` differed), and which random words of a second seed did not. The patch is mapped onto the spare masters alone (``tools/``), and each cell takes the nearest free spare; the flop is chosen by clock first (``ring_clk``, ``spare_c007_flop_2`` beside the ring slice). Renaming the spare flop to the register's name counted as a cell removed and added, so the flop keeps its spare name.

.. code-block:: text

   spares taken        20: 19 gates and one ring_clk flop, within 9 um of the patch's centre
   nets changed        46, routed incrementally, 0 router violations
   cells added, removed, moved, resized   0, 0, 0, 0 (sign-off frozen and goals)
   supply wires M1-M7  VDD 26,161 and VSS 26,873 shapes, none lost or gained (make eco-supply-check)
   fbc-eco2            SIGNOFF PASS, 31 passed (record written), setup +67.2 ps, hold +8.9 ps, faults 7 of 7
   fbc-1g25-eco2       design, bench and coverage pass; the whole run was stopped, not finished

The patched bench passes 16 of 16 under ``fbc-eco2`` and fails on the base RTL in its new cases; the seven planted faults (``tests/faults/stop_on_error``) are each caught. ``make lockstep-eco`` passed 20 of 20 seeds on the patched RTL in the working copy before the patch was applied by make; it was not run on ``build/eco2/src``. ``make eco-own-checks`` was not run.

Release 1.3
===========

``make release-1.3`` (export of c107e48, empty build, 4 h 13 min beside the other runs): ``make signoff`` SIGNOFF PASS fbc and SIGNOFF PASS fbc-1g25, own checks of both grades pass; ``make release`` SIGNOFF FAIL fbc (29 passed, mutants 25 of 30 with ``[open: tool: ...]``) and SIGNOFF FAIL fbc-1g25 (29 passed, mutants alone, its own ``tool:`` row printed). That is 1.3's whole verdict.
