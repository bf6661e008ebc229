013 Stepping B0: spare reach and the DFI hold cells
===================================================

Release 1.2's release run (run 012) passed everything but B0's target checks, on the repack partition's reach from a cell to a spare cluster: 64 cells beyond 20 um, the farthest 22.9 um. This run finds where the clusters went, changes B0's flow so that the repack partition and the top keep every cell within reach, and takes off hold cells on the top's DFI inputs that the routed top does not need. Its trials ran in the working build, each through ``make b0`` from the first stage whose inputs changed.

Record run
----------

B0's record run, ``make signoff-b0 RECORD=--record``, ran in a clean clone at commit 08396c6 with ``build/`` a link to an empty folder, from 07:23 to 08:05 UTC. It built every B0 level from synthesis to GDS, gave SIGNOFF PASS at ``rri_bank_b0``, ``rri_repack_b0`` and ``rri_b0``, and wrote their figures into ``runs/signoff.csv`` (commit b981a19). Flat timing, the target checks with B0's four targets, the scan shift through all 18 chains, the reset simulation (33 of 33 on the netlists and on the RTL), ``make equivalence-b0`` (all three levels equivalent), the pin-order check and the spare record passed, and make exited 0. The figures of this record come from that run unless a row names another; the bank's layout is run 011's.

.. list-table:: B0 before and after this run
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - A1 (release 1.1)
     - B0, run 011 (ddfa296)
     - B0, run 013 (08396c6)
   * - block power at the workload at TT
     - 106.23 mW
     - 96.59 mW
     - 96.33 mW
   * - the top's own power at TT (block less four banks and the repack partition)
     - 13.00 mW
     - 13.11 mW
     - 12.86 mW
   * - the top's cell area
     - 1,738.9 um2
     - 1,779.1 um2
     - 1,712.4 um2
   * - the top's hold cells (cells named ``hold`` or of a ``HB`` master)
     - 986
     - 1,245
     - 744
   * - the top's setup at SS and hold at FF, its own run
     - +27.2 and +8.7 ps
     - +33.3 and +9.7 ps
     - +29.3 and +5.6 ps
   * - repack partition: setup at SS and hold at FF
     - +6.2 and +8.0 ps
     - +20.5 and +10.2 ps
     - +20.2 and +10.2 ps
   * - repack partition: cell area, power
     - 9,793.1 um2, 16.22 mW
     - 9,790.3 um2, 15.92 mW
     - 9,790.3 um2, 15.93 mW
   * - flat timing at worst: setup at SS, hold at FF
     - +6.1 and +8.5 ps
     - +21 and +10 ps
     - +27 and +10 ps
   * - levels' mean clock arrivals apart at SS, TT and FF
     - 19.3, 19.9, 19.1 ps
     - 24.2, 22.9, 21.8 ps
     - 11.9, 15.8, 20.5 ps
   * - farthest cell from a spare cluster: repack partition, top
     - 15.5, 19.9 um
     - 22.9, 19.9 um
     - 18.0, 17.8 um
   * - spare share of the cell area: repack partition, top
     - 2.65, 2.96%
     - 2.65, 2.99%
     - 2.65, 2.68%

The repack partition's thinnest setup path is still ``req0_credit`` into its credit sample register, 0.2 ps above B0's 20 ps target; the move of two clusters cost it 0.3 ps against run 011's identical placement. The top's own hold slack at FF, +5.6 ps on ``req3_credit``, lies under the flow's 6 ps margin, by the credit trim's 3 ps floor; flat timing, which follows the same paths into the partition, reads +10 ps at worst at FF, on ``ahb_haddr[8]``.

Where the clusters went
-----------------------

The layouts of run 012 were read before and after the repack partition's clock stage (``repair.odb`` and ``clock.odb``) and at the end (``final.odb``). Before the clock stage every cell stood within 17.5 um of a spare cell. The stage's setup repair placed the cells again (``The cells were placed again: wire -3.2%``), and 2,247 of the 2,256 spare cells moved, by 13.3 um on average and 40.8 um at most. The 64 cells beyond 20 um lie in one region, around x = 100 um and y = 85 to 90 um, which three clusters (numbers 155, 181 and 219) had left by 10 to 18 um. The routing stages moved nothing further: the same 64 cells stand beyond 20 um after the clock stage and in the final layout.

The top's reach passed at 19.9 um in run 012, close to the bar. Its clusters do not move in repair (at most 1.7 um); its farthest cells are buffers that repair put on rows after the placement had spread the clusters over the cells that stood there.

Trials
------

.. list-table:: Trials of run 013, in the order run
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result
   * - repack partition: at the end of the clock stage, move a whole cluster back to its spot from before the stage wherever a cell stands more than 18 um from every spare cell, the cluster that covers most such cells, and only if no other cell loses its cover; legalize the moved clusters alone
     - two clusters moved, 4.5 to 9.3 um of displacement in all, and the clock stage's figures equal run 012's; but the routing stages' repairs then diverged from the recorded layout: 43,682 cells against 43,591, 9,801.8 against 9,790.3 um2 and setup at SS +16.8 against +18.2 ps in the flow's final report. The partition's setup margin in the recorded layout is 0.5 ps above its target, so a layout that differs through the routing stages is a new draw of the credit inputs' window. Not taken
   * - the same step after the route stage's repair, with the spots written by the clock stage (kept)
     - the partition's cells, area and flow timing equal run 012's (43,591 cells, 9,790.3 um2); two clusters moved back, the farthest cell stands 18.0 um from a spare cell. The partition's timing views changed in the third decimal of a few table indices, so the top was built again, and its placement put 59 clusters, 3.12% of its final cell area of 1,734.8 um2, against the 3% bar
   * - top: the planned count of clusters (2.8% of the placed cell area) spread over points every 2 um along every fourth row, each next cluster at the row point farthest from those taken, then a cluster wherever a cell or a row point is still more than 18 um from one
     - 49 spread clusters, the farthest row point 16.5 um from one, but 11 more for cells that stood on the partitions before legalization, which end on the rows anyway: 60 clusters, 3.49% of the placed cell area. Not taken
   * - the same, holding only the row points within reach (kept)
     - 50 clusters (49 spread and the status register's anchor), 2.63% of the final cell area, farthest cell 17.8 um. The top's cell area 1,747.7 um2 against A1's 1,738.9; its DFI inputs carry 1,272 hold cells against A1's 961
   * - top: after the route stage's repair, take off the DFI inputs' hold cells from the register back while the register's hold slack at FF, less the cell's delay, stays above 12 ps
     - 560 hold cells taken off the 532 DFI inputs; cell area 1,714.5 um2, 14,322 cells; every DFI input keeps at least 12 ps of hold slack at FF in the flow's timing; the flow's setup and hold figures at the other ends unchanged
   * - record run of these layouts at commit abe4fb5, ``make signoff-b0 RECORD=--record`` in a clean clone
     - SIGNOFF PASS at all three B0 levels: the repack partition's setup +20.2 ps at SS (run 012: +20.5), the top's +16.4 ps on ``req0_credit`` with hold +9.3 ps at FF, block power 96.34 mW; spare reach 18.0 and 17.8 um, spare share 2.65 and 2.68%. The target checks failed on flat timing's setup at SS, +13 ps on ``req0_credit`` into the credit sample register, against 20 ps. Its record was not committed, and the run was not kept
   * - top: the trim step also makes a hold cell the smallest hold cell that keeps the margin, ends a chain at a partition pin as well as at a register, and trims the credit inputs to 3 ps of the top's own check (kept)
     - DFI inputs: 548 cells out and 185 made smaller; credit inputs: 2 cells made smaller. In runs of the sign-off command's timing, clocks and power on the top alone, setup +29.3 ps at SS and hold +5.6 ps at FF (on ``req3_credit``); flat timing with the record run's partition runs gave setup +27 ps at SS (``req1_credit``) and hold +9.8 ps at FF (``ahb_haddr[8]``). Cell area 1,712.4 um2

DFI hold cells
--------------

The DFI inputs' minimum delay of zero counts from the register at the top's mean arrival. In the top of the fourth trial that register was ``spare_32_flop``, and on the path from ``dfi_pc0_data[5]`` to ``u_dfi_capture0.capture_data[5]`` at FF its clock shares the first seven buffers with the capture register's, but the reconvergence line reads 0.0: the shared path arrives at 228.1 ps early and 258.8 ps late, 30.7 ps of derate that the hold check carries. With 8 ps of uncertainty and 4.3 ps of hold time, the input needs about 43 ps of delay at FF. The route of the input held a port buffer and three hold cells (``HB3xp67`` and two ``HB1xp67``), and its hold slack at FF was 28.8 ps.

.. list-table:: Hold slack at FF of the DFI inputs, flow timing on the final layout (530 of the 532 inputs, as two fan out before their register), and the hold cells between port and register
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Layout
     - under 20 ps
     - 20 to 30 ps
     - 30 to 40 ps
     - 40 ps and over
     - hold cells
   * - A0 top (release 1.2's release run)
     - 42
     - 403
     - 82
     - 3
     - 961
   * - B0 top, fourth trial
     - 0
     - 207
     - 178
     - 145
     - 1,272
   * - B0 top, hold cells taken off (fifth trial)
     - 208
     - 309
     - 12
     - 1
     - 714
   * - B0 top, hold cells taken off or made smaller (kept)
     - 371
     - 157
     - 1
     - 1
     - 726

The clock stage put most of these cells in (636 in its hold repair), on estimated wires and against the tree before the route stage's level balance, and no later repair takes a cell out. With cells taken out alone, the DFI inputs' slack lay between 13.2 and 45.1 ps at FF, since the step could not take out a cell whose delay was larger than the slack above the 12 ps floor. The kept step also makes a cell smaller where that keeps the floor and taking it out does not: 548 cells came out and 185 were made smaller, 726 hold cells remain on the inputs, and the slack lies between 12.4 and 45.1 ps, with 371 inputs under 20 ps and two above 30 ps.

Credit inputs read twice
------------------------

In the record run at abe4fb5, flat timing's thinnest setup path ran from ``req0_credit`` through a ``HB2xp67`` hold cell at the top (60.1 ps at SS), the top's port buffer, three hold buffers inside the repack partition (92.2 ps at SS) and the sample register's reset gate. Read flat, the four credit paths kept 20.6 to 26.7 ps of hold slack at FF, where the top's own check of the same inputs read 9.4 to 15.0 ps. The top's check ends at the partition's pin, with the hold requirement of the partition's timing view, and that requirement already counts the partition's own hold cells for the zero minimum delay of its own budget, so both levels pad the one path. The top's credit hold cells are therefore trimmed down to 3 ps of the top's own check, which leaves the flat check of these paths above the flow's 6 ps hold margin, and the partition keeps its cells for its own budget. In the record run at 08396c6 the trim made the hold cells of ``req0_credit`` and ``req3_credit`` smaller; read flat, the four credit paths then keep 16.7 to 25.2 ps of hold slack at FF and 27.0 to 49.2 ps of setup slack at SS (before: 20.6 to 26.7 and 13.5 to 39.4 ps), and the top's own check reads +5.6 to +13.8 ps of hold at FF in the flow's timing (+5.6 ps at worst in the sign-off run).

What was not run
----------------

The trials were judged on the flow's own reports and, where named, on runs of the sign-off command's timing, clocks and power checks alone; only the two record runs ran every check. No trial was run for a shallower top tree, which would lessen the derates that the DFI and credit inputs' hold checks carry.

