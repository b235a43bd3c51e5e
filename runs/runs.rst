====
Runs
====

Each row is a run that decided something. Setup is at SS and hold at FF, in the flow's own timing unless the row says sign-off. Area is the die.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 10 8 10 8 10 14

   * - Run
     - Design
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 5, 6 and 7 engines
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - cells 6,305 (5 engines)
   * - 02
     - 6 engines
     - global placement
     - -25.4
     - -25.4
     - +14.4
     - 
     - 
     - 24,307
   * - 03
     - 6 engines
     - GDS
     - +12.5
     - 0
     - +9.7
     - 0
     - 0 router
     - about 24,300
   * - 04
     - 5 engines
     - sign-off
     - +30.2 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 172 (M7.W.2)
     - 22,004
   * - 05
     - 5 engines, empty slot kept free
     - GDS
     - +19.4
     - 0
     - +9.3
     - 0
     - 0 router
     - 21,959
   * - 06
     - 5 engines, RTL freeze
     - sign-off
     - +24.7 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 judged
     - 21,959
   * - 10
     - 5 engines, root clock gates beside the clock pin
     - sign-off (timing, layout, decks)
     - +24.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 judged
     - 21,959
   * - 11
     - 5 engines, re-plans of the empty half column (none kept)
     - detailed route
     - +20.1 (global routes, lone fifth engine)
     - 0
     - +10.0
     - 0
     - 0 router
     - 21,959
   * - 13
     - 5 engines, mutant tests
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - 14
     - 5 engines, closure on a clean build
     - sign-off and release, SIGNOFF PASS
     - +24.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 judged
     - 21,959
   * - 15
     - release 1.1, trial ECO on run 14
     - sign-off without the function group
     - +24.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 judged
     - 21,959

   * - 16
     - release 1.1 and 1.0, clean build
     - sign-off and release of both, SIGNOFF PASS
     - +24.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 judged
     - 21,959

   * - 17
     - releases 1.0 and 1.1 from their release commit, clean build
     - sign-off and release of both, SIGNOFF PASS
     - +24.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 judged
     - 21,959

   * - 18
     - release 1.2, first two layouts
     - GDS
     - +15.1, +27.0
     - 0
     - +5.5, +8.9
     - 0
     - 0 router
     - 21,959

   * - 19
     - release 1.2, west band kept free, clean build
     - sign-off PASS; release bars fail on mutants
     - +25.1 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 judged
     - 21,959

   * - 20
     - release 1.2 with the core sleep checker, clean build
     - sign-off PASS; release bars fail on mutants, listed as open
     - +25.1 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 judged
     - 21,959

   * - 21
     - trial of the whole flow at 800 ps on the 1.2 floorplan (release 1.3, first step)
     - final; sign-off's slack, clocks and electrical pass under ``fbc-1g25``
     - +17.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0 (router)
     - 21,959

   * - 22
     - release 1.3: the 800 ps layout (run 21's trial, byte for byte) as main's one layout, signed off under ``fbc`` and ``fbc-1g25``
     - final; sign-off under both configurations
     - +59.3 (fbc), +17.6 (fbc-1g25)
     - 0
     - +9.1 (FF, both)
     - 0
     - 0 (router)
     - 21,959

   * - 23
     - release 1.4 in work: 141 spare clusters and 37 spare flops in the base, ``STOP_ON_ERROR`` as a metal-only ECO on 20 spares; base sustained power over its bound
     - final; base under ``fbc`` and ``fbc-1g25``, ECO under ``fbc-eco2``
     - +67.2 (fbc), +25.5 (fbc-1g25)
     - 0
     - +8.9 (FF, both)
     - 0
     - 0 (router)
     - 21,959
   * - 24
     - release 1.4: the base with 37 spare flops only at the units' own clusters and a 28 ps tree bound, and ``STOP_ON_ERROR`` as a metal-only ECO on 20 spares, on a clean clone
     - final; base under ``fbc`` and ``fbc-1g25``, ECO under ``fbc-eco2`` and ``fbc-1g25-eco2``
     - +62.9 (fbc), +21.2 (fbc-1g25), sign-off; ECO +62.9, +21.2
     - 0
     - +4.8 (FF, base), +5.5 (FF, ECO), sign-off
     - 0
     - 0 (router)
     - 21,959
   * - 25
     - release 1.5 source: ``STOP_ON_ERROR`` folded into ``rtl/`` and ``tb/``, byte for byte 1.4's patched copy
     - bench; ``lock``, ``design``, ``bench``, ``coverage`` and ``faults`` under ``fbc-compact``
     - 
     - 
     - 
     - 
     - 
     - 
   * - 26
     - release 1.5 floorplan trials: three columns against five slots with fences, on the compact outline
     - final, both plans
     - +20.1 (columns), +28.4 (slots)
     - 0
     - +9.7, +9.8
     - 1, 2
     - 0 (router)
     - 19,036
   * - 27
     - release 1.5: first layout of the derivative, ``fbc-compact`` at 841.7 ps, slots plan
     - final
     - +28.4
     - 0
     - +9.8
     - 2
     - 0 (router)
     - 19,036
   * - 28
     - release 1.5: the derivative on a clean clone of f59fca0, sign-off under ``fbc-compact``, own checks and release bars
     - final; sign-off
     - +36.6, sign-off
     - 0
     - +9.7 (FF), sign-off
     - 2
     - 0 (router)
     - 19,036
   * - 29
     - release 1.4 rebuilt from 88a3895 by ``make release-1.4``: four steps side by side, out of memory
     - release bars of base (both grades) and ECO (1.25 GHz); sign-offs not reached
     - 
     - 
     - 
     - 
     - 
     - 21,959
   * - 30
     - repair of the held frame start, ``SIZE_ERROR``, the reset loads and the ring reset bound (e56fa2f), laid out once on the derivative's floorplan and settings
     - final; sign-off
     - +17.0 (+29.9 sign-off)
     - 0
     - +9.9 (FF)
     - 5
     - 0 (router)
     - 19,036
   * - 31
     - release 1.6 on a clean clone of 1e84fb6: ``make signoff`` with the record, own checks and release bars
     - final; sign-off
     - +29.9, sign-off
     - 0
     - +9.8 (FF), sign-off
     - 5
     - 0 (router)
     - 19,036

The records of runs 01 to 05 and 07 to 31 are in this folder, and run 06 is summarized in ``06-freeze-signoff.rst``. ``signoff.csv`` holds the sign-off command's own record of run 31 for the derivative (name ``fbc-compact``), of run 24 for the 1.4 base under both configurations (``fbc``, ``fbc-1g25``) and for its ECO (``fbc-eco2``, ``fbc-1g25-eco2``), kept for reference since those configurations are built from 1.4's commit, and of run 16 for release 1.1 (``fbc-eco1``). Runs 08, 09 and 12 changed no layout: they measured idle power on known activity, wrote and checked the hand-off views, and showed each own check failing on a broken input.
