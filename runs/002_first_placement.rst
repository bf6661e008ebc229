First placement of every level
==============================

All three levels were taken through floorplan, power grid, global placement, scan swap and stitching, repair and a slow-corner report with 5% OCV and ideal clocks (``make place``). Three findings decided the flow and the RTL.

Bank decode path
----------------

With ``repair_design`` alone the bank missed by 99 ps on the SEC-DED decode path from the SRAM output register to the beat register. The decoder's syndrome compare fans out to 64 flip terms, and the unrepaired netlist kept the synthesis estimate's thin drivers. A ``repair_timing -setup`` step was added after ``repair_design``. The bank then met with 49.8 ps.

Repack port registers
---------------------

The repack partition first met with 17 ps, and its worst paths were the requester port registers against the 750 ps output budget of the partition. The placer had spread the port registers over the partition. A band 12 um tall along the north edge was reserved for the port logic, and the worst slack rose to 46 ps.

Constant tag bits
-----------------

The top's report stage stopped on eight unconstrained endpoints, such as ``req0_tag[2]``. Each port formed tag bits 3 and 2 from its own index, so they were constants, and the partition's timing view had no arc for them. The staging line now keeps all five slot bits (32 more flops), and every tag bit leaves a register.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Core (um)
     - Utilization
     - Placed cells
   * - ``rri_bank``
     - 49.8
     - 0
     - 3.3
     - 35.69 x 142.56
     - 59.4%
     - 7,554 and 10 SRAMs
   * - ``rri_repack``
     - 47.3
     - 0
     - 15.4
     - 103.68 x 162.54
     - 53.4%
     - 38,239
   * - ``rri``
     - 72.4
     - 0
     - 5.6
     - 105.84 x 500.04
     - 16.7%
     - 16,210

The credit loop of the repack partition had 415.7 ps of setup slack, against the 150 ps that stepping A1 needs. Clocks were ideal, so these figures are before the clock tree. The top was timed with the partitions' placed timing views, and every SRAM path rests on the macro's typical-only view with a 10% derate, so those figures are estimates.
