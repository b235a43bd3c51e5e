===============================================
Run 10: root clock gates beside the clock pin
===============================================

The plan (Clocks and resets) puts the gates that stop each engine, the packer and the DPCM coder near the clock root. In the layout of run 06 the placer had left them among their loads in the middle of the die, and the tree builder clocked them 91 to 124 ps into the 180 ps tree at SS. Run 07 read the free-running part of the tree as a third of the idle power and put it down to that position.

Change
======

The clock tree stage now moves these seven gates into a column on the core's south edge beside the ``clk`` pin, about 3 um from it, locks them there and then builds the tree. The tree builder gives each gated net its own subtree below its gate, with the trunk out to the unit, and balances the branches against the free-running tree. The stores' own gates stay with their stores. The stage stops if a gate pattern matches nothing or names a gate that is not clocked straight from the pin, and both were seen to fail with a wrong pattern and a wrong clock name.

In the new tree the engine and packer gates see the clock at 44 to 54 ps at SS. The DPCM gate sits at 89 ps, since its unit is small and the builder delays its branch above the gate. The tree is one level deeper (6 to 7 levels against 5), and insertion rose by 16 ps. Port registers stay within 4.1 ps of the mean.

.. code-block:: text

   clock     corner  sinks       min      mean       max    spread port spread  max slew
   clk       slow    8939     188.6     197.1     203.7      15.1         3.0      39.3
   g_engine[1].u_gate.u_icg/CLK                              44.4      26.9
   g_engine[2].u_gate.u_icg/CLK                              54.3      32.4
   u_dpcm_gate.u_icg/CLK                                     88.8      54.1
   u_packer_gate.u_icg/CLK                                   54.1      32.1

Paths
=====

- Gate enables. At the tree stage each enable came from its old place in one NAND2xp33 over a long wire (780 ps slew), and the gating checks missed by up to 128 ps. Repair buffered the long enable nets, and after routing the worst root-gate setup check at SS has +162 ps (packer) and the worst hold check at FF +150 ps. Nothing more was needed.
- Cluster-sum loop. The worst engine reads +32 ps (engine 2), against +78 ps before. Its clock skew is the same as before (13 ps against 15 ps after pessimism removal). The loss is in the data path, whose adder chain timing repair left in LVT this time because the path met.
- Free to gated registers. These paths now share only the port buffer and two tree buffers, so each carries about 155 ps of clock path that is not common to both ends. The worst such setup path (input stage into the DPCM coder) went from +145 to +63 ps. Hold is repaired, with 1,384 hold buffers against 998.
- The worst setup path is still the engine's centroid-to-distance path, as in run 06.

Results
=======

Sign-off ran ``--only timing`` and ``--only layout,decks`` with 4 jobs. The layout of run 06 was rebuilt first and gave the same sign-off timing as run 06. Idle power comes from ``make idle-power`` with the final parasitics, the same four-state method as run 07.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 06 and 07
     - Run 10
   * - Sign-off setup, func at SS
     - +24.7 ps
     - +24.8 ps
   * - Sign-off hold, func at FF (at SS)
     - +8.6 ps (+23.7 ps)
     - +6.8 ps (+27.7 ps)
   * - Clock latency at SS, sign-off
     - 182 ps
     - 198 ps
   * - Clock skew, sign-off
     - 10.9 ps
     - 16.5 ps
   * - Port skew, sign-off (limit 42.1 ps)
     - 5.0 ps
     - 4.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 25.5 ps
     - 27.2 ps
   * - Flow's final setup at SS, hold at FF
     - +19.4 ps, +9.3 ps
     - +18.7 ps, +8.0 ps
   * - Cells, hold buffers
     - 47,746, 998
     - 48,243, 1,384
   * - Wire length
     - 276 mm
     - 282 mm
   * - Idle power (clock tree part)
     - 2.665 mW (0.909 mW)
     - 2.601 mW (0.856 mW)
   * - Sustained power (clock tree part)
     - 21.570 mW (5.880 mW)
     - 21.710 mW (6.030 mW)
   * - Idle ratio (limit 15%)
     - 12.4%
     - 12.0%
   * - SLVT share (limit 25%)
     - 9.7%
     - 8.6%

.. code-block:: text

   figures: period_ns=0.8417 setup_slack_ns=0.024787 hold_slack_ns=0.006763 ...
   port_skew/func/SS/clk 0.0034438 ns (at most 0.042085), u_input.pixel_data[1]$_DFFE_PP_/CLK at 0.1944, mean 0.1978
   window      from_ns      to_ns   cells_mw   clock_mw   macro_mw
   busy          150.3     4029.4     21.710      6.030     33.500
   idle         4385.6     6069.6      2.601      0.856      0.902
   IDLE POWER PASS: 12.0% of the sustained figure, limit 15%

Every check of the layout and decks groups passed: 19,824 DRC markers lie in the 16 rules that stock blocks break (19,757 in run 06), and the static drop is 1.71%.

We keep the change. Sign-off setup and hold stay positive and the port skew is well inside its limit, but the idle gain is small.

Where the idle power goes
=========================

The idle clock power barely moved because the gates' old position was not its cause. Split by instance over the idle window, 71 clock buffers still toggle (74 before), and 0.85 mW of the 0.86 mW is theirs. About 50 of them are leaves of the free-running tree, which clocks the 1,312 registers of the input stage, the decision, the output stage and the ring crossing, with about 16 to 32 registers a leaf. The clock pins of those registers take another 1.67 mW. Moving the gates removed only the few buffers that had fed them.

Also tried
==========

The root gates were also swapped to ICGx8DC before the tree, so that each drives its trunk without a buffer of its own. In the flow's own timing this gave setup +24.1 ps, hold +7.9 ps and 173 ps of insertion, with 1,313 hold buffers. The builder then delayed engines 2 and 4 and the DPCM coder above their gates (77 to 98 ps), and the idle figure came back to 2.678 mW (12.3%). The ICGx2 gates of the RTL were kept, because idle power is the aim here. This variant was not taken through sign-off.

Not checked
===========

- The whole sign-off run. Its function, logic and project groups, gatesim and its own equivalence check among them, were not run on this layout. The project's equivalence check proved the final netlist equal to the RTL, and the scan shift (17 chains) and the four-state reset check passed on the final netlist. The floorplan and SLVT checks passed on the final DEF. The seven-engine bench was not run, since it reads only the RTL.
- The sign-off record still holds the figures of run 06. Hold slack (6.8 against 8.6 ps) and wire length (+2.3%) differ from it by more than 2%.
- The idle figure carries the same uncertainty as in run 07, since 420 of 51,336 nets stay unknown for most of each window.
