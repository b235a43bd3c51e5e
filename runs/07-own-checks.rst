===========================================
Run 07: the project's own checks at freeze
===========================================

``make own-checks`` ran on the layout of run 06 after the outline was fixed, which rebuilt the same design.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Limit
   * - Floorplan (``scripts/check_floorplan.py`` on the final DEF)
     - every rule holds: outline 1.58, 55.6% utilization without fill, pins by edge, macros flush and facing their logic, halos and pin channels, engines 71 to 91% in their columns, 17 chains
     - 
   * - SLVT share
     - 9.7% of 47,746 cells
     - 25%
   * - Scan shift, final netlist
     - 17 of 17 chains, 623 shifts, SCAN SHIFT PASS
     - every chain
   * - Four-state reset, RTL and synthesized netlist
     - XCHECK PASS on both
     - no unknown control output
   * - Engine-count range
     - 10 of 10 outcomes as expected (5 to 7 elaborate, 4 and 8 refused, in lint and synthesis)
     - 
   * - Seven-engine bench
     - all six runs pass
     - 
   * - Idle power, final netlist and parasitics at TT
     - 12.4%: 2.665 mW idle (clock 0.909 mW) against 21.570 mW sustained (clock 5.880 mW)
     - 15%

The idle figure is standard-cell power over the last 2,000-cycle window of the workload run, with the clock running and no input, against the sustained window of the same run. The script noted that 424 of 50,845 nets were unknown for most of each window in the four-state netlist run, which leaves their activity uncertain. The free-running part of the clock tree keeps toggling through the idle window and is a third of the idle power (0.909 mW), since the engine, packer and DPCM gates sit about halfway down the tree.
