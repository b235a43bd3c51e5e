=================================================================
Run 21: the 1.25 GHz speed grade, benches, periods and a trial
=================================================================

Release 1.3 is to sign off one layout at 800.0 ps under a new configuration ``fbc-1g25`` and at 841.7 ps under ``fbc``. This run is its first step and closes no timing. The benches now hold their rules at any ``clk`` period, every period-dependent step takes the period of its grade, and a trial layout at 800 ps measures the gap. Main still builds release 1.2: at the default grade the synthesized netlist and every layout database came out byte for byte those of run 20.

Benches at any period
=====================

The design bench timed its ring reset and its release sweeps in ``clk`` cycles counted at 841.7 ps, and both benches started ``ring_clk`` 1.7 ns after time 0. At 0.8 ns the ring reset lasted 19.2 ns, below the four ``ring_clk`` cycles that the interface specification makes the minimum, the sweeps ran six phases where a ``ring_clk`` period holds 6.25 ``clk`` cycles, and rising edges of the two clocks met every 20 ns. Each count is now derived from the period, and the offset is chosen at the start of a run:

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 15 15

   * - Count
     - Before
     - Now
     - 0.8417 ns
     - 0.800 ns
   * - Ring reset timed in ``clk`` cycles
     - 24
     - ceil(4 x 5.0 ns / P)
     - 24 (20.2 ns)
     - 25 (20.0 ns)
   * - Release sweep phases, both sweeps
     - 6
     - ceil(5.0 ns / P)
     - 6
     - 7
   * - Release holds
     - 24
     - ceil(4 x 5.0 ns / P)
     - 24
     - 25
   * - Clock gating bench, reset phases
     - 6
     - ceil(5.0 ns / P)
     - 6
     - 7
   * - ``ring_clk`` offset, both benches
     - 1.7 ns
     - chosen from P
     - 1.700 ns
     - 1.725 ns

The simulator puts each half period on the 1 ps grid. At 800 ps the ``clk`` edges fall on multiples of 400 ps, and the offset is the one nearest 1.7 ns that keeps both clocks' edges, and the events a quarter period after them, apart. At 841.7 ps the half period is 421 ps, which shares no factor with ``ring_clk``'s 2,500 ps, so no offset keeps every falling ``clk`` edge apart from ``ring_clk``. 1.7 ns keeps the rising edges and the events timed from them apart, as before. Counts that were not derived from the period were read and kept: the sweep step counts (32, 30 and 24, the last just enough at 0.8 ns), the settle and landing waits, the watchdogs and the clock gating bench's quiet and stall lengths.

Two checks were added. The design bench judges every ring reset that it drives at its release: at least four rising ``ring_clk`` edges strictly inside it, and at least 20 ns for one timed in ``clk`` cycles. Both benches fail a run where a rising ``clk`` edge meets a ``ring_clk`` edge, or a falling one where an offset could have avoided it, and count the falling meetings where none could. Each run prints a summary line of both. ``make bench-period-faults`` (in ``make test``) puts one old value back in a copy of ``tb/`` and runs one test at 0.8 ns, which must fail with the check's own message:

.. code-block:: text

   ring_reset_clk_cycles  release run: ring reset held 19200 ps, timed in clk cycles, shorter than 4 ring_clk periods (20.0 ns)
   design_ring_phase      corner run:  clock edges: clk and ring_clk edges meet at 9200 ps (clk rising, ring_clk rising)
   wake_ring_phase        enable run:  the same message

Stimulus at 841.7 ps
--------------------

The 33 runs (the design bench's 12, the clock gating bench's 9 and the clock gate checker's bench's 12, with the core sleep checker) were run at 0.8417 ns from commit 41370d5 and from the new benches, and their logs compared with the ``Time:`` lines dropped. All 33 are equal except for the new summary lines, which were only added. The sign-off bench in Verilator at the default period passed 16 of 16. A later commit (b65eae7) gave both benches one function for the common divisor of the two half periods, and the 33 runs at each period then gave the same logs as before it, 66 of 66.

Runs at 0.800 ns
----------------

On the RTL, the design bench's 12 runs, the clock gating bench's 9 (``make wake-bench GRADE=fbc-1g25``) and the clock gate checker's bench's 12 all passed, and so did the design bench built as sign-off builds it, in Verilator, with ``+period_ns=0.8``. With the benches of commit 41370d5, nine of these runs failed at 0.8 ns, all on bench timing: the ``resets``, ``release`` and both ``raw_mode`` runs in each of the two design benches (``s_axis_tready 0 at the fourth clk edge after the resend``, where ``ring_clk`` met ``clk``) and the clock gating bench's ``resets``.

``signoff run signoff/fbc-1g25.toml --only design,bench,coverage`` (own ``--out``, commit 471508e):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
         note: lines: 100.0% by the design's own bench alone, which is what binds at a release
   figures: bench_pixels_per_cycle=1 ... bench_cycles=7711
   SIGNOFF PARTIAL fbc-1g25 (not signed off): 3 passed

On release 1.2's netlists at 0.800 ns (``GRADE=fbc-1g25``, commit f5f56c3): the four-state reset check passed on the RTL and the synthesized netlist, the seven-engine bench passed, and the core sleep checker's 42 runs on the synthesized and final netlists all passed.

The period per grade
====================

- The constraints take the core period in ps from ``CLK_PERIOD_PS``, a Tcl or environment variable, with 841.7 as the default. Each configuration sets it in the ``func`` mode.
- ``LAYOUT_GRADE`` (default ``fbc``) sets the period at which synthesis and every layout stage close, and its build folder: ``build`` for ``fbc``, ``build/fbc-1g25`` for the other. The period is part of every stage's key.
- ``GRADE`` selects the design file and period of the steps after layout: the views, which now hold a ``func`` SDC for each grade (``views/fbc-1g25_func.sdc``), the views check, whose clock table takes the period and which fails where the two sides were timed at different periods, the wake path report, the idle and sustained power runs (bench and power analysis at one period; the 21.997 mW bound applies at ``fbc``), and the own checks that run benches. ``make own-checks`` runs every grade's checks.
- ``signoff/fbc-1g25.toml`` includes ``signoff/fbc-1g25.limits.toml`` and names ``design-1g25.json``, whose ``clk`` is 0.800 ns. Everything else, shared with ``fbc``, is in ``signoff/fbc-common.toml``, whose build folder is a variable (``-D build=...``). ``make grade-designs`` holds ``design-1g25.json`` equal to ``design.json`` but for the period, and was seen failing on a copy with one bench run dropped. Both configurations validate.
- ``make releases`` gains release 1.2 from commit c695b2d.

With the new keys the default grade was built from scratch in a clean clone: the synthesized netlist, ``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``final.spef`` and ``8_placed.def`` are byte for byte those of run 20. On that build every committed view is unchanged, ``make views-check`` passes for both grades with the largest difference 0.78 ps at SS and 0.37 ps at FF, and the ``rebuilt`` check passes under both configurations.

Release 1.2's layout at both periods
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 841.7 ps
     - 800.0 ps
   * - Sign-off setup at SS
     - +25.1 ps (run 20)
     - -16.6 ps, 89 of 19,027 endpoints, -488.9 ps in all
   * - Sign-off hold at FF
     - +8.8 ps
     - +8.8 ps
   * - ``s_axis_tvalid`` to the core gate enables at SS
     - +143.2 ps
     - +101.5 ps
   * - Sustained power, standard cells
     - 21.620 mW
     - 22.747 mW
   * - Idle power and its share
     - 0.444 mW, 2.1%
     - 0.458 mW, 2.0%

The 800 ps setup figure is ``signoff run signoff/fbc-1g25.toml --only slack`` on run 20's layout (its worst path ``g_engine[2].u_engine.distance_a[2][7]`` to ``index_s[0]``). Power is ``make power-figures`` on the same layout.

Standard-cell leakage of release 1.2 (``make leakage``): 51.0 uW at TT (25 C) and 32.1 uW at FF (0 C), sequential 17.8 and 11.3, combinational 31.6 and 19.9, clock 1.6 and 0.9 uW. The FF library is characterized at 0 C, hence the lower figure. The macros add 902 uW at their one typical view.

A trial layout at 800 ps
========================

``make layout LAYOUT_GRADE=fbc-1g25`` ran the whole flow at 800.0 ps on the 1.2 floorplan, in ``build/fbc-1g25`` and in about three minutes. Synthesis gave 43,658 cells against 43,090 at 841.7 ps. The flow's own timing by stage:

.. code-block:: text

   placed, ideal clocks   setup WNS   -5.4 ps  TNS   -18.6 ps  5 failing endpoints
   tree                   setup WNS -151.5 ps  TNS  -456.0 ps  hold FF -23.5 ps   (before repair)
   repair                 setup WNS  +23.8 ps                   hold FF +10.0 ps
   global route           setup WNS  +13.7 ps                   hold FF +10.0 ps
   final                  setup WNS  +15.1 ps                   hold FF  +9.7 ps

Global routing ended with no overflow (18.6% of the tracks used, 94% in the tightest gcell). ``make layout-timing LAYOUT_GRADE=fbc-1g25``, which runs sign-off's ``slack``, ``clocks`` and ``electrical`` checks on that build under ``fbc-1g25``, passed all three: setup +17.6 ps at SS (``u_candidates.u_sram.u_macro/rd_out[40]`` to ``u_packer.b_data[28]``), hold +9.1 ps at FF, output setup +77.0 ps, port skew 8.9 ps, clock slew 28.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Trial, placed
     - Trial, final
   * - Cells (without taps and fill)
     - 48,225
     - 46,795
     - 48,744
   * - Utilization
     - 55.9%
     - 55.0%
     - 56.0%
   * - SLVT share
     - 10.1%
     - 10.2%
     - 9.9%
   * - Engine registers in their column (engines 0 to 4)
     - 98, 98, 93, 85, 81%
     - 98, 96, 95, 85, 73%
     - 98, 96, 95, 85, 73%
   * - Engine column density
     - 58 to 61%
     - 58 to 59%
     - 59 to 61%

Engine 4 keeps 73% of its registers in its column, three points above the floorplan rule's 70%.

The worst 400 endpoints
-----------------------

``make endpoint-classes`` times a stage at SS in ``func`` with the uncertainties and OCV derates of the constraints, and sorts its worst endpoints into the plan's classes. Release 1.2's layout at 800 ps shows the gap, and the trial shows what the flow's repair made of it:

.. code-block:: text

   Release 1.2 layout at 800 ps (final, flow's extraction): WNS -30.1 ps, TNS -1,451 ps, 152 failing endpoints
   class                         endpoints  failing  worst ps  TNS ps
   engine: distance to argmin    51         47       -30.1     -674.7
   engine: divider               126        13       -18.7     -80.9
   engine: centroid to distance  160        88       -18.4     -679.0
   engine: other                 20         4        -5.4      -16.6
   stores' macro pins            11         0        +0.7
   decision and packer           12         0        +3.1
   DPCM coder                    3          0        +11.5
   port paths                    17         0        +15.1

   Trial, placed (ideal clocks): WNS -5.4 ps, TNS -18.6 ps, 5 failing endpoints; the 400th at +57.5 ps
   engine: centroid to distance  153        5        -5.4      -18.6
   engine: distance to argmin    54         0        +16.8
   stores' macro pins            19         0        +18.1
   engine: divider               121        0        +21.9
   engine: other                 38         0        +27.9
   decision and packer           4          0        +31.8
   DPCM coder                    9          0        +33.7
   port paths                    1          0        +57.3

   Trial, final: WNS +15.1 ps, no failing endpoint; the 400th at +53.7 ps
   engine: centroid to distance  156        0        +15.1
   stores' macro pins            12         0        +16.4
   engine: distance to argmin    50         0        +17.6
   decision and packer           12         0        +17.7
   engine: divider               140        0        +24.3
   port paths                    4          0        +26.0
   engine: other                 24         0        +27.8
   DPCM coder                    2          0        +52.2

No path from an engine's SRAM to its registers is among the 400 worst at any stage. ``s_axis_tvalid`` reaches the core gate enables with +128.5 ps at SS on the trial (+101.5 ps on release 1.2's layout), far outside the list. The commonest paths are ``centroid`` to ``distance_a`` and ``word_p`` to ``distance_a`` (the distance adders), ``distance_a`` to ``select_s`` and ``index_s`` (the argmin tree), ``count`` and ``partial`` into the divider, ``u_candidates``'s read data into ``u_packer.b_data``, and ``m_axis_tready`` into the output registers.

Proposed fixes
--------------

By class, in the plan's order of levers. Nothing was changed in this run.

- Engine, centroid to distance, and distance to argmin: SLVT on the adder and comparator cones, then sizing by the repair with a setup margin of its own. The flow's repair closed both at 800 ps in the trial with the SLVT share at 9.9%. Both cones lie inside an engine's column, so placement is not the lever. An RTL change (a restructured compare tree, no added stage) only if a closure run misses here.
- Engine divider: the same as above. It had the most endpoints within 25 ps of critical (140 of 400).
- Stores' macro pins: the candidate store's read data to the packer is sign-off's worst setup path on the trial (+17.6 ps), and its timing rests on the macro's typical view with its larger derate. Lever: placement, a region for the packer's ``b_data`` registers at the store's pin edge, if a closure run needs it.
- Decision and packer (``a_data`` to ``b_data``): SLVT and sizing.
- Port paths (``m_axis_tready`` into the output registers, ``m_axis_tvalid`` out): the budgets are fixed, so these lose 41.7 ps. Sign-off's output setup on the trial is +77.0 ps. No change proposed.
- DPCM coder and ``s_axis_tvalid`` to the core gates: over 50 ps and 100 ps of slack, no change.

Power of the trial
------------------

``make power-figures LAYOUT_GRADE=fbc-1g25`` measured the trial layout at both periods:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 841.7 ps
     - 800.0 ps
   * - Sustained, standard cells
     - 21.753 mW (bound 21.997 mW)
     - 22.887 mW (no bound at this grade)
   * - Idle and its share
     - 0.480 mW, 2.2%
     - 0.496 mW, 2.2%

At 1.188 GHz the trial layout spends 0.133 mW more than release 1.2 and stays 0.244 mW inside the bound. Its standard-cell leakage is 48.3 uW at TT and 30.3 uW at FF.

Release 1.2 from its commit
===========================

``make release-1.2`` in a clone of commit 2d53377 exported commit c695b2d under ``build/releases/c695b2d`` and ran its own targets there, on an empty build folder:

.. code-block:: text

   make signoff   SIGNOFF PASS fbc: 30 passed; not applicable: lock, frozen, antenna, levels   (record 21 of 21, faults 18 of 18, every own check)
   make release   SIGNOFF FAIL fbc (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, antenna, levels
                  fail all: 83.333 % (at least 85), 25 of 30 caught ... [open: tool: at the release bars the design's own bench catches 25 of 30 ...]

These are run 20's verdicts at both bars. The lock check, which passed in run 20, has nothing to compare in an export and is not applicable, so each count is one lower. Releases 1.0 and 1.1 were not built again in this run (last in run 17).

Clean build
===========

A clean clone of commit b65eae7, with ``build/`` linked to an empty folder: ``make signoff`` took 75 minutes beside two other runs and ended ``SIGNOFF PASS fbc: 31 passed`` (``rebuilt`` 6 of 6, ``faults`` 18 of 18, ``record`` 21 of 21), then ``own-checks: every grade passed (fbc fbc-1g25)``. The synthesized netlist, ``final.odb``, ``final.def``, ``final.gds``, the picture and all eight views of run 20 came out byte for byte, and the new ``fbc-1g25_func.sdc`` has the sum fda160f6... The own checks of ``fbc`` gave run 20's figures (SLVT 10.1%, clock spread 25.7 ps, 17 chains and 624 shifts, idle 2.1%, sustained 21.620 mW, port timing within 0.78 ps); those of ``fbc-1g25`` passed the four-state reset check, the seven-engine bench, the core sleep checker's 42 netlist runs, idle 2.0% (sustained 22.747 mW, no bound) and the views check at 800 ps. ``.ci/run`` on a clean clone of the same commit with an empty ``HOME`` passed in 24 min 56 s, exit 0.

What failed on the way
======================

- The first choice of offset at 0.8 ns (1.75 ns) kept the clock edges apart but put ``ring_rst_n``, asserted a quarter ``ring_clk`` period after a ``clk`` edge, on a ``ring_clk`` edge. Verilator ordered that race the other way and the ``resets`` run failed in sign-off's simulator only. The offset rule now keeps the quarter-period events apart too.
- Verilator 5.046 multiplied ``$realtime`` in whole nanoseconds, so 4.21 ns read as 4,000 ps and the edge check failed falsely. The time is now read into a real variable first.
- The per-grade own checks were first run before the bench change was in: at 0.800 ns the seven-engine bench and the core sleep checker's netlist runs failed in ``resets``, ``release`` and ``raw_mode`` with ``s_axis_tready 0 at the fourth clk edge after the resend``. Moving the offset by 1 ps made them pass, which located the cause in the meeting edges. With the new benches all pass.
- The trial's first sign-off timing run was started from a clone that did not yet hold ``fbc-1g25.toml`` and stopped at once. Its second run used a scratch edit of the build paths, which the ``build`` variable and ``make layout-timing`` now replace.

Left open
=========

- At 841.7 ps some falling ``clk`` edges still meet ``ring_clk`` edges (81 in the ``resets`` run), which no offset on the 1 ps grid avoids. They are counted in each run's summary, and no bench event is timed from a falling edge.
- The design bench's ``ring_reset`` tasks hold the ring reset across four rising ``ring_clk`` edges, which is as short as 16.6 ns at 841.7 ps and 16.4 ns at 0.8 ns. The check judges edges for these and time only for those timed in ``clk`` cycles. Lengthening them would change the stimulus at 841.7 ps.
- Reset edges that meet a clock edge are not checked. Fixed sweep counts would run short below about 0.79 ns (``close_sweep_steps``) and 0.77 ns (``ring_sweep_steps``).
- Not run at 0.800 ns: the gate-level runs, mutants and power in sign-off (``fbc-1g25`` ran only ``design``, ``bench`` and ``coverage``). The faults check runs ``make wake-bench`` at the period of ``fbc`` under both configurations.
- The offset choice and the clock edge check are written out in both benches, since the design bench's file list is locked and cannot take a shared file.
- The trial is one layout with stock settings. Closure, the locked testbench, both record rows and the 1.3 views come in the next step.
