020 Release 1.4
===============

Release 1.4 signs off A0, A1, B0, the derivative W and its power revision W1 in one release run. It ran in the clone of W1's record run (run 019), whose build folder had been empty before that run:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Commit
     - What it did
   * - record run (run 019)
     - 9843a3b
     - ``make signoff-w1 RECORD=--record``: every W1 level from W1's sources to GDS, the sign-off command on each, writing W1's figures into ``runs/signoff.csv`` (committed alone as 627b748), and W1's project scripts; exit 0, 20:20:34 to 21:04:59 UTC on 2026-12-25
   * - release run
     - 627b748
     - ``make signoff RELEASE=--release``: A0, A1, B0 and W's layouts from their sources to GDS, W1 on the layouts of the record run, the sign-off command with the release bars on every level of the five against the record, every project script of each, and the hand-off views of all five; exit 0, 21:09:10 UTC on 2026-12-25 to 00:39:50 UTC on 2026-12-26

Commit 627b748 differs from 9843a3b in ``runs/signoff.csv`` (W1's rows of the record run) and in documents and run records. No input of a W1 stage changed, so the release run ran no W1 stage. The clone's build folder held none of A0, A1, B0 and W's stages, so their layouts were built afresh, and the router's cache returned the layouts of release 1.3. The run took 3 h 31 min against the estimate of about 3 h 45 min (run record 019).

Sign-off
--------

.. list-table:: Sign-off runs of the release run, each with the release bars (finished at the time of its report)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - Power at TT (mW)
     - Finished (UTC)
   * - ``rri_bank``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 1,219.9
     - 19.25
     - 21:17
   * - ``rri_repack``
     - SIGNOFF PASS
     - +6.4
     - +7.1
     - 9,793.1
     - 16.21
     - 21:36
   * - ``rri``
     - SIGNOFF PASS
     - +27.2
     - +8.5
     - 1,738.9
     - 106.23 (block)
     - 21:48
   * - ``rri_bank_a1``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 1,219.9
     - 19.25
     - 21:56
   * - ``rri_repack_a1``
     - SIGNOFF PASS
     - +6.2
     - +8.0
     - 9,793.1
     - 16.22
     - 22:12
   * - ``rri_a1``
     - SIGNOFF PASS
     - +27.2
     - +8.7
     - 1,738.9
     - 106.23 (block)
     - 22:24
   * - ``rri_bank_b0``
     - SIGNOFF PASS
     - +53.2
     - +7.1
     - 1,202.8
     - 16.89
     - 22:39
   * - ``rri_repack_b0``
     - SIGNOFF PASS
     - +20.2
     - +10.2
     - 9,790.3
     - 15.93
     - 22:58
   * - ``rri_b0``
     - SIGNOFF PASS
     - +29.3
     - +5.6
     - 1,712.4
     - 96.33 (block)
     - 23:10
   * - ``rri_bank_w``
     - SIGNOFF PASS
     - +76.1
     - +13.3
     - 1,195.7
     - 17.04
     - 23:24
   * - ``rri_repack_w``
     - SIGNOFF PASS
     - +9.6
     - +7.8
     - 9,747.1
     - 15.47
     - 23:43
   * - ``rri_w``
     - SIGNOFF PASS
     - +57.6
     - +6.4
     - 1,729.7
     - 99.92 (block)
     - 23:55
   * - ``rri_bank_w1``
     - SIGNOFF PASS
     - +76.1
     - +13.3
     - 1,195.7
     - 16.71
     - 00:02
   * - ``rri_repack_w1``
     - SIGNOFF PASS
     - +9.6
     - +7.8
     - 9,747.1
     - 15.47
     - 00:19
   * - ``rri_w1``
     - SIGNOFF PASS
     - +45.6
     - +2.7
     - 2,036.4
     - 95.00 (block)
     - 00:32

The setup and hold figures are the runs' worst slacks over every path, read from each run's report. Every run's record check passed against ``runs/signoff.csv``. The figures of A0, A1, B0 and W equal those of release 1.3, and W1's those of its record run. The verdict lines and figures of each run are in ``runs/excerpts/signoff_LEVEL.txt``, with ``_a1``, ``_b0``, ``_w`` and ``_w1`` for the later steppings, W and W1.

Project checks
--------------

Every project script of the five passed: flat timing in both modes at SS, TT and FF (setup at SS +6, +6, +27, +51 and +24 ps at worst for A0, A1, B0, W and W1), the target checks (B0's four targets for B0, W and W1, W1's power bars among them), the credit sample gates of B0, W and W1, the scan shift through 18 chains and the reset simulation (33 and 33) on each, the equivalence of A1's, B0's, W's and W1's final netlists with their RTL at every level, A1's GDS XOR against A0 (metal and vias only), the pin orders (W and W1 against W's own), the lock-step run of W1's RTL against B0's (26 of 26 checks over 2,000,000 cycles) and the spare records. The hand-off views of all five were built, 11 files a level. Flat timing and the target checks are in ``runs/excerpts/flat_timing*.txt`` and ``runs/excerpts/targets_final*.txt``, copied from the run's log. No result line of the log starts with FAIL. The two PENDING lines are W's and W1's repack setup margin:

::

  PASS  rri         block power                     94.998 mW on the workload at TT in mode func  (at most 97 mW)
  PASS  rri_bank    power against W                 16.708 mW on the workload at TT  (at most 17.037 mW, W's figure)
  PASS  rri_repack  power against W                 15.467 mW on the workload at TT  (at most 15.467 mW, W's figure)
  PASS  rri         own power against W             12.700 mW: block 94.998 less 4 x 16.708 and 15.467  (at most 16.302 mW, W's figure)
  PENDING  rri_repack  setup margin SS                 +9.6 ps in func, req3_credit to g_port[3].u_port.credit_pulse$_DFF_P_/D; shift +7494.2 ps  (at least 20 ps, listed as w1_setup_margin)
  PASS  rri_repack  setup against W SS              +9.6 ps in func  (at least W's +9.6 ps, whether or not listed)
  PASS  all         flat setup margin SS            +24 ps in func; shift +655 ps  (at least 20 ps)

The A0 and A1 items ``setup_margin`` and ``scan_hold_cells`` of ``signoff/pending`` are aims of the project that no script of this run judges; they stay open with release 1.0's figures. After the run the clone's tree was clean.

Release 1.4 meets its definition of done: every level of A0, A1, B0, W and W1 gives SIGNOFF PASS with the release bars, every project script passes on each, the hand-off views of all five are built in ``build/handoff/``, and make exited 0.

Port budgets of W1
------------------

The slack of each interface was read from the functional-mode timing tables of ``rri_w1``'s sign-off run in this release run (SS for setup, FF for hold), as in run record 018, by a short script outside the repository that is not a project check. The same reading of ``rri_b0``'s run in this release run gives the B0 column of the integration note's table exactly, and W1's figures are those of the integration note's section Derivative W.

What was not run
----------------

- The repack partition's 20 ps setup margin of W and W1 stays open (``w_setup_margin``, ``w1_setup_margin``), with W's +9.6 ps.
- The check bits' glitch power of W1 and the spine pins' slews at three stages were not measured (run record 019).
