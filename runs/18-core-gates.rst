================================================
Run 18: first layouts of release 1.2, core gates
================================================

Release 1.2 stops the clock of the input stage, the decision, the output stage and the stores' control while the core has no work (plan, Core gates). Two full layouts were made from the folded RTL with the 1.0 floorplan, outline, pins and grid, each in about 3.5 minutes of flow (``make layout``), and each was measured with ``make idle-power`` at a limit of 5% and with ``make wake-paths``. The first had the three core gates alone (commit e4a6eb1 without the snapshot gate, development tree), and the second added the count snapshot's gate (commit e4a6eb1).

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 layout (run 14)
     - First layout
     - Second layout
   * - Setup, flow at SS
     - +24.8 ps (sign-off)
     - +15.1 ps (sign-off +19.8 ps)
     - +27.0 ps
   * - Hold, flow at FF
     - +6.8 ps (sign-off)
     - +5.5 ps (sign-off +6.2 ps)
     - +8.9 ps
   * - ``s_axis_tvalid`` to the core gates at SS (input, decision, output)
     - 
     - +132.1, +143.1, +125.3 ps
     - +161.1, +161.1, +138.0 ps
   * - Hold into the core gates at FF, worst
     - 
     - +140.3 ps
     - +133.4 ps
   * - ``clk`` insertion at SS, spread, largest slew
     - 197 ps, 15.1 ps, 27.2 ps
     - 193.9 ps, 22.9 ps, 38.5 ps
     - 200.0 ps, 22.1 ps, 39.4 ps
   * - Clock buffers (tree builder), leaf buffers
     - 319, 261
     - 342, 266
     - 426, 366
   * - Sustained standard-cell power, TT
     - 21.731 mW
     - 22.148 mW
     - 21.606 mW
   * - Idle standard-cell power, TT
     - 2.607 mW
     - 0.811 mW
     - 0.449 mW
   * - Idle ratio, worst of three start states
     - 12.0%
     - 3.66%
     - 2.08%

The sign-off figures of the first layout come from ``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``, which passed every item. Its port skew was 15.8 ps against 3.4 ps in 1.0 (limit 42.1 ps), since the port registers of the pixel and output streams now sit behind the core gates.

The ``s_axis_tvalid`` path to the gate enables, which the plan feared would need the input stage's gate at the west end of the trunk, closed with over 125 ps to spare at the gates beside the ``clk`` pin. The layout buffered the 170 um from the west pins, and the gates stay in the root column.

Sustained power of the first layout
===================================

The first layout met the idle target (3.66%) but drew 22.148 mW sustained, 1.7% above 1.1's 21.779 mW, where 1.2 allows 1%. The power broken down by group, against the 1.0 layout, put almost all of the rise in the clock tree: 6.337 against 6.027 mW, with 376 clock cells against 346. The core gates' own power was 9 uW, and no unit moved by more than 0.09 mW.

A count of each gated branch showed why. The branches of the three core gates took 43 buffers for 956 sinks, and the tree that stayed free took 48 buffers for only 165 sinks, against 62 for 1,092 in 1.0. Of those 165 sinks, 144 were the ring slice's flops on ``clk``, at the north-west corner, and the free tree still had to reach them with its own trunk, balanced to the gated branches. Those flops also drew 0.216 mW in idle, half of the idle power outside the tree.

Of the 144, the count snapshot (92 flops) and the frame count (16) load only at a frame close or a ring reset. A gate of their own with that enable changes nothing at the ports, takes them off the free tree, and stops them between frames. The second layout has it: the ring slice's ``clk`` side fell from 0.211 to 0.054 mW sustained and from 0.216 to 0.054 mW idle, the free tree to 25 buffers for 58 sinks, and sustained power to 21.606 mW, 0.8% below 1.1's. The tree builder chose smaller leaf clusters this time (about 25 sinks against 40), so it has more clock cells (458) at lower power each. It was left to choose, since the skew and the power both came out better.

The ring slice's flops on ``ring_clk`` draw 0.061 mW in idle, 0.28% of the sustained figure, and were not gated.

Idle power by group, second layout
==================================

Seed 3, TT, from ``make idle-power`` (the figures table of the check):

.. code-block:: text

   group                        cells  sustained mW  idle mW
   clock tree and clock gates     458        5.988    0.250
   u_input                       1200        0.594    0.000
   u_decide                      1376        0.572    0.000
   u_output                       962        0.406    0.001
   u_raw_store                    808        0.306    0.000
   u_candidates                   853        0.180    0.000
   u_packer                      4638        1.449    0.003
   u_dpcm                         843        0.411    0.000
   engines                      33187       11.422    0.065
   u_ring, ring_clk side         1004        0.061    0.061
   u_ring, clk side               460        0.054    0.054
   u_wake                          27        0.005    0.005
   reset synchronizers             28        0.007    0.007
   logic feeding several units    457        0.092    0.001
   other cells                   1765        0.057    0.002
   standard cells               48066       21.606    0.449

What failed on the way
======================

- The first layout missed the sustained power target by 0.7 points, for the reason above.
- A ``pkill`` meant for the development sign-off of the second layout also stopped the 1.0 sign-off of the earlier releases' build (run 17), which was started again.
- The development sign-off of the second layout was stopped before it ended, and the clean build of run 19 took its place.
