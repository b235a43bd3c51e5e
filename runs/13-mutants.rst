=====================================
Run 13: the mutant survivors answered
=====================================

Run 06 ended SIGNOFF OPEN on the mutant score alone: 24 of 30 caught against a bar of 26, and 19 of 20 in control logic against 14. The six survivors changed nothing that the bench looked at. We answered each with a test and left the RTL as it was.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Answer
   * - 11, 16, 18
     - Clock gate enables stuck at 1
     - The plan now gives, for each root gate and each store gate, the edges at which its gated clock may run (Clocks and resets, Clock gates), and that every root-gated clock stops once the last word has left and the input is idle. A checker watches the gate cells and the store macros through probes bound to those cell types, whose instance names are the same in the RTL and both netlists, and fails a run on any edge outside the rule. It runs in a second bench (``fbc_tb_gate_check``, every test of the sign-off bench), because the sign-off bench may not reach inside the design. ``make gate-fault`` forces five enables high one at a time, and the checker fails each run.
   * - 6
     - Reset value of the core's tile count (``tiles_across``)
     - Caught. A frame start in mid-block during a ring reset opens a frame with the cleared size, and the bench holds that block open until ``ENABLE`` is back, so the frame must close after 4 tiles. With the mutant's reset value it takes a fifth.
   * - 8
     - First stage of the core's reset synchronizer without reset
     - Caught by the new ``release`` run, which applies ``rst_n`` at its minimum length in each ``clk`` phase of a ring period, holds ``clk`` for 1 to 24 periods after the release, and requires ``s_axis_tready`` to rise at the edge that the specification now gives. The same mutant in each of the other three synchronizers also fails it.
   * - 15
     - A row-buffer bit inverted on every tick
     - Survives. The bit belongs to pixel 1 of a row. It is loaded at pixel 1 and written to the SRAM with pixel 7, six ticks later, and ticks come only with accepted pixels, which run 0 to 7 in every row whatever the frame width, tile column, stalls or padding. The two inversions always cancel, so no port can show it.

The bench also checks each output while it is not valid, as the specification now states: ``m_axis_tlast`` and ``m_axis_tuser`` are 0, ``m_axis_tdata`` repeats the last word sent, and ``ring_out_data`` holds the last packet sent and is 0 after a ring reset. Each new check was seen failing on a hand-mutated copy of the RTL that the old bench passed.

Results
=======

``make bench`` on commit f1e18b0, with 8 jobs:

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 15 (all): rtl/fbc_raw_store.sv:32: bit 19 of the value after
                 'row_buffer[24*i +: 24] <= pixel_data;' inverted
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Runs
   * - Run 06, sign-off bench
     - 24
     - 19
     - 8
   * - Run 13, sign-off bench alone (binds at a release)
     - 26
     - 19
     - 9
   * - Run 13, with the clock gate bench
     - 29
     - 20
     - 9 + 9

The nine runs of each bench take about 1 s of simulation together. The gate bench's runs are not repeated on the netlists by sign-off. They were run once by hand on the synthesized and final netlists of run 06, and passed.
