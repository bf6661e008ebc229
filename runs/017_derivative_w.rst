017 Derivative W: B0 on an outline 180 um wide
==============================================

Derivative W lays B0's netlists out again on an outline exactly 180.000 um wide, with the four banks in one row under the repack partition and the DFI pins across the south edge (Falun-RRI specification, section Derivative W). This run records the review of the plan, W's first layouts and what each change gained, and W's record run. The trials ran in the working build, each through ``make w`` from the first stage whose inputs changed.

Record run
----------

W's record run, ``make signoff-w RECORD=--record``, ran in a clean clone at commit e5eda68, from 14:16 to 14:58 UTC on 2026-12-25, with ``build/`` a link to a folder that had been empty before the two attempts below. Their layouts of the partitions and B0's synthesis had the same inputs and were reused by the content sums, and the top was built again from its route stage. The run gave SIGNOFF PASS at ``rri_bank_w``, ``rri_repack_w`` and ``rri_w``, and passed flat timing in both modes at SS, TT and FF, the target checks with B0's four targets (the repack partition's setup margin listed as ``w_setup_margin``), the scan shift through all 18 chains, the reset simulation (33 of 33 on the netlists and on the RTL), ``make equivalence-w`` (all three levels equivalent), the pin-order check against W's orders and the spare record, and make exited 0. It wrote W's rows into ``runs/signoff.csv`` (commit 75a2334). The verdict lines and the checks' output are in ``runs/excerpts/`` (files ending in ``_w``).

Two attempts came before it in the same clone. The first, at 69bdabf, was stopped when the target check in the working build found the top's fab_clk chain ending on a synchronizer first stage. The second, at 930cfe2, passed the partitions and every W check except one slew at the top: sign-off read ``u_bank3/sp_pc1_data[253]`` at 188.6 ps against its limit of 187.9 ps. The figures of this record come from that run unless a row names another.

Review of the plan
------------------

A read of W's job plan found four faults and two reviews of the plan, given only the requirements and the specification, sixteen more (Falun-RRI design review, rows W1 to W20); W's first layouts added four (W21 to W24). The largest were the bank pitch, 43.632 um against the 5.4 um pitch of the supply straps, so that one bank pin order could not keep off the top's straps in every bank (now 43.2 um from x = 6.48 um), the level balance, which could leave a level 33 ps apart at FF inside its window at SS (now read at SS and FF, with a stop at 24 ps), and the repack partition's outline, which the plan had not taken as short as the goal allows (now 3,210 sites and 361 rows).

Plan against layout
-------------------

.. list-table:: Plan and layout of W
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Layout
   * - bank outline, logic column at the counted area
     - 37.896 x 144.72 um, 51.8%
     - as planned, 51.8% (floorplan log)
   * - repack outline, counted area
     - 175.5 x 99.63 um, 17,485.1 um2, 49.98%
     - as planned
   * - top outline
     - 180.000 x 289.98 um, 52,196.4 um2
     - as planned; the outline check reads 180.000 um
   * - distribution wire
     - about 113 mm
     - 115.9 mm on 2,383 nets (launch registers to the spine buffers, and on to the bank pins)
   * - global routing overflow after repair (bank, repack, top)
     - judged at global routing
     - 1, 419, and 28 before the top's last changes
   * - detailed routing violations
     - none
     - none at every level
   * - setup at SS, sign-off (bank, repack, top)
     - at least 0
     - +76.1, +9.6 and +57.6 ps
   * - hold at FF, sign-off (bank, repack, top)
     - at least 0
     - +13.3, +7.8 and +6.4 ps
   * - clock pin to mean register at SS (bank, repack), from the partitions' views
     - measured on W's layouts; B0 198 and 334.7 ps
     - 245.9 and 341.0 ps (238.7 to 254.0 and 322.6 to 363.9 ps from the earliest to the latest register)
   * - levels' spread on the router's extraction (SS, TT, FF)
     - at most 24 ps
     - 10.5, 14.0, 15.8 ps
   * - levels' spread on sign-off's extraction (SS, TT, FF)
     - at most 30 ps
     - 15.3, 18.2 and 20.0 ps
   * - power at the workload at TT (bank, repack, block)
     - block at most 100 mW
     - 17.04, 15.47 and 99.92 mW
   * - static IR drop (bank, repack, top)
     - 1.5% each
     - 0.25, 0.55 and 1.23%
   * - cell area (bank, repack, top)
     - no growth over A1 (1,219.9, 9,793.1, 1,738.9 um2)
     - 1,195.7, 9,747.1 and 1,729.7 um2

.. list-table:: Worst slack by path group in W's sign-off runs, functional mode (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and group
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - bank, ``ctrl_clk``
     - +76.1
     - +199.0
     - +20.2
     - +13.3
   * - repack, ``ctrl_clk``
     - +9.6
     - +112.3
     - +28.7
     - +7.8
   * - top, ``ctrl_clk``
     - +57.6
     - +190.6
     - +34.1
     - +6.4
   * - top, ``fab_clk``
     - +934.6
     - +1,082.2
     - +30.2
     - +9.0
   * - top, crossings (maximum delay)
     - +644.0
     - +831.6
     -
     -

The top's level balance on the router's extraction at the route stage read (leaf sizes left out):

.. code-block:: text

   extracted SS: top 531.5, u_bank0 532.1, u_bank1 531.5, u_bank2 543.9, u_bank3 545.0, u_repack 552.9
   extracted FF: top 287.7, u_bank0 302.8, u_bank1 302.1, u_bank2 299.0, u_bank3 300.5, u_repack 304.0
   pass 1: targets SS 542.9, FF 294.0, early: top u_bank0 u_bank1
   top: 117 of 117 leaves sized
   pass 2: targets SS 544.3, FF 303.9, early: top
   top: 117 of 117 leaves sized
   pass 3: targets SS 544.3, FF 303.9, early: none
   balanced SS: top 550.9, u_bank0 554.3, u_bank1 553.8, u_bank2 543.9, u_bank3 545.0, u_repack 552.9, spread 10.4
   balanced FF: top 298.2, u_bank0 313.9, u_bank1 313.4, u_bank2 299.0, u_bank3 300.5, u_repack 304.0, spread 15.7
   routed SS: top 551.7, u_bank0 554.5, u_bank1 554.8, u_bank2 544.3, u_bank3 545.5, u_repack 553.1, spread 10.5
   routed FF: top 298.7, u_bank0 314.0, u_bank1 314.5, u_bank2 299.2, u_bank3 300.7, u_repack 304.2, spread 15.8

What each change gained
-----------------------

The bank first kept A0's two stacks on its west side, with 599 pins on the south edge. Its global routing overflowed by 772 at the foot of the logic column. Moving M3 pins in front of the halos as well took it to 549, and the rest came from the port buffers, which the flow moves next to their pins and which then filled the lowest rows: placed with the logic, the overflow fell to 11. The stacks now stand on either side of the logic column, where neither reaches the logic over the other, and the bank routes with an overflow of 1 against B0's 68, setup +76.1 ps and hold +13.3 ps at sign-off.

The repack partition's first layout, with its clock pin on its west edge as in B0, closed at +2.2 ps of setup at SS in the flow. With the pin in the middle of the south edge the partition's insertion fell from 363.8 to 321.6 ps and setup rose to +7.6 ps in the flow and +9.6 ps at sign-off. Two more attempts missed the 20 ps bar of B0's targets: the port-leaf step on the router's extraction made late port registers later still (-2.4 ps), and a pin in the middle of the north edge gave +7.1 ps. The limit is the credit inputs' window between setup at SS and hold at FF. The miss stands in ``signoff/pending`` as ``w_setup_margin``.

The top's first layout had 1,067 tracks of overflow in the channel above the banks, where 1,080 beats jogged between the banks' and the repack partition's pins, which the pin placer had put in different orders. With the bank's north pins in a fixed order and the repack partition's pins over them, read from the bank's abstract, the first global route had an overflow of 3. Repair then put the top 38 ps after the repack partition on the global routes and overflowed the south strip by 2,919; the level balance now runs before that repair. Repair also buffered 3,801 nets, mostly the spine wires into the bank pins for sharper edges, with 4,180 buffers at the foot of the banks, and the router left 3,238 violations there. One buffer for each spine wire routed cleanly, but left 489 bank pins over their slew limit at SS, and one held to each pair of banks drew 6,733 buffers on its long input. The spine now has a buffer tree that repair keeps off: a root buffer that the placer places, and a buffer for each pair of banks in a band of the strip under them. Its route stage first made a pair buffer stronger, or put a buffer at the pin, where a bank pin's edge was slower than 150 ps on its extraction. In the first record attempt at 930cfe2 sign-off still read one pin at 188.6 ps against its limit of 187.9 ps, so the final step puts a buffer beside every bank pin over 140 ps and sizes no pair buffer up, which cost power on every toggle of the spine: 155 pins took a buffer, and the slowest spine pin reads 142.9 ps on the final wires. The top routes with no violation.

The top's spare reach failed at 42.8 um, on repair's buffers in the 4.3 um of core west of the bank row, where a spare cluster does not fit; those rows are removed on both sides. The fab_clk chain ended on two synchronizer first stages in a row, which the common swap of the last two flops leaves at the end; W's top moves the last other flop to the end. The IR run, fed at VDD and VSS points on the same rows as in B0, read 1.5001% on VSS in the south strip with the VSS rows moved 20 um north; with VSS rows from the south edge and VDD rows 20 um above them it reads 1.22%.

The floorplan stops on a die over its goal (a repack partition of 175.68 um read 17,503.0 um2 against 17,490 and stopped) and on a counted area over the start utilization (172.0 um read 51.01% and stopped). The outline check failed on B0's top (110.160 um against exactly 180.000 um) and on B0's repack partition, whose bank pins stand in B0's order. The keep-out check compared coordinates read back as floats and flagged the taps that abut u_bank2's halo; with a tolerance of half a grid step it passes them and still fails on a tap moved 0.1 um into the halo.

Not run or not met
------------------

- W's repack partition closes its credit inputs at +9.6 ps of setup at SS against the 20 ps bar of B0's targets. It stands in ``signoff/pending`` as ``w_setup_margin`` after the three attempts above.
- W's block power at TT is 99.92 mW, 0.08 mW under its bar. The top's own share, the block less four banks and the repack partition, is 16.29 mW against B0's 12.86 mW, mostly the spine's buffer tree, which drives 2,360 bank pins, and each bank draws 17.04 mW against 16.89 mW, for its inputs' wires from the south edge. B0's rule that no level it rebuilds grows in power against A1 was not applied to W's new floorplan, and W's top would miss it (A1's top draws 13.00 mW); its cell area, 1,729.7 um2, stays under A1's 1,738.9 um2.
- The per-interface slacks of the integration note's port budget table were not read for W, only the top's worst setup and hold and flat timing.
- The level balance's logs on the router's extraction read 10.5, 14.0 and 15.8 ps at SS, TT and FF, and the target check on sign-off's extraction 15.3, 18.2 and 20.0 ps, so the two extractions differ by up to 4.8 ps between levels here.
- Release 1.3, the release run of A0, A1, B0 and W together, was not run.
