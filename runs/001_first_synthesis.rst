First synthesis count
=====================

Every level was synthesized at full size with SLOTS = 32, at the slow corner, with RVT, LVT and SLVT cells offered and every RTL register kept (``make synth``). The counts include the SRAMs of the bank as cells and exclude the partitions at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Planned cells (requirements)
     - Planned cells (limits)
   * - ``rri_bank``
     - 5,497
     - 1,383
     - 3,092 (2,293 of it the ten SRAMs)
     - 20,000
     - 40,000
   * - ``rri_repack``
     - 30,495
     - 18,966
     - 6,832
     - 21,000
     - 42,000
   * - ``rri`` (own logic)
     - 4,015
     - 1,414
     - 650
     - 10,000
     - 20,000

SLOTS stays at 32. It is the largest legal value, and the bank is already below its estimate at 32, so a smaller SLOTS would only move it further off. Nothing was added or removed to reach a planned size.

Causes of the differences:

- The bank holds about 1,400 flops of function (input register, 32 arrival masks and ready bits, scheduler, SRAM output and beat registers) and four decoders. The estimate of 20,000 cells does not follow from its function, which gives 5,000 to 6,000 cells.
- The repack partition is larger than the requirements' estimate because it stages one line for every bank and requester pair (sixteen lines of 1,032 bits), where the architecture plan had eight. The crossbar adds about ten cells for each of the 1,024 output data bits.
- The top's own logic is smaller than estimated. Most of its placed cells are later buffers on the spine nets.

The locked limit files give each level twice the requirements' estimate. Both the requirements' and the limits' figures are kept in the specification, and the size check of the sign-off command (synthesized cells at most 1.5 times the limit) is met at every level.
