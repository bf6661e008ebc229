Runs
====

One row for each run of a level that decided something. WNS, TNS and hold are at the slow corner (hold at the corner named) with 5% OCV; before the clock tree the clocks are ideal. Area is placed standard-cell area without the SRAMs. ``runs/excerpts/`` holds the verdict lines and figures of the fifteen sign-off runs and the output of the flat timing and target checks of A0, A1, B0, W and W1, copied from the log of release 1.5's release run (run 021); files ending in ``_a1``, ``_b0``, ``_w`` and ``_w1`` belong to those steppings, W and W1.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - every level
     - synthesis
     - see record
     - 
     - 
     - 
     - 
     - 799, 6,832, 650
   * - 002
     - ``rri_bank``
     - placement
     - 49.8
     - 0
     - 3.3 (SS)
     - not routed
     - not run
     - 1,056
   * - 002
     - ``rri_repack``
     - placement
     - 47.3
     - 0
     - 15.4 (SS)
     - not routed
     - not run
     - 8,927
   * - 002
     - ``rri``
     - placement
     - 72.4
     - 0
     - 5.6 (SS)
     - not routed
     - not run
     - 1,858
   * - 003
     - ``rri_bank``
     - sign-off, SIGNOFF PASS
     - 47.8
     - 0
     - 13.0 (FF)
     - 0
     - 0
     - 1,186
   * - 003
     - ``rri_repack``
     - sign-off, SIGNOFF PASS
     - 2.1
     - 0
     - 8.7 (FF)
     - 0
     - 0
     - 10,625
   * - 004
     - ``rri``
     - sign-off run 3
     - 2.6
     - 0
     - 8.2 (FF)
     - 0
     - 0
     - 1,749
   * - 005
     - ``rri_bank``
     - release run, SIGNOFF PASS
     - 71.1
     - 0
     - 12.4 (FF)
     - 0
     - 0
     - 1,220
   * - 005
     - ``rri_repack``
     - release run, SIGNOFF PASS
     - 6.4
     - 0
     - 7.1 (FF)
     - 0
     - 0
     - 9,793
   * - 005
     - ``rri``
     - release run, SIGNOFF PASS
     - 42.4
     - 0
     - 8.5 (FF)
     - 0
     - 0
     - 1,761
   * - 006
     - ``rri_bank_a1``
     - release run, SIGNOFF PASS
     - 71.1
     - 0
     - 12.4 (FF)
     - 0
     - 0
     - 1,220
   * - 006
     - ``rri_repack_a1``
     - release run, SIGNOFF PASS
     - 6.2
     - 0
     - 8.0 (FF)
     - 0
     - 0
     - 9,793
   * - 006
     - ``rri_a1``
     - release run, SIGNOFF PASS
     - 43.1
     - 0
     - 8.5 (FF)
     - 0
     - 0
     - 1,761
   * - 007
     - ``rri``
     - final, router's report (scratch clone at bf6a132)
     - 33.3
     - 0
     - 8.1 (FF)
     - 0
     - 0
     - 1,739
   * - 008
     - ``rri_bank``
     - release run of 1.1, SIGNOFF PASS
     - 71.1
     - 0
     - 12.4 (FF)
     - 0
     - 0
     - 1,220
   * - 008
     - ``rri_repack``
     - release run of 1.1, SIGNOFF PASS
     - 6.4
     - 0
     - 7.1 (FF)
     - 0
     - 0
     - 9,793
   * - 008
     - ``rri``
     - release run of 1.1, SIGNOFF PASS
     - 27.2
     - 0
     - 8.5 (FF)
     - 0
     - 0
     - 1,739
   * - 008
     - ``rri_bank_a1``
     - release run of 1.1, SIGNOFF PASS
     - 71.1
     - 0
     - 12.4 (FF)
     - 0
     - 0
     - 1,220
   * - 008
     - ``rri_repack_a1``
     - release run of 1.1, SIGNOFF PASS
     - 6.2
     - 0
     - 8.0 (FF)
     - 0
     - 0
     - 9,793
   * - 008
     - ``rri_a1``
     - release run of 1.1, SIGNOFF PASS
     - 27.2
     - 0
     - 8.7 (FF)
     - 0
     - 0
     - 1,739
   * - 009
     - every level
     - A1 power by class, from the runs of 008
     - 
     - 
     - 
     - 
     - 
     - 
   * - 010
     - ``rri_bank_b0``
     - B0 record run at a3b9885, SIGNOFF PASS
     - 53.2
     - 0
     - 7.1 (FF)
     - 0
     - 0
     - 1,203
   * - 010
     - ``rri_repack_b0``
     - B0 record run at a3b9885, SIGNOFF PASS
     - 20.6
     - 0
     - 6.1 (FF)
     - 0
     - 0
     - 9,778
   * - 010
     - ``rri_b0``
     - B0 record run at a3b9885, SIGNOFF PASS
     - 14.3
     - 0
     - 13.0 (FF)
     - 0
     - 0
     - 1,791
   * - 011
     - ``rri_bank_b0``
     - B0 record run at ddfa296, SIGNOFF PASS (the layout of run 010)
     - 53.2
     - 0
     - 7.1 (FF)
     - 0
     - 0
     - 1,203
   * - 011
     - ``rri_repack_b0``
     - B0 record run at ddfa296, SIGNOFF PASS; spare reach 22.9 um
     - 20.5
     - 0
     - 10.2 (FF)
     - 0
     - 0
     - 9,790
   * - 011
     - ``rri_b0``
     - B0 record run at ddfa296, SIGNOFF PASS
     - 33.3
     - 0
     - 9.7 (FF)
     - 0
     - 0
     - 1,779
   * - 012
     - every level of A0, A1 and B0
     - release run of release 1.2 at 38dbf79, SIGNOFF PASS at all nine with the release bars; B0's target checks fail on the repack partition's spare reach
     - 
     - 
     - 
     - 
     - 
     - 
   * - 013
     - ``rri_b0``
     - trial record run at abe4fb5 (spare reach restored, DFI hold cells trimmed), SIGNOFF PASS at all three B0 levels; flat setup +13 ps at SS against 20, not committed
     - 16.4
     - 0
     - 9.3 (FF)
     - 0
     - 0
     - 1,715
   * - 013
     - ``rri_bank_b0``
     - B0 record run at 08396c6, SIGNOFF PASS (the layout of run 010)
     - 53.2
     - 0
     - 7.1 (FF)
     - 0
     - 0
     - 1,203
   * - 013
     - ``rri_repack_b0``
     - B0 record run at 08396c6, SIGNOFF PASS; spare reach 18.0 um
     - 20.2
     - 0
     - 10.2 (FF)
     - 0
     - 0
     - 9,790
   * - 013
     - ``rri_b0``
     - B0 record run at 08396c6, SIGNOFF PASS; spare reach 17.8 um, 50 clusters; flat setup +27 ps
     - 29.3
     - 0
     - 5.6 (FF)
     - 0
     - 0
     - 1,712
   * - 014
     - every level of A0, A1 and B0
     - release run of release 1.2 at b981a19, SIGNOFF PASS at all nine with the release bars; every project script passed, the hand-off views built, make exited 0
     - 
     - 
     - 
     - 
     - 
     - 
   * - 015
     - ``rri_repack_b0``
     - check of the credit sample gates on the final netlist of run 013, 4 of 4 gated; exit 1 on a copy with the gates bypassed
     - 
     - 
     - 
     - 
     - 
     - 
   * - 016
     - every level of A0, A1 and B0
     - release history of releases 1.0, 1.1 and 1.2, from runs 005 to 014; no run of its own
     - 
     - 
     - 
     - 
     - 
     - 
   * - 017
     - ``rri_bank_w``
     - W's first layout, both stacks on the west: global overflow 772 at the foot of the logic column; stopped at global routing
     - 
     - 
     - 
     - 772
     - 
     - 
   * - 017
     - ``rri_w``
     - W's first top with pins placed freely at both edges of the channel: overflow 1,067 above the banks; repair on global routes put the top 38 ps after the repack partition and 4,180 buffers at the foot of the banks, 3,238 route violations left
     - -36.3
     - 
     - -31.7 (SS)
     - 5,409
     - 3,238
     - 
   * - 017
     - ``rri_bank_w``
     - W record run at e5eda68, SIGNOFF PASS; stacks on both sides of the logic, 599 south pins
     - 76.1
     - 0
     - 13.3 (FF)
     - 1
     - 0
     - 1,196
   * - 017
     - ``rri_repack_w``
     - W record run at e5eda68, SIGNOFF PASS; clock pin in the middle of the south edge; setup margin open (+9.6 ps against 20)
     - 9.6
     - 0
     - 7.8 (FF)
     - 419
     - 0
     - 9,747
   * - 017
     - ``rri_w``
     - W record run at e5eda68, SIGNOFF PASS; 180.000 x 289.98 um; levels 15.3, 18.2, 20.0 ps; block 99.92 mW; flat setup +51 ps
     - 57.6
     - 0
     - 6.4 (FF)
     - 64
     - 0
     - 1,730
   * - 018
     - every level of A0, A1, B0 and W
     - release run of release 1.3 at f9e0025, SIGNOFF PASS at all twelve with the release bars; every project script passed (W's repack setup margin pending), the hand-off views of all four built, make exited 0; figures equal to runs 014 and 017
     - 
     - 
     - 
     - 
     - 
     - 
   * - 019
     - ``rri_w1``
     - placement, first W1 top: every root buffer held in one pair band
     - 92.9
     - 0
     - -7.9 (SS)
     - 1,155 at global routing
     - not run
     - 1,839
   * - 019
     - ``rri_w1``
     - W1's top with the roots free and W's pins; sign-off in the working build, all checks but the record; block 95.00 mW
     - 45.6
     - 0
     - 2.7 (FF)
     - 46
     - 0
     - 2,036
   * - 019
     - ``rri_bank_w1``, ``rri_repack_w1``
     - W's layouts again from W1's own stages; sign-off in the working build, all checks but the record; bank 16.71 mW, repack 15.47 mW
     - 76.1, 9.6
     - 0
     - 13.3, 7.8 (FF)
     - 1, 419
     - 0
     - 1,196, 9,747
   * - 019
     - every level of W1
     - W1 record run at 9843a3b in a clean clone, SIGNOFF PASS at all three; every W1 script passed (repack setup margin pending, its floor at W's +9.6 ps passed), make exited 0; figures equal to the working build's
     - 76.1, 9.6, 45.6
     - 0
     - 13.3, 7.8, 2.7 (FF)
     - 
     - 0
     - 1,196, 9,747, 2,036
   * - 020
     - every level of A0, A1, B0, W and W1
     - release run of release 1.4 at 627b748, SIGNOFF PASS at all fifteen with the release bars; every project script passed (W's and W1's repack setup margin pending), the hand-off views of all five built, make exited 0; figures equal to runs 018 and 019
     - 
     - 
     - 
     - 
     - 
     - 
   * - 021
     - every level of A0, A1, B0, W and W1
     - release run of release 1.5 at d6e681e, with the tops of A0, A1 and B0 fed on VSS rows at 2.45 + 40 j um and VDD rows at 22.45 + 40 j um: SIGNOFF PASS at all fifteen with the release bars, every project script passed (W's and W1's repack setup margin pending), the hand-off views of all five built, make exited 0; top drops of A0, A1 and B0 0.77, 0.77 and 0.68%, every other figure equal to run 020
     - 
     - 
     - 
     - 
     - 
     - 

