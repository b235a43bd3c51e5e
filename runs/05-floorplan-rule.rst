=====================================================
Run 05: engines kept in their columns with five engines
=====================================================

The floorplan check found that with five engines in three columns the third column's north half, which has no engine, drew in the logic of engine 3 beside it. Only 47% of engine 3's registers sat in its own half column, and its regfile's pins faced away from its logic, since the logic's centre lay east of the regfile.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Registers in own column, worst engine
     - Placed setup WNS at SS
   * - Two engines a column (as for six)
     - engine 3, 47% of its half column
     - +7.0 ps
   * - One engine a column, 23 um wide
     - engine 1, 35%
     - not read
   * - Two a column, empty half kept free in global placement
     - engine 1, 69% (59% of its half column)
     - +13.6 ps
   * - The same, target density 0.65
     - engine 1, 71%
     - +5.5 ps

One engine a column made the columns so narrow that every engine spread into its neighbours, so it was dropped. Keeping the empty half free in global placement (a soft blockage, so taps and later buffers may still go there) brought engine 3 to 84%. The check now counts an engine's registers in its whole column, which is the plan's rule, and holds density per engine slot. Engine 1, on the west column's north half, spreads into the sparse west band; a target density of 0.65 kept it at 71%.

After routing, this layout reads setup +19.4 ps at SS and hold +9.3 ps at FF in the flow's own timing, with no overflow and no router violation.

The other floorplan faults found with five engines were mended in the same step: three east pins had been pushed out of the channel between the stores by the moves that keep pins off the straps, so the east pitch is now 0.192 um, and the check now leaves fill cells out of the utilization, follows clock inverters in the scan enable tree, and judges clock gating per net.
