010 Stepping B0
===============

Stepping B0 was built from synthesis to GDS at every level (``make b0``) and signed off level by level with the sign-off command (``signoff run signoff/LEVEL_b0.toml``) at commit a92af19, in this repository's build folder. ``make flat-timing STEPPING=b0`` and ``make targets STAGE=final STEPPING=b0`` then ran on those layouts and runs. The figures below come from these runs unless a row names another. B0's record run (``make signoff-b0 RECORD=--record``) was started in a clean clone at a3b9885, which changes only ``signoff/pending``; its result is in the README.

Changes and what each gained
----------------------------

Run 009 showed that outside the SRAMs the largest share of A1's power was registers that load on every cycle although their data is valid on a quarter to a half of the cycles. B0 gates the bank's spine input registers, its read-out data registers and the repack partition's bank input registers with their valids (Falun-RRI specification, section Stepping B0). A gated register of the bank takes 0.66 uW at the workload where it took 2.0 uW, and the bank went from 19.25 to 16.89 mW. The block went from 106.23 to 97.48 mW, under the 100 mW bar.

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
     - 13.72
   * - repair buffers
     - 8.88
     - 9.36
   * - clock network and gates
     - 7.46
     - 6.06
   * - logic
     - 6.49
     - 5.91
   * - spine and port buffers
     - 5.62
     - 5.41
   * - hold cells
     - 3.40
     - 1.46
   * - spare cells
     - 0.57
     - 0.57
   * - block
     - 106.23
     - 97.48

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
     - 13.72
   * - cell area (um2)
     - 1,219.9
     - 1,202.8
     - 9,793.1
     - 9,777.9
     - 1,738.9
     - 1,920.2
   * - placed cells
     - 9,419
     - 9,180
     - 44,607
     - 43,272
     - 14,693
     - 16,839
   * - hold cells (on scan inputs)
     - 1,564
     - 1,483
     - 3,573 (2,277)
     - 1,951 (19)
     - 985
     - 894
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
     - +20.8, +8.5

The top grew by 181 um2 and 0.72 mW, nearly all in repair buffers: 8,833 against 6,613, of which 887 sit on the requester data outputs, where A1 had none. The repack partition's gated branches put its registers 32 ps later behind its clock pin at SS, its requester outputs leave about 16 ps later, and the top's repair buffers those paths to its 20 ps margin. The global route of the top also found 1,022 long wires where A1's found 205. The cause of that was not found.

Target checks and flat timing
-----------------------------

::

  PASS  rri         block power                     97.48 mW on the workload at TT in mode func  (at most 100 mW)
  PASS  rri_repack  scan hold cells                 19 of 1951 hold cells on the scan inputs of 19248 scan flops  (at most 2000)
  PASS  rri_repack  setup margin SS                 +20.6 ps in func, req1_credit to g_port[1].u_port.credit_pulse$_SDFF_PP0_/D; shift +7458.5 ps  (at least 20 ps)
  FAIL  all         flat setup margin SS            +12 ps in func; shift +742 ps  (at least 20 ps)
  PASS  all         level clock arrival SS          ... largest difference 16.9 ps  (at most 30 ps)
  PASS  all         level clock arrival TT          ... largest difference 29.9 ps  (at most 30 ps)
  FAIL  all         level clock arrival FF          mean register arrival top 265.0, u_bank0 264.5, u_bank1 269.0, u_bank2 262.6, u_bank3 270.6, u_repack 295.6 ps, largest difference 33.0 ps  (at most 30 ps)
  FAIL  rri_repack  port register arrival SS        21.0 ps from the level's mean at g_port[1].u_port.line_free[2]$_DFF_P_/CLK, 2186 port registers  (each within 20 ps of the mean)
  PASS  rri_repack  credit loop reserve             worst setup slack 272.9 ps at SS over 152 loop registers  (at least 150 ps)

Flat timing passes in both modes at SS, TT and FF, with setup +12 ps at SS on ``req1_credit`` and hold +6 ps at FF. The flat setup margin was written into ``signoff/pending`` (``b0_flat_setup``). Its miss is the top's hold repair on the credit inputs, two buffers of 51 ps at SS in all, which the repack partition's hold requirement at its credit pins asks for.

The level clock arrival at FF and the repack partition's port register arrival fail. The top balances its levels on the slow corner's extraction, where they lie 11.8 ps apart. The repack partition's tree, with its gated branches, ends 30 ps later than the others at FF. A balance that also reads the fast corner would move the banks and the top about 25 ps later at SS, which the flat timing's +12 ps on the credit inputs does not allow without another change there. Neither was tried. The port register is the staging-line free flag of port 1 for bank 2, 21.0 ps from the partition's mean at SS. Without the gates on the bank input registers the farthest port register lies 16.2 ps from the mean, but the partition then draws 16.45 mW, more than in A1.

What was not run
----------------

The sign-off runs of the three levels in this folder fail only on ``record``, since ``runs/signoff.csv`` has no B0 rows yet, and the top's ``levels`` check fails with them. The scan shift, the reset simulation, ``make equivalence-b0`` and ``make spares-b0`` ran on these layouts only within B0's record run. The record run and release 1.2 are described in the README.
