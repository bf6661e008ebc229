010 Stepping B0
===============

Stepping B0's record run, ``make signoff-b0 RECORD=--record``, ran in a clean clone at commit a3b9885 with ``build/`` a link to an empty folder, from 23:49 to 00:31 UTC. It built every B0 level from synthesis to GDS, gave SIGNOFF PASS at ``rri_bank_b0``, ``rri_repack_b0`` and ``rri_b0``, wrote their figures into ``runs/signoff.csv`` (commit b20463b), and ran flat timing, the target checks, the scan shift, the reset simulation, ``make equivalence-b0``, the pin-order check and the spare record. Every project script passed but the target checks, so make exited non-zero. The figures below come from this run unless a row names another. The trials before it ran in this repository's build folder, judged on the flow's reports and on sign-off runs of single levels.

Changes and what each gained
----------------------------

Run 009 showed that outside the SRAMs the largest share of A1's power was registers that load on every cycle although their data is valid on a quarter to a half of the cycles. B0 gates the bank's spine input registers, its read-out data registers and the repack partition's bank input registers with their valids (Falun-RRI specification, section Stepping B0). A gated register of the bank takes 0.66 uW at the workload where it took 2.0 uW, and the bank went from 19.25 to 16.89 mW. The block went from 106.23 to 96.90 mW, under the 100 mW bar.

Each change was judged on a routed layout of its level. The trials kept in the table were the ones that changed the decision.

.. list-table:: Trials of B0
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result
   * - gates on the repack partition's requester output registers as well
     - global routing left an overflow in the port band and detailed routing did not converge; dropped
   * - bank leaf clusters of 40 flops in 50 um in place of 20 in 30
     - bank insertion 221.5 against 228.8 ps at SS, cell area 1,206.6 against 1,216.4 um2 (with the pin placer's pins); kept
   * - bank input port buffers as delay cells
     - 593 input port buffers become delay cells, and the bank's cell area falls under A1's; kept
   * - the same for the top's DFI inputs
     - top cell area 1,967.7 against 1,816.2 um2; dropped
   * - the same for the repack partition, for wires up to 25 um
     - no buffer qualified at the clock stage, where the credit inputs still met hold; dropped
   * - credit sample registers behind a gate open in both modes (RTL)
     - no hold cells on the credit inputs; requester setup at SS +15.1 ps against +9.0 (sign-off timing, with the pin placer's pins); kept
   * - a buffer ahead of each credit sample gate
     - hold at FF fell under the margin and repair put 78 ps back on the inputs, +5.2 ps; dropped
   * - pins from A0's pin order
     - required, since ``make pin-order-check`` found 1,574 of the top's 1,743 pins moved; kept. The repack partition then grew to 9,850.7 um2 with 2,368 hold cells on scan inputs
   * - clock leaves of each scan row taken latest clock first within 20 um
     - 2,540 hold cells on scan inputs; dropped
   * - scan chains walking the clock leaves in the order of the tree
     - 19 hold cells on scan inputs, 1,951 hold cells in all, cell area 9,777.9 um2; kept
   * - the repack partition's tree builder bound to 12 ps of skew in place of 20, after the record run
     - the same layout, cell for cell, so the bound does not reach the 21.0 ps port register; not taken
   * - no gate on the repack partition's bank input registers (with the tree's scan order)
     - repack 9,606.9 um2 and top 1,830.4 um2 on the flow's reports; the repack partition's own sign-off power and clock checks give 16.45 mW, over A1's 16.22, and its farthest port register 16.2 ps from the mean; not taken, since the partition's power would grow

Before and after
----------------

.. list-table:: A1 (run 008) against B0, power at TT with the workload (mW)
   :header-rows: 1

   * - Class, block
     - A1
     - B0
   * - SRAMs (40)
     - 54.99
     - 54.99
   * - registers
     - 18.83
     - 13.69
   * - repair buffers
     - 8.88
     - 8.71
   * - clock network and gates
     - 7.46
     - 6.01
   * - logic
     - 6.49
     - 5.94
   * - spine and port buffers
     - 5.62
     - 5.29
   * - hold cells
     - 3.40
     - 1.70
   * - spare cells
     - 0.57
     - 0.57
   * - block
     - 106.23
     - 96.90

.. list-table:: A1 against B0 by level
   :header-rows: 1

   * - Figure
     - bank A1
     - bank B0
     - repack A1
     - repack B0
     - top A1
     - top B0
   * - power (mW, top's own cells)
     - 19.25
     - 16.89
     - 16.22
     - 16.21
     - 13.00
     - 13.14
   * - cell area (um2)
     - 1,219.9
     - 1,202.8
     - 9,793.1
     - 9,777.9
     - 1,738.9
     - 1,791.4
   * - placed cells
     - 9,419
     - 9,180
     - 44,607
     - 43,272
     - 14,693
     - 15,489
   * - hold cells (on scan inputs)
     - 1,564
     - 1,483
     - 3,573 (2,277)
     - 1,951 (19)
     - 985
     - 1,801
   * - clock pin to mean register at SS (ps)
     - 187.4
     - 198.3
     - 313.3
     - 345.8
     -
     -
   * - setup at SS, hold at FF (ps)
     - +71.1, +12.4
     - +53.2, +7.1
     - +6.2, +8.0
     - +20.6, +6.1
     - +27.2, +8.7
     - +14.3, +13.0

The top grew by 52.5 um2 and 0.13 mW. Its repair buffers are those of A1 in count and area, and its hold cells on the DFI inputs grew from 985 to 1,801 (130.8 um2 against 72.4). The top's tree reaches its own registers 95 ps later than in A1 at SS (575.5 against 480.9 ps from its clock port), to stand with the repack partition, whose gated branches put its registers 32 ps later behind its clock pin. Why the DFI inputs then need more hold delay was not traced, and no attempt at the top's growth was made.

A top laid out in this repository's build folder during the trials had 1,920.2 um2 and gave the block 97.48 mW. Its stages after the floorplan had been kept from a placement against earlier views of the repack partition, because only the top's floorplan hashed the partitions' views. Since b0/b0.mk's commit after a3b9885 every stage of the B0 top hashes them. The B0 top built afresh in this folder is then equal to the record run's.

Target checks and flat timing
-----------------------------

::

  PASS  all         level clock arrival SS          ... largest difference 16.4 ps  (at most 30 ps)
  PASS  all         level clock arrival TT          ... largest difference 13.0 ps  (at most 30 ps)
  PASS  all         level clock arrival FF          ... largest difference 10.3 ps  (at most 30 ps)
  PASS  rri_bank    port register arrival SS        10.2 ps from the level's mean at u_readout.bk_data[235]$_DFF_P_/CLK, 874 port registers  (each within 20 ps of the mean)
  FAIL  rri_repack  port register arrival SS        21.0 ps from the level's mean at g_port[1].u_port.line_free[2]$_DFF_P_/CLK, 2186 port registers  (each within 20 ps of the mean)
  PASS  rri_repack  credit loop reserve             worst setup slack 272.9 ps at SS over 152 loop registers  (at least 150 ps)
  PASS  rri         block power                     96.90 mW on the workload at TT in mode func  (at most 100 mW)
  PASS  rri_repack  scan hold cells                 19 of 1951 hold cells on the scan inputs of 19248 scan flops  (at most 2000)
  PASS  rri_repack  setup margin SS                 +20.6 ps in func, req1_credit to g_port[1].u_port.credit_pulse$_SDFF_PP0_/D; shift +7458.5 ps  (at least 20 ps)
  PENDING  all         flat setup margin SS            +17 ps in func; shift +760 ps  (at least 20 ps, listed as b0_flat_setup)

Flat timing passes in both modes at SS, TT and FF, with setup +17 ps at SS on ``req1_credit`` and hold +6 ps at FF. The flat setup margin is in ``signoff/pending`` (``b0_flat_setup``). Its miss is the top's hold repair on the credit inputs, which the repack partition's hold requirement at its credit pins asks for.

The one target check that fails is the repack partition's port register arrival. The staging-line free flag of port 1 for bank 2 stands 21.0 ps from the partition's mean at SS, against 20 ps. Without the gates on the bank input registers the farthest port register lay 16.2 ps from the mean, but the partition then drew 16.45 mW, more than in A1. The top's own setup at SS, +14.3 ps on the credit inputs, is also short of the flow's 20 ps margin, which sign-off does not hold.

What was not run
----------------

The trials' sign-off runs of single levels ran in this repository's build folder and are not part of the record. Release 1.2, the release run of all three steppings, has not been run.
