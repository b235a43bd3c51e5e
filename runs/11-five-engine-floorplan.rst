==================================================
Run 11: re-planning the floorplan for five engines
==================================================

The floorplan was drawn for six engines, two a column. With five, the third column's north half (37.8 x 57.2 um, about a tenth of the core) holds no engine and global placement keeps out of it, as run 05 set up. We tried to hand that area to the logic instead, and kept the run 05 plan because no re-plan did better.

The packer reads 192 bits from the raw store and 256 bits from the candidate store, both from their west edges, so it belongs in the strip between the engines and the two stores. An engine meets the rest of the block only through the pixel bus (about 45 bits) and the 64-bit result bus. How compact an engine stays therefore counts for more than where it sits. These plans were tried:

- Lone fifth engine: the fifth engine alone over the full height of the third column, with its regfile at mid-height on the column's east side and no keep-out. The column was as wide as the others, three quarters as wide, or half as wide (the same area for every engine).
- Lone first engine: the first engine alone in the west column and pairs in the other two, at full and three-quarter width.
- Packer slot: the packer and decision registers held in the free half by an inclusive region, and the east band narrowed from 55 to 48.4 um. At 40 um the row piece between the fifth regfile and the raw store's halo was 5.7 um wide, too short for a tap.

Each plan was made by temporary edits of ``flow/macros.tcl`` and the floorplan check, placed, and taken through the clock tree, repair on global routes and detailed routing with four threads. At the flow's placement density of 0.65:

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 10 10 10 10

   * - Plan
     - Placed setup WNS (ps)
     - Worst engine, registers in own column
     - Slot density
     - Placed HPWL (mm)
     - Overflow of the first global routes (tracks)
     - Routed wire (mm)
     - Setup on global routes after repair (ps)
   * - Run 05, empty half kept free
     - +5.5
     - engine 1, 71%
     - 52 to 55%
     - 238.8
     - 754
     - 276.1
     - +14.1
   * - Lone fifth engine, full width
     - +7.7
     - engine 2, 45%
     - 46 to 56%
     - 233.5
     - 790
     - 270.7
     - +20.1
   * - Lone fifth engine, 3/4 width
     - +13.8
     - engine 2, 65%
     - 43 to 56%
     - 234.6
     - 725
     - 276.8
     - +14.2
   * - Lone fifth engine, half width
     - -30.8
     - engine 4, 56%
     - 39 to 56%
     - 234.4
     - 973
     - 278.5
     - +29.2
   * - Lone first engine, full width
     - +9.5
     - engine 1, 46%
     - 44 to 54%
     - 233.3
     - 660
     - 274.5
     - +20.4
   * - Lone first engine, 3/4 width
     - +11.3
     - engine 0, 47%
     - 45 to 55%
     - 232.0
     - 637
     - 275.1
     - +14.5
   * - Packer slot
     - -0.6
     - engine 3, 45%
     - 51 to 56%
     - 239.8
     - 1,177
     - 278.4
     - +14.1

Every run converged to no overflow and routed with no violation. To see how much of this is noise, the run 05 plan and the lone engines were also placed at densities of 0.60 and 0.70:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Plan
     - Density
     - Placed setup WNS (ps)
     - Worst engine, own column
     - Overflow of the first global routes (tracks)
     - Routed wire (mm)
   * - Run 05, empty half kept free
     - 0.60
     - +13.6
     - 69%
     - 811
     - 281.3
   * - Run 05, empty half kept free
     - 0.70
     - +10.5
     - 74%
     - 1,126
     - 269.9
   * - Lone fifth engine, full width
     - 0.60
     - -17.5
     - 46%
     - 1,490
     - 282.3
   * - Lone fifth engine, full width
     - 0.70
     - +9.4
     - 61%
     - 815
     - 270.4
   * - Lone fifth engine, 3/4 width
     - 0.60
     - stopped on supply drop
     -
     -
     -
   * - Lone fifth engine, 3/4 width
     - 0.70
     - +1.5
     - 51%
     - 1,099
     - 274.3
   * - Lone fifth engine, half width
     - 0.60
     - +8.9
     - 55%
     - 852
     - 287.2
   * - Lone fifth engine, half width
     - 0.70
     - stopped on supply drop
     -
     -
     -
   * - Lone first engine, full width
     - 0.70
     - -23.1
     - 44%
     - 890
     - 267.0
   * - Lone first engine, 3/4 width
     - 0.70
     - -7.4
     - 45%
     - 585
     - 267.8

What the runs show:

- The empty area moves but does not go away. Cells and macros take 54.8% of the core and placement spreads the cells to a density of about 0.65, so about a sixth of the core stays empty in every plan. Without the keep-out it gathers in the corners: both west corners and the north-east corner of the third column in the pictures of the lone fifth engine.
- Every re-plan let at least one engine keep fewer than 70% of its registers in its own column (44 to 65%), which the floorplan check fails. The run 05 plan kept 69 to 74% over the three densities. With the lone column at full width the neighbouring engine 2 spread into it, and at half width the lone engine spread out of it.
- Placed setup gave no gain. The run 05 plan placed at +5.5 to +13.6 ps over the three densities and the re-plans at -30.8 to +13.8 ps.
- Routed wire was 270 to 281 mm for the run 05 plan and 267 to 287 mm for the re-plans. The lone engines came out up to 2% shorter at the same density.
- The lone first engine overflowed its first global routes least (585 to 890 tracks, against 754 to 1,126) and the packer slot most (1,177). All converged to no overflow.
- After repair on global routes four re-plan runs read +20.1 to +29.2 ps and the other eight +13.8 to +15.6 ps, against +14.1 to +19.7 ps for the run 05 plan. The best of them come with engines spread beyond their columns, which the check fails, so none was taken to GDS.
- A regfile at mid-height on the east side of the third column cuts the rails at the mouth of the east band. The packer's clock gate twice landed in the 4.4 um stub of rail between that regfile's halo and the next core M5 strap, and placement stopped over the 3% limit. The run 05 plan reads 2.05 to 2.08%.
- The packer slot gave the most overflow, a raw-store bus of 40 to 60 um, and engine 3 at 45%.

Lines from the reports:

.. code-block:: text

   lone fifth engine, full width, 0.65 (floorplan check on the placed DEF)
   FAIL  columns    share of each engine's registers in its own column: 0: 67%, 1: 73%, 2: 45%, 3: 94%, 4: 92% (at least 70%)
   FAIL  macros     engine 2 regfile pins face west, its 1390 named cells centre at x = 90.6 um

   lone fifth engine, 3/4 width, 0.60 (placed supply drop)
   VDD  19.5 mV (3.09% of 0.63 V) at u_packer_gate.u_icg VDD M1 128.2770 66.6900

   run 05 plan, 0.65 (floorplan check on the placed DEF)
   PASS  columns    share of each engine's registers in its own column: 0: 78%, 1: 71%, 2: 91%, 3: 88%, 4: 74% (at least 70%)
   PASS  columns    placed density of each engine's slot in its column: 0: 53%, 1: 54%, 2: 54%, 3: 55%, 4: 52% (at most 70%)

The floorplan scripts, the settings' values and the floorplan check stay as they were, and the settings and the plan now say why. The run 05 layout was built again to GDS with four threads and gave the same figures as before: placed setup +5.5 ps, final setup +19.4 ps at SS and hold +9.3 ps at FF, no router violation, and the floorplan check passed on the final DEF. The sign-off command was not run again, since the layout did not change. The edits that made the re-plans are not kept.
