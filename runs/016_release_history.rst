016 Release history
===================

A release is one run of ``make signoff RELEASE=--release`` in a clean clone with ``build/`` a link to an empty folder, after a record run in the same build folder has written the figures that the release run's sign-off runs are compared with. The design counts as signed off only when one such run gives SIGNOFF PASS at every level of every stepping and every project script passes. Six releases were made. This record keeps what each one held and signed off, with the figures that stood for it and the run that made each. No run was made for this record.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Release
     - Commit
     - Runs
     - Result
   * - 1.0
     - 718fe71
     - 005, 006
     - A0 and A1, not signed off: all six sign-off runs passed with the release bars, but the target checks failed on the levels' mean clock arrival
   * - 1.1
     - b75c17e
     - 007, 008
     - A0 and A1, signed off
   * - 1.2
     - b981a19
     - 010 to 014
     - A0, A1 and B0 with their hand-off views, signed off by its second release run (run 014) after the first (run 012) failed on B0's spare reach
   * - 1.3
     - f9e0025
     - 017, 018
     - A0, A1, B0 and the derivative W with their hand-off views, signed off by its release run (run 018) after W's record run (run 017)
   * - 1.4
     - 627b748
     - 019, 020
     - A0, A1, B0, W and W's power revision W1 with their hand-off views, signed off by its release run (run 020) after W1's record run (run 019)
   * - 1.5
     - d6e681e
     - 021
     - A0, A1, B0, W and W1 with their hand-off views, the tops of A0, A1 and B0 fed in their IR runs on rows that one chip layer above M9 can supply; signed off by its release run (run 021)

Release 1.0
-----------

Release 1.0 is commit 718fe71. It holds both steppings of the metal-only respin: the base stepping A0 and stepping A1, which adds the four-credit start of a line and the sticky uncorrectable-error status bit in metal and vias alone, on spare cells (Falun-RRI specification, section Spare cells and stepping A1). The record run, ``make signoff RECORD=--record`` at commit f83908e, wrote ``runs/signoff.csv``. The release run was ``make signoff-a0 RELEASE=--release`` at commit bb906b6 (run 005) and then ``make signoff-a1 RELEASE=--release`` at 718fe71 (run 006). The two commits differ only in the sign-off record of A1 and in the picture's make rule and script.

Release 1.0 was not signed off. All six sign-off runs passed with the release bars, but ``make targets`` failed on the levels' mean clock arrival, 31.3 ps apart at SS against 30 ps, so ``make signoff`` exited non-zero (run 005). The top's clock stage had corrected the levels in whole buffers of about 40 ps on the placement estimate, whose error between levels was about 15 ps (run 007).

.. list-table:: Release 1.0, setup at SS and hold at FF
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0 (run 005)
     - A1 (run 006)
   * - sign-off (bank, repack, top)
     - PASS, PASS, PASS with the release bars
     - PASS, PASS, PASS with the release bars
   * - setup slack (bank, repack, top)
     - +71.1, +6.4, +42.4 ps
     - +71.1, +6.2, +43.1 ps
   * - hold slack (bank, repack, top)
     - +12.4, +7.1, +8.5 ps
     - +12.4, +8.0, +8.5 ps
   * - levels' mean clock arrival (SS, TT, FF)
     - 31.3, 22.4, 17.4 ps against 30
     -
   * - flat timing, least setup slack at SS
     - +25.6 ps on ``req1_credit``, with two buffers of 54 ps on that input (run 008)
     -
   * - hold cells on scan inputs, repack partition
     - 2,277 against the aim of 2,000
     -

Release 1.0 left three targets of the project's own open, each after three attempts (run 005). Release 1.1 closed the levels' clock arrival. The other two, the flow's 20 ps setup margin on the repack partition's requester paths and the repack partition's hold cells on scan inputs, are still open in A0 and A1. Those hold cells were 15,718 before the chains were cut by clock leaf. A trial with scan flops of several sizes had 1,767, but repair then grew spare flops, so the scan flops were held to one size again (run 005).

Release 1.1
-----------

Release 1.1 is commit b75c17e, and it is signed off. The record run, ``make signoff RECORD=--record`` at commit a8b022f, built every level of both steppings and wrote the figures that the top's new layout moved into ``runs/signoff.csv``. b75c17e adds only that record. The release run at b75c17e gave SIGNOFF PASS at every level of both steppings with the sign-off command's release bars, every project script passed on both steppings, and the command exited 0 (run 008).

Against release 1.0 it changed:

- The top's layout alone. The level balance runs in the top's route stage on the router's extraction and sizes clock drivers in steps of 7 ps or less (Falun-RRI specification, section Clock tree, and run 007). The partitions' layouts, outlines, pins and timing views are those of release 1.0, rebuilt byte for byte apart from the GDS time stamp, and A1 is replayed on the new top by its ECO stage.
- ``make signoff-a1``, which now also runs flat timing, the target checks, the scan shift and the reset simulation on A1's layouts.
- The credit sweep (``make credit-sweep``) and the A1 testbench's assertion of 51.2 GB/s on four credits per requester (Falun-RRI specification, section Credits and throughput).
- The interface manual's credit rule (L + 4 credits in A0 and L + 7 in A1 for a round trip of L cycles), the layout picture, and the views' constraints files, one for each corner.

Release 1.1 closed these on both steppings (run 008):

- Every level passes the sign-off command with its release bars.
- Flat timing passes in both modes at SS, TT and FF, with a least setup slack of +6.0 ps at SS on ``req1_credit`` and a least hold slack of +8.3 ps (+6.1 and +8.5 ps in A1).
- The levels' mean clock arrivals lie 19.3, 19.9 and 19.1 ps apart at SS, TT and FF, under the 30 ps bar.
- The target checks, the scan shift through all 18 chains (the one that holds the sticky bit's flop ``spare_55_flop`` among them) and the reset simulation pass.
- The A1 netlists are proved equal to the RTL with both changes, A1 differs from A0 in metal and vias only and keeps its pins, and the spare record is written.

The flat timing's least setup slack fell from +25.6 ps in release 1.0 to +6.0 ps. The top's hold repair put an 81 ps delay cell (HB3xp67) on ``req1_credit`` where release 1.0 had two buffers of 54 ps, and the flat script counts the budget from the mean of every register in the block. The top's own run gives the credit inputs +27.2 ps of setup and +21.2 ps of hold (run 008).

``make handoff`` was not part of ``make signoff`` then and did not run in this release run. Release 1.2's release run built the hand-off views of all three steppings. The A0 and A1 figures of release 1.1 are the ones that the README's table of targets gives for A0 and A1, since release 1.2's release run matched them (run 014).

Release 1.2
-----------

Release 1.2 is commit b981a19, and it is signed off. Against release 1.1 it adds stepping B0, the hand-off views in ``make signoff``, and the locked limits of ``size_ratio = 1.0``. A0 and A1 are unchanged. B0 is a full-layer stepping for the place of A0: A0's RTL with the A1 patch and a patch of its own (``b0/rtl.patch``), laid out afresh at every level on A0's outlines and pins, with flow settings of its own in ``flow/b0`` (Falun-RRI specification, section Stepping B0).

.. list-table:: Runs of release 1.2
   :header-rows: 1
   :widths: 10 12 78

   * - Run
     - Commit
     - What it did
   * - 010
     - a3b9885
     - first B0 record run, ``make signoff-b0 RECORD=--record`` in a clean clone, SIGNOFF PASS at all three B0 levels, the target checks failed on one repack port register 21.0 ps from its level's mean
   * - 011
     - ddfa296
     - second B0 record run, SIGNOFF PASS at all three B0 levels, the target checks failed on the repack partition's spare reach (22.9 um)
   * - 012
     - 38dbf79
     - first release run, after the record run of 011: SIGNOFF PASS with the release bars at every level of A0, A1 and B0 (nine runs) and the hand-off views of all three steppings built, but B0's target checks failed on the repack partition's reach from a cell to a spare cluster (22.9 um against 20 um), so make exited with status 2
   * - 013
     - 08396c6
     - B0's flow changed for the spare reach and for the top's DFI and credit hold cells, then B0's record run in the clean clone of run 014: every B0 level built, every B0 check passed, B0's figures written into ``runs/signoff.csv``, exit 0
   * - 014
     - b981a19
     - release run, ``make signoff RELEASE=--release`` in the same clone, 08:09 to 10:20 UTC: SIGNOFF PASS with the release bars at all nine levels, every project script passed on every stepping, the hand-off views of all three steppings built, exit 0

b981a19 adds only the record of run 013 to 08396c6. The release run's A0 and A1 figures equal release 1.1's, and its B0 figures those of the record run, from which the README takes B0's figures. The hand-off views are GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist and the SDC of both modes, in ``build/handoff/STEPPING/LEVEL``.

In B0, run 011 added the step that weakens a leaf buffer whose port registers stand more than 15 ps from the mean arrival. Run 013 added the move of spare clusters back to their spots from before the clock stage's repair, the spread of the top's clusters over the points of its rows, and the trim of hold cells that the top's DFI and credit inputs do not need on the extracted wires.

.. list-table:: What B0 closed (run 013, passed whole in run 014)
   :header-rows: 1
   :widths: 50 50

   * - Target
     - B0
   * - sign-off of every level
     - SIGNOFF PASS at all three
   * - block power at the workload at TT, at most 100 mW
     - 96.33 mW
   * - hold cells on the repack partition's scan inputs, at most 2,000
     - 19
   * - repack partition's setup margin at SS, 20 ps
     - +20.2 ps
   * - flat timing's setup margin at SS, 20 ps
     - +27 ps, and flat timing passes in both modes at every corner
   * - no rebuilt level grows in cell area or power against A1
     - met, the top 1,712.4 against 1,738.9 um2 and 12.86 against 13.00 mW of its own
   * - every cell of the repack partition and the top within 20 um of a spare cluster
     - 18.0 and 17.8 um, with 2.65 and 2.68% of their cell area in spares
   * - port registers within 20 ps of their level's mean (bank, repack)
     - 10.2 and 14.6 ps
   * - levels' mean clock arrivals within 30 ps (SS, TT, FF)
     - 11.9, 15.8 and 20.5 ps apart
   * - scan shift, reset simulation, equivalence of the final netlists with B0's RTL
     - pass
   * - pins and pin order
     - equal to A0's
   * - spare record
     - written (Spare cells of stepping B0)

Nothing was left open in B0. The two targets that release 1.0 left open in A0 and A1 stay open there.

Release 1.3
-----------

Release 1.3 is commit f9e0025, and it is signed off. Against release 1.2 it adds the derivative W: B0's RTL and netlists laid out again at every level on an outline exactly 180.000 um wide, with the four banks in one row under the repack partition, flow settings of its own in ``flow/w`` and levels ``rri_bank_w``, ``rri_repack_w`` and ``rri_w`` (Falun-RRI specification, section Derivative W). A0, A1 and B0 are unchanged, and ``make targets`` now also checks the credit sample gates in B0's final netlists (run 015).

W's record run, ``make signoff-w RECORD=--record`` at e5eda68 in a clean clone, wrote W's figures into ``runs/signoff.csv`` (commit 75a2334, run 017). The release run, ``make signoff RELEASE=--release`` at f9e0025 in the same clone, gave SIGNOFF PASS with the release bars at all twelve levels, passed every project script of each stepping and of W, built the hand-off views of all four and exited 0 after 2 h 59 min (run 018). Its A0, A1 and B0 figures equal release 1.2's.

W closes every target of B0 but one: its repack partition's setup margin at SS is +9.6 ps against 20 ps after three attempts, and stays in ``signoff/pending`` as ``w_setup_margin`` (run 017). Its block power at the workload at TT is 99.92 mW against the 100 mW bar.

Release 1.4
-----------

Release 1.4 is commit 627b748, and it is signed off. Against release 1.3 it adds W1, W's power revision: W's pins, outlines and partitions' layouts, with the top's launch registers copied for each pair of banks and gated by a beat for their pair, and the DFI capture registers gated by ``dfi_valid`` (Falun-RRI specification, section Power revision W1). W1's block draws 95.00 mW at the workload at TT against W's 99.92 mW and its bar of 97 mW, with its top's own share at 12.70 mW and each bank at 16.71 mW. A0, A1, B0 and W are unchanged. ``make signoff`` now also signs off W1 and builds its hand-off views, CI runs a short lock-step run of W1's RTL against B0's, and the README merges A0's and A1's columns. The record run, ``make signoff-w1 RECORD=--record`` at 9843a3b (run 019), wrote W1's figures into ``runs/signoff.csv``, and 627b748 adds that record to the documents. The release run at 627b748 gave SIGNOFF PASS with the release bars at all fifteen levels, passed every project script of the five, built their hand-off views and exited 0 after 3 h 31 min (run 020). The repack partition's 20 ps setup margin stays open in W and W1 at +9.6 ps.

Release 1.5
-----------

Release 1.5 is commit d6e681e, and it is signed off. Against release 1.4 no RTL, layout or flow setting changed. The top's IR runs of A0, A1 and B0 are fed where the chip grid can meet the M9 straps, VSS rows at y = 2.45 + 40 j um and VDD rows at y = 22.45 + 40 j um as in W and W1, in place of y = 12.45 + 40 j um on both nets, which no single horizontal chip layer above M9 can supply; their worst drops are 0.77, 0.77 and 0.68% against the 1.5% share of the top. ``make check`` now also runs the sign-off command's design, bench, coverage and mutant checks on W1's RTL and testbench, which carry every patch, and the floorplan, scan and early checks on W1's settings. No figure of ``runs/signoff.csv`` could move, so no record run came first. The release run at d6e681e in a clean clone gave SIGNOFF PASS with the release bars at all fifteen levels, passed every project script, built the hand-off views of all five and exited 0 after 4 h 38 min (run 021). Every other figure equals release 1.4's, and the repack partition's 20 ps setup margin stays open in W and W1 at +9.6 ps, as do the A0 and A1 aims.
