================================================
Run 09: hand-off views and the two-plane check
================================================

We wrote the hand-off views from the final database of the current flow (five engines, the outline fixed at RTL freeze), committed the abstract, both timing models and both SDCs in ``views/``, and held them to the layout and to the block's own timing. ``make views`` writes each timing model and each mode's constraints in a session of its own, at four threads.

Faults in the views
===================

- The abstract blocked every layer over the whole block, M9 included. M9 holds nothing but the VDD and VSS straps that are the supply pins, so that blockage would have kept the SoC's M9 grid off the block between them. The generator now drops the blockage on the supply pin layer. M1 to M8 stay closed, since M8 carries the block's own straps.
- Every view began with a line that named the writer's program and build. That line is now replaced by one naming ``make views``, so that a view changes only with the design.
- The GDS carried the time at which it was written, so that no two builds could give the same file. It is now written without dates.
- Each layout session set eight threads, whatever its command line asked. The count is now four in every stage and view session. A build at four threads gave the same DEF, netlist and SPEF as the earlier one at eight.
- Only the functional SDC was written, and without port drivers, since it came from the session of the slow timing model. Both modes are now written, each in its own session, as sign-off reads them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Before
     - After
   * - M9 in the abstract
     - blocked over the whole block
     - supply straps only
   * - First line of each view
     - the writer's program and build
     - ``make views``
   * - GDS of two builds
     - differ in the header dates
     - equal
   * - Constraints
     - ``fbc.sdc``, functional, without drivers
     - ``fbc_func.sdc`` and ``fbc_shift.sdc``, with drivers
   * - Threads a layout session
     - 8
     - 4

Repeatability
=============

Two builds of commit 899db8a from empty folders, from synthesis to the views, each as ``make views SYNTH_DIR=build/repeat/X/synth PNR_DIR=build/repeat/X/pnr VIEW_DIR=build/repeat/X/views`` at four threads, gave equal files, and the same as ``build/views``. Each build took about 95 s. ``make views`` writes these sums into ``build/views/SHA256SUMS``, and gave the same ones again after the stamp change of commit cda1d71.

.. code-block:: text

   becdda0018a63b3c21e0cdd5618d45a7a9ac2646445e60d6ecb1b7f8b8bec118  fbc.gds
   3cb3d6a27b28545de74be1914debfa6f76253a4c4e2c053368dc70937aaa3fcb  fbc.v
   a998cf2aaa171bb539f646c37fdf259fb6f4296bb4879a1141a240c14ac8aabb  fbc.spef
   e17ac9a733dbfa686cd55a3082dd175d693026fbf843373fecb0f54a6e379f12  fbc.lef
   df66cb06cf8a179265cf19076b6abb55f1be3e4577b171eb273f2add83f56241  fbc_slow.lib
   4d13b2b93b85022815f6a8c930b12d64ced0cac4c62d8764f67a8d354e7fc8be  fbc_fast.lib
   e0bb38d0676c3903e6eef9c8eaa46b2e2ef020cd35e97c5f50a56fd378a2c3f2  fbc_func.sdc
   8321c1dda64f1d6e3c44966193bb1c78068c5ad669dd6d7e0aea037b17a13908  fbc_shift.sdc

The final databases of both builds were equal as well. ``signoff run --only rebuilt`` passed 5 of 5 items on the committed views.

Abstract against the layout
===========================

``scripts/check_lef.py`` compares the committed abstract with the final DEF:

.. code-block:: text

   views/fbc.lef: 184.842 x 118.800 um, 243 signal pins, 2 supply pins
   LEF CHECK PASS: size, pins, layers and blockages agree with build/pnr/final.def

Every signal pin has the DEF's layer and shape and reaches the boundary, VDD and VSS lie on their 16 and 17 M9 straps alone, M1 to M8 are blocked over the whole block, and M9 carries no blockage.

Timing models in a two-plane top
================================

The SoC top (``tests/cases/views/soc_top.v``, written by ``make views-soc-top`` from the abstract) holds two instances of the macro, ``u_plane0`` and ``u_plane1``. They share the clocks, the resets and the scan controls, and each of their other ports is a top-level port. A session reads the technology LEF, the abstract and one corner's model, with clocks at the top's ports (25 ps setup and 8 ps hold uncertainty), the SoC's 5% OCV, the functional case analysis, the loads of the block's constraints and the neighbours' budgets: 320 ps on the pixel stream, 420 ps on the compressed stream and 2,250 ps on the ring ports, from the clock edge at the macro's clock pin, with a minimum of 0.

The flat timing reads the final netlist and SPEF at the same corner, with the block's functional constraints without drivers, as the models were written, and the same budgets in place of the block's own, which count from the mean clock arrival at the port registers. Each figure is compared port by port, in both planes, for the 195 budgeted ports that are timed (the X byte of the pixel is unread).

.. list-table::
   :header-rows: 1
   :widths: 8 16 24 16 9 9 18

   * - Corner
     - Ports
     - Figure
     - Binding port
     - Flat (ps)
     - Model (ps)
     - Largest difference (ps)
   * - SS
     - ``s_axis_*`` in
     - setup time
     - ``s_axis_tuser[0]``
     - 192.77
     - 192.77
     - 0.00
   * - SS
     - ``s_axis_*`` in
     - hold time
     - ``s_axis_tdata[20]``
     - 106.87
     - 106.87
     - 0.00
   * - SS
     - ``s_axis_tready``
     - clock-to-output, latest
     - ``s_axis_tready``
     - 501.02
     - 501.54
     - +0.52
   * - SS
     - ``s_axis_tready``
     - clock-to-output, earliest
     - ``s_axis_tready``
     - 373.89
     - 373.66
     - -0.23
   * - SS
     - ``m_axis_tready``
     - setup, hold time
     - ``m_axis_tready``
     - 144.96, 77.23
     - 144.96, 77.23
     - 0.00
   * - SS
     - ``m_axis_*`` out
     - clock-to-output, latest
     - ``m_axis_tvalid``
     - 420.70
     - 421.10
     - +0.45 (``m_axis_tdata[60]``)
   * - SS
     - ``m_axis_*`` out
     - clock-to-output, earliest
     - ``m_axis_tdata[21]``
     - 278.50
     - 278.32
     - -0.25 (``m_axis_tdata[1]``)
   * - SS
     - ``ring_*`` in
     - setup, hold time
     - ``ring_in_data[39]``, ``[35]``
     - 897.38, 14.52
     - 897.39, 14.52
     - +0.08, 0.00
   * - SS
     - ``ring_*`` out
     - clock-to-output, latest, earliest
     - ``ring_in_ready``, ``ring_out_data[33]``
     - 340.05, 188.19
     - 340.15, 188.15
     - +0.31, -0.19
   * - FF
     - ``s_axis_*`` in
     - setup, hold time
     - ``s_axis_tuser[0]``, ``s_axis_tdata[12]``
     - 101.41, 70.02
     - 101.41, 70.02
     - 0.00
   * - FF
     - ``s_axis_tready``
     - clock-to-output, latest, earliest
     - ``s_axis_tready``
     - 285.02, 199.73
     - 285.28, 199.65
     - +0.26, -0.08
   * - FF
     - ``m_axis_tready``
     - setup, hold time
     - ``m_axis_tready``
     - 60.79, 51.21
     - 60.79, 51.21
     - 0.00
   * - FF
     - ``m_axis_*`` out
     - clock-to-output, latest, earliest
     - ``m_axis_tvalid``, ``m_axis_tdata[21]``
     - 236.00, 154.57
     - 236.23, 154.48
     - +0.27, -0.14
   * - FF
     - ``ring_*`` in
     - setup, hold time
     - ``ring_in_data[39]``, ``[16]``
     - 422.93, 16.79
     - 422.96, 16.79
     - +0.07, 0.00
   * - FF
     - ``ring_*`` out
     - clock-to-output, latest, earliest
     - ``ring_in_ready``, ``ring_out_data[33]``
     - 169.81, 99.85
     - 170.00, 99.85
     - +0.20, -0.01

The worst difference is 0.52 ps, at the latest clock-to-output of ``s_axis_tready`` at SS. Both planes give the same figures, and the check passes at its tolerance of 2 ps:

.. code-block:: text

   LEF CHECK PASS: size, pins, layers and blockages agree with build/pnr/final.def
   PORT TIMING PASS at slow: 195 timed ports of both planes within 2.0 ps
   PORT TIMING PASS at fast: 195 timed ports of both planes within 2.0 ps

What differs and why
--------------------

- Our first comparison set no OCV at the top. The models' clock-to-output was then up to 23.4 ps early at SS (``s_axis_tready``, 477.66 against 501.02 ps) and their earliest clock-to-output 19.4 ps late (393.32 against 373.89 ps), which is 5% either way. The models' setup and hold arcs carry the block's derate, and their clock-to-output arcs carry none, so they take the derate of the SoC. With the SoC's 5% set at the top, as its sign-off will set it, the outputs agree within 0.52 ps.
- Setup and hold times agree to the hundredth, because the ports are driven with zero slew, which is a point of the models' tables. The outputs' loads of 3, 5 and 10 fF fall between the tables' load points, so the models interpolate there, which we take to be the remaining fraction of a picosecond.
- The models time ``scan_out`` in functional mode, where the block's constraints make it a false path, because the model writer leaves out exceptions that name an end point. The models are tighter than the block there, and these ports are not compared. Neither are the resets, the scan inputs and the clocks.

Clock arrival at the neighbours
-------------------------------

The figures count from the clock edge at the macro's clock pin, while the budgets count from the mean clock arrival at the port registers. With the neighbours clocked at the macro's clock pin, hold at the pixel inputs would miss by 115 ps at SS. The check also gives the window of clock arrival at the neighbours, after the macro's clock pin, in which every budget holds. The models' own clock tree paths, from the earliest to the latest register, lie inside it at SS and, but for 0.01 ps, at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 14 28 28 14

   * - Clock
     - Corner
     - Window, model (ps)
     - Window, flat (ps)
     - Model's clock tree path (ps)
   * - ``clk``
     - SS
     - 114.87 to 251.74
     - 114.87 to 251.74
     - 124.7 to 182.8
   * - ``clk``
     - FF
     - 78.02 to 146.48
     - 78.02 to 146.57
     - 78.0 to 113.3
   * - ``ring_clk``
     - SS
     - 22.52 to 180.15
     - 22.52 to 180.19
     - 54.1 to 61.5
   * - ``ring_clk``
     - FF
     - 24.79 to 91.85
     - 24.79 to 91.85
     - 34.3 to 39.2

At FF the earliest register of the macro is clocked 78.0 ps after the clock pin, which is the lower end of the ``clk`` window, so a neighbour clocked as early as that register meets hold on the pixel inputs with nothing to spare. The SoC tree should aim at the macro's insertion delay, not at its earliest register.

Seen failing
============

- An abstract with ``ring_in_valid`` moved one track (0.192 um) east: ``LEF CHECK FAIL: 1 differences``, naming the pin and both shapes.
- A slow model whose late clock-to-output table of ``m_axis_tlast`` was raised by 5 ps: ``PORT TIMING FAIL at slow: 4 figures differ by more than 2.0 ps`` (setup slack and latest clock-to-output of that port in both planes, 5.43 ps apart), while FF passed.
- A view folder without the abstract, and one with the abstract but no models: both stop the check with the missing file named.

Not checked
===========

- The abstract is compared with the DEF, not with the GDS streamed from it. Sign-off's own checks cover the GDS.
- The top has ideal clocks and no wires. No SoC clock tree was built, so the window above is what such a tree must meet, not a result.
- The netlist and SPEF are checked only for repeatability.
- On this branch the sign-off command ran only ``--only rebuilt``. No whole sign-off run was made.
- The views are of the current layout. The clock gate and floorplan work will change it, and ``make views-commit`` must be run again on the final database, and this check with it. Figures that rest on the SRAM views are estimates.
