011 Stepping B0: port leaves
============================

Stepping B0's second record run, ``make signoff-b0 RECORD=--record``, ran in a clean clone at commit ddfa296 with ``build/`` a link to an empty folder, from 01:50 to 02:37 UTC. It built every B0 level from synthesis to GDS, gave SIGNOFF PASS at ``rri_bank_b0``, ``rri_repack_b0`` and ``rri_b0``, and wrote their figures into ``runs/signoff.csv`` (commit 38dbf79). Flat timing, the scan shift through all 18 chains, the reset simulation (33 of 33 on the netlists and on the RTL), ``make equivalence-b0`` (all three levels equivalent), the pin-order check and the spare record passed. The target checks failed on one item, the repack partition's reach from a cell to a spare cluster, so make exited with status 2. The figures below come from this run unless a row names another.

Port leaves
-----------

In run 010 the one failing target check was a register at the repack partition's ports 21.0 ps before the partition's mean clock arrival at SS, against the 20 ps of the clock plan. Thirty port registers stood 20 to 21 ps before the mean. All sat on leaves next to the partition's clock pin, each a ``BUFx12f`` driving 21 to 24 flops, as fast as the leaves far from the pin.

B0's clock stage now has a step for this (``flow/b0/common/port_leaves.tcl``). Once the tree stands, it finds the port registers, those that an input port reaches and those that reach an output port, and the leaf buffer that clocks each, through a clock gate where there is one. A leaf buffer whose port registers stand more than the level's bound from the mean at SS is swapped for the strongest clock buffer that brings them within it. The constraints are then read again, since the port budgets count from the mean. The repack partition sets the bound to 15 ps of the flow's own timing, which carries the clock derates and reads about 1.3 times sign-off's offset on the routed layout (27.1 against 21.0 ps on run 010's layout).

The tree is read here with placement parasitics, which show about half of the offset that the routed clock wires give: at this stage the earliest port leaf read 12.9 ps before the mean, on the global route's parasitics 20.3 ps, and in run 010's routed layout 27.1 ps. The step therefore swapped one leaf (``clkbuf_leaf_21_ctrl_clk``, ``BUFx12f`` to ``BUFx8``). In the routed partition the farthest port register stands 14.6 ps from the mean at SS (``g_port[0].u_port.req_data[123]``, after the mean), and the mean moved from 345.0 to 334.6 ps. So the pass does not come from the step alone: the layout that follows the one swap differs throughout, and the 20 ps are not held by construction.

.. list-table:: Trials of run 011
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result
   * - the step after global routing, on the global route's parasitics (28 leaves swapped to ``BUFx8``)
     - port registers within 16.1 ps at SS; requester setup at SS +5.3 ps on ``req3_credit`` against +20.6 ps in run 010, since hold repair then put more delay on the credit inputs (their hold slack at FF rose from +13.0 to +27.5 ps). Dropped. The run's last detailed route left one short on M5, which made the final extraction stop (RCX-0577), so B0's route stage now routes again where the route after the last repair leaves violations; kept
   * - the step after the tree (kept)
     - one leaf swapped; in a sign-off run of the partition's timing and clocks, port registers within 14.6 ps and setup +20.5 ps at SS; taken, and recorded in this run
   * - spare cells fixed before the tree, on top of the step
     - farthest cell from a spare cluster 17.5 um; no leaf swapped; setup at SS -1.2 ps in the flow's final report, on ``req2_credit``, against +18.2 ps for the recorded layout; not taken, not run to sign-off
   * - spare cells fixed once the tree stands, ahead of the repairs
     - farthest cell from a spare cluster 15.9 um; setup at SS +5.8 ps in the flow's final report; not taken, not run to sign-off
   * - spare cells put back after the setup repair and fixed once legalized
     - the first detailed route left two end-of-line faults on M5 between ``req1_data[41]`` and ``req1_data[46]`` at the north pins after three calls; stopped there

Spare reach
-----------

The record run's target checks failed on one item:

::

  FAIL  rri_repack  cell to spare cluster           farthest cell 22.9 um (u_staging.g_requester[2].g_bank[0].g_beat[2].stored_data[4]$_DFF_P_), 64 cells beyond 20 um  (at most 20 um)

The placement stage puts the spare clusters on a grid that leaves every cell within 20 um of one, and that stage is the same as in run 010, byte for byte. The clock stage's setup repair may place all cells again. In run 010 it put the cells back (``The cells were placed again, and put back for the sake of the clocks``); in this run it kept the new placement (``wire -3.2%``). The spare cells were not fixed, so 271 of the 282 clusters moved, by up to 33.5 um, and 64 cells are left beyond the reach. The three trials above that keep the spares in place did not reach a routed layout with the margins of this one, so the miss stays open in stepping B0.

Top growth
----------

Run 010 left open why the top's hold cells on the DFI inputs grew. A hold path from ``dfi_pc1_data[216]`` to ``u_dfi_capture1.capture_data[216]`` at FF, read on a trial layout of the top, shows the cause. The DFI inputs' minimum delay of zero counts from a register at the top's mean arrival (``-reference_pin``), and the timer gives that reference no clock reconvergence credit against the capture register. The hold check then carries the early and late derates of the whole tree. There the reference clock arrived at 258.4 ps (early) and the capture clock at 292.0 ps (late), although the two share their first four buffers (119.9 ps early against 135.9 ps late), and the reconvergence line read 0.0. The hold requirement therefore grows with the depth of the top's tree. In B0 that tree reaches the top's own registers at 561.0 ps at SS, against 480.9 ps in A1, because it balances them against partitions whose registers stand later behind their clock pins (bank 198.3 against 187.4 ps, repack partition 334.7 against 313.3 ps at SS).

In this run the top has 1,244 hold cells (985 in A1, 1,801 in run 010), 1,779.1 um2 of cells (1,738.9 in A1) and draws 13.11 mW (13.00 in A1). It still grows, by 40.2 um2 and 0.11 mW. Run 010 gave the top's DFI inputs delay cells in place of their port buffers, which grew the top to 1,967.7 um2. A shallower top tree would need shallower partition trees. No such attempt was made.

Before and after
----------------

.. list-table:: Power at TT with the workload by class, block (mW)
   :header-rows: 1

   * - Class
     - A1 (run 008)
     - B0 (run 010)
     - B0 (run 011)
   * - SRAMs (40)
     - 54.99
     - 54.99
     - 54.99
   * - registers
     - 18.83
     - 13.69
     - 13.71
   * - repair buffers
     - 8.88
     - 8.71
     - 8.68
   * - clock network and gates
     - 7.46
     - 6.01
     - 5.80
   * - logic
     - 6.49
     - 5.94
     - 5.87
   * - spine and port buffers
     - 5.62
     - 5.29
     - 5.39
   * - hold cells
     - 3.40
     - 1.70
     - 1.59
   * - spare cells
     - 0.57
     - 0.57
     - 0.57
   * - block
     - 106.23
     - 96.90
     - 96.59

.. list-table:: A1 against B0 by level; the bank is the same layout in runs 010 and 011
   :header-rows: 1

   * - Figure
     - bank A1
     - bank B0
     - repack A1
     - repack B0 (010)
     - repack B0 (011)
     - top A1
     - top B0 (010)
     - top B0 (011)
   * - power (mW, top's own cells)
     - 19.25
     - 16.89
     - 16.22
     - 16.21
     - 15.92
     - 13.00
     - 13.14
     - 13.11
   * - cell area (um2)
     - 1,219.9
     - 1,202.8
     - 9,793.1
     - 9,777.9
     - 9,790.3
     - 1,738.9
     - 1,791.4
     - 1,779.1
   * - placed cells
     - 9,419
     - 9,180
     - 44,607
     - 43,272
     - 43,591
     - 14,693
     - 15,489
     - 15,009
   * - hold cells (on scan inputs)
     - 1,564
     - 1,483
     - 3,573 (2,277)
     - 1,951 (19)
     - 2,259 (19)
     - 985
     - 1,801
     - 1,244
   * - clock pin to mean register at SS (ps)
     - 187.4
     - 198.3
     - 313.3
     - 345.8
     - 334.7
     -
     -
     -
   * - setup at SS, hold at FF (ps)
     - +71.1, +12.4
     - +53.2, +7.1
     - +6.2, +8.0
     - +20.6, +6.1
     - +20.5, +10.2
     - +27.2, +8.7
     - +14.3, +13.0
     - +33.3, +9.7

Target checks and flat timing
-----------------------------

::

  PASS  all         level clock arrival SS          ... top 561.0, u_bank0 548.1, u_bank1 548.3, u_bank2 547.6, u_bank3 545.6, u_repack 569.8 ps, largest difference 24.2 ps  (at most 30 ps)
  PASS  all         level clock arrival TT          ... largest difference 22.9 ps  (at most 30 ps)
  PASS  all         level clock arrival FF          ... largest difference 21.8 ps  (at most 30 ps)
  PASS  rri_bank    port register arrival SS        10.2 ps from the level's mean at u_readout.bk_data[235]$_DFF_P_/CLK, 874 port registers  (each within 20 ps of the mean)
  PASS  rri_repack  port register arrival SS        14.6 ps from the level's mean at g_port[0].u_port.req_data[123]$_DFF_P_/CLK, 2186 port registers  (each within 20 ps of the mean)
  PASS  rri_repack  credit loop reserve             worst setup slack 286.8 ps at SS over 152 loop registers  (at least 150 ps)
  PASS  rri         block power                     96.59 mW on the workload at TT in mode func  (at most 100 mW)
  PASS  rri_repack  scan hold cells                 19 of 2259 hold cells on the scan inputs of 19248 scan flops  (at most 2000)
  PASS  rri_repack  setup margin SS                 +20.5 ps in func, req0_credit to g_port[0].u_port.credit_pulse$_SDFF_PP0_/D; shift +7552.6 ps  (at least 20 ps)
  PASS  all         flat setup margin SS            +21 ps in func; shift +739 ps  (at least 20 ps, b0_flat_setup still listed as pending)

Flat timing passes in both modes at SS, TT and FF, with setup +21 ps at SS and hold +10 ps at FF. Its setup margin now meets the 20 ps target, so the pending row ``b0_flat_setup`` was taken out after this run. The margin came with the repack partition's new layout, in which the four credit sample registers are clocked 0.7 to 5.4 ps after the partition's mean at SS, where in run 010 those of ports 0 and 2 stood 20.4 and 17.1 ps before it; no change was aimed at them. The levels' mean arrivals spread by 24.2 ps at SS, against 16.4 ps in run 010, still within the 30 ps bar. The repack partition's setup at SS, +20.5 ps, is 0.5 ps over its target.

What was not run
----------------

The trials ran in this repository's build folder. Only the step at global routing and the kept step were run through sign-off, and then only its timing and clock checks. The three trials that fix the spare cells were judged on the flow's reports and stopped there. The release run of all three steppings started at 03:05 UTC in the same clone, at commit 38dbf79.
