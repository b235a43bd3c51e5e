===============================================
Run 27: first layout of the compact derivative
===============================================

The first full layout of main with the derivative's grade, ``fbc-compact`` at 841.7 ps: the folded RTL (run 25) on the slots plan of run 26, with global routing holding back less than in 1.4. It is commit f59fca0's ``make layout`` and ``make views``, built in an empty folder on the development machine; the clean clone of run 28 rebuilt it with the same ``final.def`` (``04dedf09...``), ``final.gds`` (``069cb26b...``) and views.

What changed
============

- ``Makefile``: one grade, ``fbc-compact``, for synthesis, layout and sign-off (``LAYOUT_GRADE``), so the layout closes at 841.7 ps, where 1.3 and 1.4 closed at 800.0 ps for their 1.25 GHz grade.
- ``flow/settings.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl``, ``flow/place.tcl``, ``flow/placed.tcl``: the compact outline and the slots plan with its fences (plan, section Floorplan; run 26).
- ``flow/spares.tcl``: a cluster's run is searched in the 200 nearest row pieces by distance across and along the rows, since the raw store's pin-edge cluster found no 10.7 um run among the 21 row pieces nearest in height, all of them beside a regfile.
- ``scripts/check_floorplan.py``: the 62.6% utilization, the stores' output channel and gap, each regfile's pin edge at its slot's middle, the shares and densities by slot. ``make test-checks`` shows each changed rule failing on a broken DEF (six new cases).

Stages
======

.. code-block:: text

   stage        time    setup (SS)   hold (FF)    notes
   6_place      28 s                              fences: 34,686 cells in 6 regions, 7,361 of them registers
   8_placed     35 s    -14.4 ps     +13.7 ps     ideal clocks; input stage to DPCM; drop 2.38% (placed estimate)
   9_cts        23 s    -195.8 ps    -23.9 ps     321 clock buffers, 259 at the leaves
   10_repair    55 s    +29.8 ps     +10.0 ps
   11_route     49 s    +24.2 ps     +10.0 ps     at global route; router 0 violations
   final        39 s    +28.4 ps     +9.8 ps      extracted, both corners

Global routing ended with two gcell edges over by one track each (M2 and M4), at the engines' result OR tree between slots 1, 2 and 4, and 1.9% of the die above 100% of what detailed routing fills; usage is 23% on M2, 28% on M3, 30% on M4, 15% on M5, 27% on M6 and 14% on M7, for 422,627 um of wire.

Final layout
============

.. code-block:: text

   utilization          65.9% (7,465 um2 of cells with taps, 4,283 um2 of macros), against 62.6% +- 5
   engine slots         100% of each engine's registers in its own slot; densities 66, 66, 67, 67, 67%
   cells                50,297, 7,372.1 um2
   clock tree (SS)      clk 8,996 sinks, 170.4 to 190.4 ps, spread 20.0 ps, port registers 10.1 ps
                        ring_clk 252 sinks, spread 4.4 ps
   spares               140 clusters, 144.9 um2 (2.02%), 37 flops (31 on gated core clocks,
                        6 on ring_clk), every register within 12.9 um of a cluster
   scan                 17 chains, 16 of 561 or 562 registers and one of 244
   floorplan check      passed

The picture of the routed layout is the README's. M6 carries the packer's reads of both stores over the raw store to the output channel, where most of the packer sits.

Open after this run
===================

- The chain heads and tails of the ``clk`` chains are ring slice registers in the west band, 49 to 225 um from their scan pins on the south edge (a note of the floorplan check, not a rule).
- Two gcell edges over at global route, which detailed routing clears.
