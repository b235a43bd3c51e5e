====================================================
Run 15: trial ECO of release 1.1 (raw-only mode)
====================================================

Release 1.1 adds ``CONTROL[1]`` ``FORCE_RAW`` as an ECO on the routed 1.0 database (run 14, commit 3869ac4). This trial ran the whole ECO stage once with the patched RTL and the 1.0 bench, so that the goals of the 1.1 sign-off could be set from its figures. It ran on commit 4808f97 (``make eco-layout``, then ``signoff run signoff/fbc-eco1.toml`` with ``--only`` on the logic, timing and layout groups, 8 jobs).

Method
======

Synthesis of the patched copy gives 43,173 cells, against 43,148 for 1.0, with 25 new registers and none removed. ``eco/plan.py`` reads that netlist, the routed 1.0 netlist and its DEF, and simulates both netlists on the same random start states (96 words of 64 patterns, with words biased towards 0 and towards 1 so that wide compares meet their equal case).

- A register whose next state in the new netlist depends on a new register is changed. These are 46: the 26 registers behind the transfer's start (``request`` and the 25 held bits), 18 bits of ``job_mode``, ``job_length`` and ``job_widths`` in the decision, and the ring node's ``out_data[1]`` and ``skid_data[1]``.
- For each changed register the plan takes the new net nearest the new registers that, with every new register at 0, equals a net in the old register's cone. That old net is spliced: a new OR or AND gate reads it together with the term of the new registers alone, and its loads move to the gate. The four splices are listed below.
- New registers get copies of their cones from the new netlist, and every net that already exists in the spliced layout is read from there. A port is read behind its 1.0 input buffer.
- Each new flop is the scan twin of the synthesized flop. It takes the clock leaf and scan enable of the nearest 1.0 flop on the same clock or clock gate, and enters that flop's chain just ahead of it.

``eco/edit.tcl`` removes the fill, places the new cells at the mean place of what they connect to, legalizes them with every start cell locked, and destroys the wires of every net whose pins changed. ``eco/route.tcl`` routes incrementally, extracts, and would repair by new buffers only (every start cell set dont_touch) if timing had missed the margins of the ECO settings. The 1.0 finish stage then fills and writes the netlist, the GDS and the parasitics.

.. code-block:: text

   splice  old net    form                                 registers
   ring    _011468_   OR with CONTROL read of bit 1        out_data[1], skid_data[1]
   decide  _013237_   AND with take_force_raw_q            16 (job_mode, job_length, job_widths)
   decide  _013236_   OR with take_force_raw_q             18
   start   _039369_   OR with hold_force_raw ^ control_force_raw   26 (request, held word)

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (run 14)
     - Trial ECO
   * - Cells added, removed, resized, moved
     - 
     - 84, 0, 0, 0
   * - New flops, logic cells
     - 
     - 25, 59
   * - Nets routed again (sign-off figure)
     - 
     - 220
   * - Sign-off setup, func SS
     - +24.787 ps
     - +24.793 ps
   * - Sign-off hold, func FF
     - +6.763 ps
     - +6.764 ps
   * - Worst setup path through a new cell, SS
     - 
     - +574.5 ps (held flag to core copy, a crossing)
   * - Worst hold path through a new cell, FF
     - 
     - +23.6 ps (``s2_force_raw`` into the scan input of its chain neighbour)
   * - Port skew, clock spread at SS
     - 3.4 ps, 15.1 ps
     - 5.4 ps, 16.2 ps
   * - Idle power ratio, worst of 3 start states
     - 12.0%
     - 12.2% (run 16; see below)
   * - Routing violations, DRC judged
     - 0, 0
     - 0, 0

The flow's own timing after the ECO is the same as 1.0's (setup +18.7 ps, hold +8.0 ps at FF), so no repair round ran. Sign-off passed equivalence of the ECO netlist against the synthesized patched RTL (6 of 6 items), and frozen ports, pins, pin order, outline and placement. The clock tree item listed the 25 added flops, which the 1.1 configuration now names under ``except``.

Goals
=====

The 1.1 configuration bounds cells added at 100 (84 here, with room for about 15 hold buffers should a later patch need them), cells removed, resized and moved at 0, and nets routed again at 250 (220 here, with room for those buffers' nets). Removals stay at 0 because every splice keeps the old gate and adds one beside it.

What failed on the way
======================

- Uniform random patterns showed no difference at the transfer's 26 held bits: the 25-bit compare is almost never equal on random words, so the new bit never decided the start. The plan now finds changed registers by the structure of the new netlist (a new register in the cone), and the patterns include biased words.
- The first plan copied the whole start cone, 30 cells with 13 XOR gates, because synthesis had grouped the wider compare differently from 1.0. Splitting the new function into the old net ORed with a term of the new registers alone cut the plan from 109 to 84 cells.
- The CONTROL write path read ``ring_in_data[1]`` straight from the port, beside its input buffer, and hold at FF was +3.1 ps. Reading the buffered net gave +8.0 ps, the 1.0 figure, and leaves the port's load as in 1.0.
- The new flops were first created with brackets unescaped, while the layout keeps them escaped in names read from the 1.0 netlist. Sign-off then found 49 nets with partial parasitics and could not run the drop analysis. The edits now escape them.

The trial's own checks first gave 12.7% idle power, but that run had rebuilt the 1.0 synthesis from the patched copy and measured a full layout of the patched RTL instead of the ECO (run 16, What failed on the way). The figure above is run 16's, on the ECO layout.

Not run in this trial: the bench, gate simulation, coverage, mutants, power and the drop analysis with the patched bench, which wait for the 1.1 bench.
