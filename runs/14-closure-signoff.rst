=========================================
Run 14: whole sign-off on a clean build
=========================================

Commit 3869ac4 was built from an empty ``build/`` folder: synthesis, the layout flow with the root clock gates of run 10, the hand-off views, then ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` and the own checks, in 18 minutes 19 seconds. ``make release`` followed on the same build, with its own output folder, in 12 minutes. Both end SIGNOFF PASS, and the own checks pass.

.. code-block:: text

   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, levels, faults, record      (--record)
   SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, levels, faults              (--release)

   slack   setup/func/SS   0.024787 ns, g_engine[3].u_engine.centroid[6][0] to g_engine[3].u_engine.distance_a[6][6]
   slack   hold/func/FF    0.006763 ns, u_output.skid_data_q[36] to u_packer.accumulator[56]/SI
   slack   output_setup/shift/SS 4.4341 ns, hold/shift/FF 0.006763 ns
   clocks  port_skew/func/SS/clk 0.0034438 ns (at most 0.042085); slew/func/TT 27.243 ps (at most 60)
   ir      drop/VDD 1.7113 % (at most 3), 12 mV at g_engine[0].u_engine.u_regfile.u_macro
   drc     0 judged markers on 46 of 228 windows; 19824 markers in 16 rules that stock blocks break too
   mutants all 29 of 30, control 20 of 20; the design's own bench alone 26 of 30 and 19 of 20
   coverage lines 1071 of 1071, branches 484 of 484
   power   74.67 mW on test=workload, func, TT (macros by Liberty and stated power: estimate)
   goals   die_area_um2 21959 (at most 21960), bench_pixels_per_cycle 1

.. code-block:: text

   SLVT SHARE PASS: 8.6% of 48243 cells, limit 25%
   CLOCK TREE PASS: spread at most 15.1 ps, the limit is 30.0 ps
   SCAN SHIFT PASS: 17 chains, 623 shifts
   XCHECK PASS (RTL and synthesized netlist)
   test-elab 10 of 10, test-engines7 7 of 7 runs
   IDLE POWER PASS: 12.0% of the sustained figure at start state 3, the worst of 3, limit 15%
   LEF CHECK PASS; PORT TIMING PASS at slow and fast: 195 timed ports of both planes within 2.0 ps

The renewed ``signoff.csv`` moves from run 06 by the root clock gates of run 10: hold 8.6 to 6.8 ps, cell area 7,119 to 7,148 um2, wire 276 to 282 mm, power 74.57 to 74.67 mW. The release run read the new record and passed it (21 of 21).

The views of this build have the same SHA-256 as those of an earlier incremental build of the same netlist and flow in another folder, and ``final.odb`` is identical too. The committed views in ``views/`` match, which sign-off's ``rebuilt`` check holds.

The clean CI run (``.ci/run`` on a fresh clone of 3869ac4 with an empty home folder) passed in 7 minutes 33 seconds. What was not run: the SoC top on real neighbours, timing with an SoC clock tree, and the deck on the windows that the seed did not draw.
