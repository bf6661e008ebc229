Routing the partitions
======================

Both partitions were taken from placement through the clock tree, global and detailed routing, fill and GDS (``make gds-rri_bank``, ``make gds-rri_repack``), and each had a whole sign-off run (``signoff run signoff/LEVEL.toml``). Five findings decided the flow.

Hold at the fast corner
-----------------------

In the bank, hold repair stopped at its buffer limit (RSZ-0508 at 1,702 buffers) with a worst hold slack of -34.8 ps on port and scan paths. A buffer gives only about 10 ps at the fast corner. The kit's delay cells (HB1 to HB4), which the flow bars with the other weak cells, are now freed for hold repair alone, and the buffer limit is 40% of the cells. Hold then closed with 1,151 buffers.

Stacked SRAMs
-------------

The router left eight M4 spacing markers between stacked macros, which stood 0.032 um apart against the 0.072 um wide-metal rule. The stack pitch went from 28.032 to 28.08 um, and routing closed with no violation.

Extraction
----------

The timer ignored the extracted wires until they were written and read back as SPEF, so the first post-route figures were those of placement. Extraction now goes through a SPEF, and the constraints are read again after it, as sign-off does.

Scan enable
-----------

The repack partition's first sign-off run failed ``slew/func/SS`` on 11 pins, the worst at a clock gate's test enable (364 ps against 320 ps). ``scan_en`` is held by case analysis, so the flow's repair never saw its slew. The post-route repair now lifts the case analysis for that net. The bank's first run failed ``port_buffers`` on ``scan_out``, and every ``scan_out`` port now has its own buffer.

Port band routing
-----------------

The repack partition's detailed route stopped with 32 violations after 25 rounds, all at the foot of the north port band and mostly on ``req1_data`` nets, and extraction then refused the layout (RCX-0577). The placer had left the requester port buffers 14 um below their pins. Padding the band's cells by one site left 25 violations. Moving each port buffer next to its pin routed with none.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - ``rri_bank``
     - ``rri_repack``
   * - Setup WNS at SS
     - +47.8 ps
     - +2.1 ps
   * - Hold WNS at FF
     - +13.0 ps
     - +8.7 ps
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Cells, cell area
     - 9,017, 1,186 um2
     - 58,464, 10,625 um2
   * - Clock slew at TT, port skew, clock skew
     - 30.2, 9.3, 15.1 ps
     - 32.9, 12.5, 39.5 ps
   * - Static IR drop
     - 0.72%
     - 0.68%

Open after this run: the bank's gate-level runs from a random start stopped at the first clock edge on the SRAM model's row-collision check and on an assertion, before the reset had acted (both now held off until the power-on reset); ``record`` needs a committed row in ``runs/signoff.csv``. In the repack partition the scan chains, stitched by location, cross the 64 gated clock branches, and hold repair at the fast corner costs about 14,000 buffers (+18% of cell area). Ordering the chains by clock gate cut that to 1,128 buffers but lost 84 ps of setup at global route, so it was not kept. The repack partition's setup margin is 2.1 ps on the requester output ports, and the credit loop's 150 ps reserve was not measured after routing.
