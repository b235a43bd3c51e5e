==============================================
Run 12: the project's own checks on bad inputs
==============================================

``make test-checks`` ran on the placed and tree-stage databases of the frozen design (``build/pnr/8_placed.def``, ``8_placed.v``, ``9_cts.odb``) and on its synthesized netlist. Each case copies one real input with a single fault and requires the check to exit non-zero with the message in the table. The broken copies are written to ``build/checks/broken`` by ``tests/break_inputs.py`` and ``tests/break_clock_tree.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 30 10

   * - Case
     - Broken input
     - Message
     - Time
   * - floorplan-pin-edge
     - ``s_axis_tdata[5]`` mirrored onto the east edge
     - ``s_axis_tdata[5] on the east edge, planned west``
     - 2 s
   * - floorplan-pin-inside
     - ``s_axis_tdata[5]`` moved 10 um into the core
     - ``s_axis_tdata[5] 10.00 um inside the west edge``
     - 2 s
   * - floorplan-macro
     - engine 0 regfile mirrored (FN)
     - ``engine 0 regfile pins face east``
     - 2 s
   * - slvt
     - cells moved to their SLVT twins up to 30%
     - ``SLVT SHARE FAIL``
     - 1 s
   * - scan-trace
     - scan input of ``g_engine[2].u_engine.beat[1]`` tied low
     - ``which reaches no scan input and no scan_out``
     - 5 s
   * - scan-shift
     - scan enable of the same flop tied low
     - ``SCAN SHIFT FAIL`` (66 wrong bits)
     - 5 s
   * - xcheck
     - ``m_axis_tvalid`` register fed its own QN, so reset never reaches it
     - ``m_axis_tvalid is unknown``
     - 6 s
   * - clock-skew
     - ``m_axis_tvalid`` register moved onto the ``clk`` port net
     - ``CLOCK TREE FAIL: clk at slow spreads`` (175.6 ps)
     - 3 s
   * - clock-unclocked
     - ``u_ring.control_enable`` clock pin left on no net
     - ``register clock pins without a clock: 1``
     - 3 s

All nine cases failed as required, in 30 s in all. A fresh checkout also builds the tree stage first, which took 5 to 8 s in the earlier runs.

Two checks passed their broken input before this run, and were fixed:

- The floorplan check took the nearest die edge of each port as its edge, so a pin 10 um inside the core passed as a west pin. A port must now reach its edge with its own shape.
- The clock report had no limit. It now fails when the register arrivals of one clock spread over 30 ps in a corner, the bound given to the tree builder, and when a clock reaches no register or a register clock pin has no arrival or no clock. On the real databases it passes with 11.0 ps (tree stage) and 11.2 ps (final).

The four-state check is broken on the netlist only. Its RTL run uses the same testbench and was not given a broken copy, because the RTL is frozen. The idle power ratio has its case under its own target and was not part of this run.
