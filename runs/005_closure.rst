Closing A0 with margins, and the one clean run
==============================================

Every level was rebuilt twice from a clean clone, with ``build/`` a link to an empty folder. The record run, ``make signoff RECORD=--record`` at commit f83908e, rebuilt both steppings and wrote ``runs/signoff.csv``. The release run, ``make signoff-a0`` and then ``make signoff-a1`` with ``RELEASE=--release`` at commit bb906b6, held every level to the sign-off command's release bars and compared its figures with that record (run 006 for A1). The findings below decided the flow between the layouts of runs 003 and 004 and these runs. Trial layouts were built in a scratch work tree and judged at the clock stage or global route, and the whole flow was rebuilt for each change, since the three levels take about five minutes to GDS.

Outlines
--------

The floorplan scripts derived each partition's outline from its counted cell area, so the outline moved with every synthesis. The outlines are now constants at their freeze sizes (bank 37.896 x 144.72 um, repack partition 105.84 x 165.24 um, top 110.16 x 504.90 um), which the sign-off command's die-area goals hold. The specification gave the repack partition as 164.70 um tall and explained the top's growth from 504.36 to 504.90 um by the channel between the bank rows. Both were wrong: the partition grew by two rows when its counted area rose from 8,425.7 to 8,444.9 um2 at the freeze, and the top grew with it. The text was corrected, not the layout.

Clock plan across the levels
----------------------------

Flat timing had missed setup by 36.8 ps at SS on the requester credit inputs. The repack partition's tree had been built without a skew bound and spent skew on its output paths, so its credit registers were clocked 60 to 76 ps before the mean arrival that its staging registers set, and flat timing counts every port budget from that one mean. The tree builder said so itself::

  [INFO CTS-0911] The tree is balanced: 62 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose

Each partition's tree is now bounded to 20 ps, the repack partition's leaf clusters take 40 flops over 60 um (a level less, 60 ps less insertion at SS), and the views stage writes each partition's mean register insertion per corner. The top measures every level's mean arrival through those files and delays a level that is 30 ps or more early by one clock buffer. Three ways of balancing were tried before that one:

- a loop of corrections on the estimate from global routes climbed by 170 ps of insertion in eight rounds, because each global route moved the arrivals by up to 20 ps;
- one correction in 40 ps steps, taken for a deficit of 20 ps, left 25.4 ps between the levels on extraction;
- 30 ps steps with a second correction on the extracted routes overshot: the same small buffer gave 32 ps at a bank's pin and 72 ps at the repack partition's, and the spread grew to 51 ps.

The estimate after the tree ran 30 to 40 ps behind extraction at every level alike, while the estimate on global routes was up to 33 ps off between levels, so the balance uses the placement estimate.

Scan chains and hold
--------------------

The repack partition's chains, stitched by location, hopped between the 64 gated branches. With 5% derates on both clock paths a hop between two branches misses hold at FF by 10 to 30 ps, and 15,718 hold cells padded scan inputs. Ordering each run of twelve neighbours by clock arrival left 1,567 of 2,141 violating scan inputs. The chains are now cut again after the tree along a snake of clock leaves, the flops of each leaf net one after another, which keeps every hop inside a leaf on one clock path. The chains keep their ports and lengths (eight of 2,406 flops), and the buffers that repair put on the scan nets stay where they are.

Margins
-------

Repair aims at 20 ps of setup at SS and 6 ps of hold at FF, and the routed stage repairs setup as well as hold on extracted wires. The bank and the top reach the setup margin. The repack partition's requester paths do not, and three attempts were made:

- the bounded tree with scan flops free to size up: 0.8 ps at SS in the flow, 1.5 ps at sign-off;
- hold repair with the smallest delay cell alone: 6.2 ps in the flow, but 5,438 hold cells;
- the scan flops held to one size again (repair had grown spare flops behind long scan hops): 2.3 ps in the flow.

What limits them is the budget: 250 ps inside the partition carry the 30 ps uncertainty, the 5% derate on both clock paths (about 35 ps on 320 ps of insertion), and on the credit inputs the hold cells that a zero minimum delay asks for at FF, which cost about 1.8 times their fast-corner delay at SS.

Spare reach at the top
----------------------

In the record run one repair buffer of the top, placed after the spare clusters in the south-west corner of the rows, stood 22.4 um from every cluster against the 20 um reach, and ``make targets`` failed there. Coverage of the whole row area at 18 um took 59 to 63 clusters, 3.2 to 3.6% of the cell area against the 3% bar. Clusters now also cover the four corners of the rows, which added two: 56 clusters, 2.92% of the cell area, and the farthest cell 19.9 um from a cluster in the release run.

Result
------

A0 in the release run (bb906b6) against the layouts of runs 003 and 004. Setup is at SS and hold at FF, as the sign-off command reports them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Runs 003 and 004
     - Release run
   * - Sign-off (bank, repack, top)
     - PASS, PASS, OPEN
     - PASS, PASS, PASS with the release bars
   * - Setup slack (bank, repack, top)
     - +47.8, +2.1, +2.6 ps
     - +71.1, +6.4, +42.4 ps
   * - Hold slack (bank, repack, top)
     - +13.0, +8.7, +8.2 ps
     - +12.4, +7.1, +8.5 ps
   * - Flat timing, functional mode at SS
     - setup -36.8 ps
     - setup +26 ps, hold +29 ps, both modes pass at SS, TT and FF
   * - Largest difference of the levels' mean clock arrival (SS, TT, FF)
     - 62.2, 41.4, 37.9 ps, no bar
     - 31.3, 22.4, 17.4 ps against 30
   * - Hold cells of the repack partition (on scan inputs, in all)
     - 15,718, 17,016
     - 2,277, 3,573
   * - Cell area of the repack partition
     - 10,625 um2
     - 9,793 um2
   * - Credit-loop slack at SS
     - 310.6 ps
     - 336.2 ps
   * - Static IR drop (bank, repack, top)
     - 0.72, 0.68, 0.72%
     - 0.75, 0.58, 0.73%

The release run misses one of the project's own bars. Bank 1's pin was 30.4 ps early on the placement estimate, just enough for a buffer, and on extraction the buffer left it 31.3 ps later than the top's registers. The tree builder alone had left the levels within 20 ps in the record run and 15 ps in a trial, so the correction rule (a buffer where three quarters of its 40 ps step is wanted) is what limits the figure, against an estimate that is up to 9 ps off between levels. Three rules were tried, as listed above, and the bar stays open with its best figure of 15.1 ps. The scan hold cells are 2,277 against the aim of 2,000; a trial with scan flops of several sizes had 1,767.

Wall time
---------

The release run's A0 part took 44 min 46 s. The three levels went from their sources to GDS with their views in 5 min. By the end times of their logs (``scripts/stage_times.py``), the slowest stages were the repack partition's tree and the detailed routes of the repack partition and the top (36, 36 and 27 s). The sign-off runs took 5 min 44 s for the bank, 18 min 28 s for the repack partition and 14 min 3 s for the top, and flat timing, the target checks, the scan and reset simulations and the pin-order check 1.5 min together.

.. list-table:: Flow stages in the release run (s)
   :header-rows: 1

   * - Level
     - synth
     - floorplan to scan
     - repair
     - clock
     - groute
     - route
     - fill to GDS
     - views
   * - ``rri_bank``
     - 2
     - 5
     - 3
     - 5
     - 7
     - 7
     - 8
     - 5
   * - ``rri_repack``
     - 4
     - 17
     - 7
     - 36
     - 26
     - 36
     - 26
     - 21
   * - ``rri``
     - 1
     - 14
     - 3
     - 8
     - 12
     - 27
     - 24
     -
