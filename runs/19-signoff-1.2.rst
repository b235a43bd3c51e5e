=============================================
Run 19: release 1.2 sign-off on a clean build
=============================================

Run 19 built release 1.2 from a clean clone of commit fe44f4a, with ``build/`` linked to an empty folder: ``make signoff SIGNOFF_FLAGS=--record``, which builds the layout, writes the views, runs every sign-off check and then the own checks, and then ``make release`` on the same build. The layout and all eight views came out byte-identical to the development build of the same commit.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL fbc (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels   (release bars)
   FAIL  mutants      1 of 2 items passed
         note: all: 83.3% by the design's own bench alone, which is what binds at a release

Every other check passed at the release bars too. The record was renewed in ``runs/signoff.csv``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (run 16)
     - 1.2 (run 19)
   * - Setup, func at SS
     - +24.793 ps
     - +25.108 ps
   * - Hold, func at FF and at SS
     - +6.764 ps, +27.7 ps
     - +8.834 ps, +25.5 ps
   * - Shift setup at SS, hold at FF
     - +4.43 ns, +6.8 ps
     - +4.41 ns, +8.8 ps
   * - ``s_axis_tvalid`` to the core gates at SS, worst
     - 
     - +143.2 ps (``make wake-paths``)
   * - ``clk`` mean insertion at SS and FF, spread, clock slew
     - 197 ps, 119 ps, 16.2 ps, 30.5 ps
     - 189.6 ps, 115.0 ps, 25.7 ps, 34.0 ps
   * - Port skew at SS (limit 42.1 ps)
     - 5.3 ps
     - 17.4 ps
   * - Idle and sustained standard-cell power, TT
     - 2.655 mW, 21.779 mW (12.2%)
     - 0.444 mW, 21.617 mW (2.05%); highest sustained seed 21.620 mW
   * - Sign-off power, sustained window
     - 74.72 mW
     - 74.60 mW
   * - Static drop
     - 1.71%
     - 1.72%
   * - Bench runs, gate simulation, faults
     - 16 of 16, 24 of 24, 8 of 8
     - 16 of 16, 24 of 24, 12 of 12
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control (own bench alone)
     - 29 of 30, 20 of 20 (26, 19)
     - 28 of 30, 19 of 20 (25, 18)
   * - Cells synthesized, placed, SLVT share
     - 43,751 (1.0), 48,327, 8.6%
     - 43,083, 48,225, 10.1%

Own checks
==========

.. code-block:: text

   floorplan rules        pass (engine shares 81 to 98%, column densities 58 to 61%)
   SLVT SHARE PASS: 10.1% of 48225 cells, limit 25%
   CLOCK TREE PASS: spread at most 28.3 ps, the limit is 30.0 ps     (tree stage; 25.7 ps final)
   SCAN SHIFT PASS: 17 chains, 624 shifts                            (core gates closed before scan_en)
   XCHECK PASS                                                       (RTL and netlist, awake and gate enables)
   test-elab, test-engines7                                          pass
   SUSTAINED POWER PASS: 21.620 mW at start state 2, the highest of 3, bound 21.997 mW
   IDLE POWER PASS: 2.1% of the sustained figure at start state 1, the worst of 3, limit 5%
   LEF CHECK PASS: size, pins, layers and blockages agree with build/pnr/final.def
   PORT TIMING PASS at slow and at fast: 195 timed ports of both planes within 2.0 ps (largest 0.78 ps)

The mutants at the release bar
==============================

The draw puts 30 mutants over all modules. The design's own bench (the locked 1.1 bench) misses five, where a release allows four:

- ``g_engine[0]`` and ``g_engine[2]``: the engine gate's enable stuck at 1, and the candidate store macro's gate enable stuck at 1. The clock gate bench catches all three, but it is an extra bench, which does not count at a release. Such gate mutants were among 1.0's misses too.
- ``u_raw_store.row_buffer`` bit 19 inverted on every tick, which always cancels (run 13).
- ``u_wake``: the store term stuck at 1, which keeps the core awake for good. A core that never sleeps is the 1.1 design, so no output can show it. ``make lockstep-seeds`` with this mutant planted passed all 20 seeds (10,000,000 ``clk`` cycles compared).

In the control draw the own bench misses two of 20 (a DPCM mutant that the clock gate bench catches, and ``u_input.busy`` with ``beat_valid_q`` inverted, which only keeps the core awake more often), which passes the bar of 14.

The sign-off command replaces a mutant that it proves changes no output, but its proof does not finish on this design, and the locked bench may not look inside the design. The design may not be changed to remove a mutant, and drawing again with another seed would only hide the miss. So the item stays open: release 1.2 is signed off but not released, and 1.1 remains the release to use.

What failed on the way
======================

- The first clean build (commit e56305d) ended SIGNOFF PASS, but its floorplan check failed: engine 1 kept 69% of its registers in its own column, against the plan's 70%, because the first column's engines had spread into the empty west band. Global placement now keeps out of that band (commit fe44f4a), and the shares rose to 81 to 98%. The same build's ``--release`` run showed the mutants miss above, with the same draw.
