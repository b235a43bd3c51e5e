=====================================================
Run 26: floorplan trials of the compact derivative
=====================================================

The derivative's core is 168.48 x 105.84 um (plan, section Floorplan), so the standard part's three columns of 37.8 um with an empty north half and a free west band no longer fit. We tried two arrangements on the folded netlist at 841.7 ps, first at placement and then through the whole flow, since a layout takes about four minutes here. Both keep the stores stacked 15.12 um from the east edge, so the output stage has a channel of its own beside its pins, and both keep the 1.4 halos, pin channels and placement density (0.65).

- Slots: a south row of three engine slots and a north row of two, of about the same area, with a packer band between the slots and the stores' pin edges. This is the plan that was chosen.
- Columns: three columns of two engines halved at mid-height, as in the standard part, with the third column's north half given to the units between the engines and the stores, so that no slot stands empty.

Slots, step by step
===================

Each step changed one thing, for the cause shown in the reports before it. Shares are each engine's registers in its own slot, the floorplan check's locality rule, after placement.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Step
     - Shares (%)
     - Reading
   * - Regfile at the slot's east side, no fences
     - 91, 92, 70, 92, 54
     - engine 4 spills 31% into the packer band and 14% into slot 2; placed setup +6.7 ps
   * - Slots widened by 5.4 um, band narrowed
     - 67, 66, 74, 66, 59
     - the engines' logic centres on the regfile's pins, so each cloud sat half a slot east of its slot
   * - Ring pins moved west
     - (stopped)
     - placed drop 4.8% at the units' clock gates: the M5 strap pair beside regfile 4 fell in its grid's halo and left a 5 um rail end; the M5 offset went from 0.3 to 1.1 um (2.4% after)
   * - Regfile pin edge at the slot's middle
     - 77, 77, 72, 46, 51
     - the south engines hold; the north engines are pushed east by the ring slice and the output stage's ring registers
   * - Engines as fences in global placement
     - 92, 86, 85, 93, 89
     - placed setup +6.9 ps; the input stage and DPCM coder settle in the output channel, 150 um from the pixel pins
   * - West band fence for input and DPCM, lifted before the placed stage
     - 69, 66, 25, 77, 64
     - the placed stage's incremental placement moved engine 2 into the band and the packer into the engine slots
   * - Fences kept through the placed stage
     - 100 (all)
     - packer -278 ps: fences took the packer's own logic, which the input stage reached first through nets with no register
   * - Free units' registers claim their own cells
     - 100 (all)
     - one path left, ring slice to the input stage's tile arithmetic, -232 ps across the die
   * - Ring slice in the west band, ring pins over it
     - 100 (all)
     - placed setup -14.4 ps (input to DPCM), slot densities 65%; chosen for layout
   * - Global routing holding back less (M2 0.45, M4-M7 0.1)
     - 100 (all)
     - overflow from 26 to 2 gcell edges, one track each, at the engines' result OR tree between slots 1, 2 and 4

Two further tries on the chosen plan made routing worse and were dropped: a 6.48 um pin channel on every macro (overflow 25, wire length 441,754 um against 423,480) and a fence holding the packer in the packer band (overflow 82, 2.1% of the die over 100%).

Both arrangements through the flow
==================================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (flow's own timing)
     - Columns
     - Slots, 1.4 routing
     - Slots, chosen
   * - Placed setup (ideal clocks)
     - -0.3 ps, candidate store to ``u_packer.b_data``
     - -14.4 ps, input stage to DPCM
     - -14.4 ps
   * - Setup at global route (SS)
     - +15.2 ps
     - +24.8 ps
     - +24.2 ps
   * - Final setup (SS) / hold (FF)
     - +20.1 / +9.7 ps
     - +31.1 / +9.5 ps
     - +28.4 / +9.8 ps
   * - Global route overflow
     - 1 gcell edge
     - 26 gcell edges
     - 2 gcell edges
   * - Wire length (global route)
     - 406,770 um
     - 423,480 um
     - 422,627 um
   * - Router violations
     - 0
     - 0
     - 0
   * - clk spread at SS
     - 22.7 ps
     - 20.3 ps
     - 20.0 ps
   * - Engine shares in own slot
     - 69, 72, 63, 45, 63%: fails the rule
     - 100% each
     - 100% each
   * - Utilization (final)
     - 65.9%
     - 65.9%
     - 65.9%

The columns plan routes a little more easily and wires 4% less, but without fences one engine keeps 45% of its registers in its slot, and setup is 8 ps lower. With fences it has no room: the third column's north half takes about 2,000 um2 for units that need a third of that, which leaves four engines in slots of 1,680 um2, at 78% density over the 70% rule. The slots plan meets every floorplan rule with margin, so we chose it.

.. image:: ../doc/images/trial-columns.png
   :width: 45%

.. image:: ../doc/images/trial-slots.png
   :width: 45%

The pictures are the placed columns plan (left) and the placed slots plan (right). The slots plan leaves the north-west and south-west corners of the west band almost empty and the output channel's ends sparse; the columns plan fills the third column's north half with the units and part of engine 3.

Not tried
=========

- Stores side by side with their pin edges facing a packer between them, which would need the fifth engine under the stores.
- Stores mirrored to face the output channel: the write data of both stores would then cross the gap between them instead of the read data.
- A fence for the candidate buffer and decision in the packer band.
