===============================
Run 01: first synthesis, sizing
===============================

The whole design was synthesized at SS with the unit hierarchy kept, once for each accepted engine count, to set ``NUM_ENGINES`` as the plan asks: the count whose total comes nearest the planned 47,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Unit
     - 5 engines
     - 6 engines
     - 7 engines
   * - ``fbc_engine`` (each)
     - 6,709
     - 6,675
     - 6,731
   * - ``fbc_packer``
     - 4,756
     - 4,690
     - 4,742
   * - ``fbc_decide``
     - 1,533
     - 1,534
     - 1,539
   * - ``fbc_ring``
     - 1,263
     - 1,263
     - 1,264
   * - ``fbc_input``
     - 1,168
     - 
     - 1,220
   * - ``fbc_output``
     - 944
     - 
     - 944
   * - ``fbc_dpcm``
     - 810
     - 
     - 808
   * - ``fbc_candidates``
     - 633
     - 
     - 633
   * - ``fbc_raw_store``
     - 539
     - 
     - 539
   * - total
     - 45,318
     - 51,872
     - 59,003

Blank cells were not recorded for six engines; the total was. The rest of the block is about 11,800 cells against the plan's 8,000, mostly in the packer (4,756 against 3,500: a 192-bit row buffer, the 96-bit index map, four pipeline stages and the bit accumulator) and the decision (1,533 against 300: its 16-slot table of DPCM widths and frame marks). An engine is about 6,700 cells against 6,500, with 1,290 flops.

Five engines come nearest 47,000 (45,318, 3.6% under), so ``NUM_ENGINES`` is 5 and the block has seven SRAM macros. Five engines still sustain one pixel per clock, since an engine finishes a block in 142 cycles from its first read and receives one block every 160 cycles.

Flat synthesis of the five-engine design, as the flow runs it, gives 44,522 cells with 9,182 flops and 6,274 um2 of cells (LVT 12.9%, RVT 79.5%, SLVT 7.6%), plus 4,181 um2 of macros by Liberty.
