==========================================
Run 08: idle power on fully known activity
==========================================

The idle power check of run 07 rested on a four-state run of the final netlist, in which 424 of the 50,845 nets were unknown through the whole idle window and for more than half of the sustained window. The power report takes an unknown net as low and still, so part of both figures was guessed. We traced every unknown net to its source in the routed netlist of run 06.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Class
     - Nets
     - Cause
   * - Read data bits 27 to 63 of the five engine regfiles
     - 185
     - Masked on every write, so the macro model returns unknown. No cell loads them.
   * - Registers without reset that the workload never loads
     - 73
     - Ring node skid buffer (``skid_data``, 44), loaded only when the ring output stalls as a packet is taken, and the input stage's held pixel (``held_data_q``, 24) and pad position (``pad_position_q``, 5), loaded only for a held frame start or a short block
   * - Combinational nets fed by those registers alone
     - 166
     - 90 from ``skid_data``, 53 from ``held_data_q`` and 23 from ``pad_position_q``
   * - Registers with reset, scan paths, clock gates, ports
     - 0
     - 

The sustained window has more. In four states 40,580 nets are unknown for part of it, from its start until the first blocks reach each unit: 8,031 of the 8,143 registers without reset (5,875 of them in the engines), 832 read data bits of all seven SRAM macros before their words are written, and 31,717 combinational nets behind them.

Fix
===

The check now runs the netlist in two states from random start states, seeds 1, 2 and 3 by default (``POWER_SEEDS``), so no net can be unknown. For each seed the whole workload must pass and give the same windows, and then each window is recorded once more. The script refuses any net with unknown time in either window. The simulator marks its two-state forms as trials, so a four-state run of each window is kept as a reference, and every net that it knows throughout must have exactly the same record in every seed. On this layout all 10,265 known nets of the sustained window and 50,421 of the idle window agree. The verdict takes the worst seed. ``report_power`` now prints six digits, because three hid the differences between seeds.

Results
=======

``make power-figures`` ran on the layout of run 06 (``build/pnr/final.v``, ``final.def`` and ``final.spef``) at the typical corner (0.7 V, 25 C), with the typical Liberty of all three Vt and the macros' only view. Two runs on 4 threads took 1 minute 36 seconds and 2 minutes 5 seconds, and one on the 2 threads of ``make own-checks`` took 2 minutes 5 seconds. Each seed's workload takes about 9 seconds, each window 10 to 12, each four-state window 5 and each power report 3.

.. code-block:: text

   four-state run: 40580 of 50845 nets unknown for part of the busy window
   four-state run: 424 of 50845 nets unknown for part of the idle window
   ratio by start state: 1: 12.375%, 2: 12.375%, 3: 12.376%, spread 0.001 points
   IDLE POWER PASS: 12.4% of the sustained figure at start state 3, the worst of 3, limit 15%

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - Sustained (mW)
     - Idle (mW)
     - Idle ratio
   * - 1
     - 21.619
     - 2.675
     - 12.375%
   * - 2
     - 21.619
     - 2.675
     - 12.375%
   * - 3
     - 21.618
     - 2.675
     - 12.376%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Seed 3
     - Sustained
     - Idle
   * - Window (ns)
     - 150.3 to 4029.4
     - 4385.6 to 6069.6
   * - Standard cells (mW)
     - 21.618
     - 2.675
   * - Clock tree (mW)
     - 5.884
     - 0.909
   * - Clock tree share
     - 27.2%
     - 34.0%
   * - Registers (mW)
     - 13.034
     - 1.700
   * - Combinational (mW)
     - 2.699
     - 0.066
   * - Standard-cell leakage (mW)
     - 0.055
     - 0.083
   * - SRAM macros, Liberty (mW, estimate)
     - 33.508
     - 0.902
   * - SRAM macro leakage (mW, estimate)
     - 0.902
     - 0.902
   * - Idle ratio (limit)
     - 
     - 12.376% (15%)

The spread between seeds is small because the bench drives the same data from each start and the run after reset does not depend on the start (the windows agree to the picosecond). A random start only changes the data registers until they are first loaded, and the 73 registers that the workload never loads. In the idle window only the 76 clock nets toggle (66 of ``clk`` and 10 of ``ring_clk``), so idle power is the clock tree and the clock pins of the registers whose clock keeps running. The macro rows are the Liberty power of the seven SRAM macros, whose view is typical only. The stated powers of 2 mW for each active regfile and 5 mW for each store (20 mW with all seven active in the sustained window) are not in the report and are not added.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Four-state, one run
     - Two states, worst of three seeds
   * - Nets unknown in part of the sustained window
     - 40,580
     - 0
   * - Nets unknown in the idle window
     - 424
     - 0
   * - Standard cells, sustained (mW)
     - 21.596
     - 21.618
   * - Standard cells, idle (mW)
     - 2.665
     - 2.675
   * - Idle ratio
     - 12.34%
     - 12.38%

The four-state column is the activity of this run's reference windows reported at six digits. Run 07 printed 21.570 mW from the same activity at three digits. The idle figure rises by 10 uW, all of it register internal power, because the 424 nets that were unknown now hold a value and that power depends on the registers' state.

Refusals
========

``make test-check-idle-power`` feeds the script a recorded workload log, a clean sustained window and an idle window with unknown nets, in ``tests/cases/checks/idle_power``. It passes only when the script exits with this line:

.. code-block:: text

   idle_power: start state 1: 2 of 4 nets are unknown for part of the idle window (_000001_, net4410), see build/checks/power_case/seed1_idle.saif

Before the activity checks were moved ahead of the power reports, the same target failed with ``the check did not refuse the unknown idle window``. On the real netlist, ``make idle-power POWER_SPEF=build/pnr/final.spef POWER_START=`` runs the seeds in four states and is refused in 16 seconds:

.. code-block:: text

   idle_power: start state 1: 40580 of 50845 nets are unknown for part of the busy window (_000161_, _000162_, _000163_), see build/checks_x/power/seed1_busy.saif

The reference comparison was seen to fail once by hand, with one net's toggle count raised by two in a copy of the four-state sustained window: ``the busy window differs from the four-state run on 1 of the nets that it knows throughout (_000001_)``.

Not checked
===========

- Power at the slow and fast corners, and leakage at 100 C. The figures are at 25 C only.
- Glitch power. The activity comes from a zero-delay run of the netlist.
- Other workloads. Only the bench's workload run, at its own bench seed, is measured.
- The final layout, which will change with the clock gates and the floorplan. ``make power-figures`` must be run again on it.
