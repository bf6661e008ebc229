021 Every patch in CI, the top's IR on buildable rows, and release 1.5
======================================================================

This record holds two mends and the release that signs off after them. ``make check`` judged only A0's RTL and testbench and only A0's placed bank and settings, while A1, B0, W and W1 ship the behaviour of ``eco/rtl.patch`` and W1 adds ``w1/rtl.patch``. And the tops of A0, A1 and B0 were fed in their IR runs at y = 12.45 + 40 j um on the VDD and the VSS straps alike, a pattern that no chip layer above M9 can supply, since that layer runs horizontally and reaches one net along a row (Falun-RRI specification, section Derivative W, Power grid and IR drop; Falun-RRI integration, section Routing layers). No RTL, layout or flow setting changed.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 3c4ce04
     - ``make check`` also runs ``bench-w1`` (the sign-off command's design, bench, coverage and mutant checks on W1's configuration, whose sources carry A1's RTL and testbench patches, B0's and W1's), ``floorplan-check-w1`` (the floorplan and scan check on W1's placed bank with W1's settings) and ``early-w1`` (the early checks on W1's placed bank and on the netlists of W1's repack partition, which is B0's, and W1's top). The README says what ``make check`` covers.
   * - d6e681e
     - ``signoff/rri.toml``, ``rri_a1.toml`` and ``rri_b0.toml`` feed the top's IR run at VSS rows y = 2.45 + 40 j um and VDD rows y = 22.45 + 40 j um, 13 rows each, written by ``scripts/ir_sources.py`` from each top's final DEF, as W's and W1's are. The specification's section Layers, power grid and IR drop states the rows.

CI on every patch
-----------------

Each case below ran ``.ci/run`` (which installs pytest and runs ``make check``) in a clean clone with ``build/`` a link to an empty folder and an empty HOME, on the commit named, with the change named made to the clone's working tree alone. The third case reused the second case's clone and build folder, with ``eco/rtl.patch`` restored before its change. These clones did not stand beside the locked limits, so the sign-off command's lock check read N/A in them; it passed in the release run below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Commit
     - Change in the clone
     - Result
   * - 5ed9cfc, before the mend
     - change a's start rule in ``eco/rtl.patch`` made ``credit_count > CREDIT_BITS'(BEATS)``, so that a requester that holds exactly four credits never receives a line
     - exit 0 after 6 min 10 s: A0's bench 16 of 16, coverage 3 of 3, mutants 2 of 2, every early and floorplan check passed, and the short lock-step run 26 passed, 0 failed, since both of its sides carry the fault
   * - 3c4ce04, after the mend
     - the same start rule
     - exit 2 after 5 min 55 s, at ``bench-w1``: A0's bench passed; W1's bench 12 of 16, with ``test=protocol``, ``test=directed`` and ``test=regs`` stopped by the watchdog at 400,000 cycles and ``test=credit`` failing on "port 0 sent 12 beats on 16 credits"; W1's coverage and mutant checks could not run, since the bench fails with no mutant on
   * - 3c4ce04, after the mend
     - the sticky bit's set in ``eco/rtl.patch`` without the term ``|uncorrectable_event``
     - exit 2 after 6 min 4 s, at ``bench-w1``: W1's bench 15 of 16, ``test=ecc`` failing on "register 008 reads 00000000, expected 00000004"
   * - d6e681e
     - none
     - exit 0 after 12 min 48 s, with a release run of the same commit working on the machine beside it: both benches 16 of 16 with coverage and mutants passed, the floorplan and scan checks of A0's and W1's placed banks, the early checks of the six levels and the short lock-step run (26 passed)

In the working build, with layout runs beside them, ``bench-w1`` took 5 min, ``early-w1`` 2 min 15 s and ``floorplan-check-w1`` 2 s; the former ``make check`` took 6 min 10 s in the first case above. At 9b37a44, after the release run and with no other run on the machine, ``.ci/run`` passed in a clean clone with an empty HOME in 13 min 44 s. CI's aim is 20 minutes. ``make check`` does not route or sign off a layout, and it builds A1, B0 and W only as far as the B0 netlists that W1 takes; ``make signoff`` does the rest. The equivalence check in CI is still A0's placed bank, and the lock-step run compares W1 with B0, which share A1's and B0's patches.

Supply points of the tops of A0, A1 and B0
------------------------------------------

The three tops have ten M9 straps of each net, 2.151 to 502.749 um. The points now lie on VSS rows at y = 2.45 + 40 j um and VDD rows at y = 22.45 + 40 j um, for j = 0 to 12, 130 points a net, with each VDD and VSS row 20 um apart; the last VDD row, 502.45 um, lies 0.3 um inside the straps' north end. A VSS row stands under the south strip, as in W, whose south strip read 1.5001% on VSS with the rows from 32.45 um.

Before the release run, the sign-off command's power and ir checks alone (``--only power,ir``) ran on A0's top in the working build, once with the former points and once with the new ones. Such a run counts the partitions only by what their Liberty views state, that is at zero, so it gives the top's own drop and not the sign-off figure:

.. list-table:: A0's top with the partitions' currents left out (``--only power,ir``, own power 13.003 mW)
   :header-rows: 1

   * - Points
     - VDD
     - VSS
   * - y = 12.45 + 40 j um for both nets (release 1.4)
     - 0.414%
     - 0.404%
   * - VSS at 2.45 + 40 j, VDD at 22.45 + 40 j um
     - 0.453%
     - 0.392%

The sign-off figures with the partitions' currents come from the release run below:

.. list-table:: Static drop of the tops at the workload at TT, from the sign-off runs of the release run (limit 1.5% a level)
   :header-rows: 1

   * - Top
     - fed at y = 12.45 + 40 j um on both nets (release 1.4)
     - VDD, rows at 22.45 + 40 j um
     - VSS, rows at 2.45 + 40 j um
     - Worst drop at
   * - ``rri`` (A0)
     - 0.67% and 0.73%
     - 0.769%
     - 0.737%
     - ``u_bank1``'s supply pins at (89.05, 100.18) um for VDD and (89.05, 99.79) um for VSS
   * - ``rri_a1``
     - 0.67% and 0.73%
     - 0.769%
     - 0.737%
     - the same pins
   * - ``rri_b0``
     - 0.64% at worst
     - 0.678%
     - 0.650%
     - the same pins as A0's

Against release 1.4 the worst drop of A0 and A1 rose by 0.10 points on VDD and by 0.01 points on VSS, and B0's worst drop by 0.04 points. Where the former worst points lay was not read, so this record gives no cause for the rise. Every top stays under its 1.5% with about half of it to spare, so no grid was changed. The partitions were not touched, and their drops equal those of release 1.4.

Release run
-----------

The release run is ``make signoff RELEASE=--release`` at d6e681e in a clean clone with ``build/`` a link to an empty folder. Nothing in ``runs/signoff.csv`` had to change, since the record holds no IR figure and no layout changed, so no record run came first. A first start at 12:17 UTC ran in a clone where the sign-off command's lock check found no locked files to compare and read N/A; it was stopped by hand at 12:56, after A0's bank and repack partition, and started again at 12:56:28 in a fresh clone and build folder, where the lock check passed at every level.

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
     - 13:07
   * - ``rri_repack``
     - SIGNOFF PASS
     - +6.4
     - +7.1
     - 9,793.1
     - 16.21
     - 13:33
   * - ``rri``
     - SIGNOFF PASS
     - +27.2
     - +8.5
     - 1,738.9
     - 106.23 (block)
     - 13:49
   * - ``rri_bank_a1``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 1,219.9
     - 19.25
     - 13:59
   * - ``rri_repack_a1``
     - SIGNOFF PASS
     - +6.2
     - +8.0
     - 9,793.1
     - 16.22
     - 14:19
   * - ``rri_a1``
     - SIGNOFF PASS
     - +27.2
     - +8.7
     - 1,738.9
     - 106.23 (block)
     - 14:35
   * - ``rri_bank_b0``
     - SIGNOFF PASS
     - +53.2
     - +7.1
     - 1,202.8
     - 16.89
     - 14:56
   * - ``rri_repack_b0``
     - SIGNOFF PASS
     - +20.2
     - +10.2
     - 9,790.3
     - 15.93
     - 15:17
   * - ``rri_b0``
     - SIGNOFF PASS
     - +29.3
     - +5.6
     - 1,712.4
     - 96.33 (block)
     - 15:33
   * - ``rri_bank_w``
     - SIGNOFF PASS
     - +76.1
     - +13.3
     - 1,195.7
     - 17.04
     - 15:50
   * - ``rri_repack_w``
     - SIGNOFF PASS
     - +9.6
     - +7.8
     - 9,747.1
     - 15.47
     - 16:13
   * - ``rri_w``
     - SIGNOFF PASS
     - +57.6
     - +6.4
     - 1,729.7
     - 99.92 (block)
     - 16:28
   * - ``rri_bank_w1``
     - SIGNOFF PASS
     - +76.1
     - +13.3
     - 1,195.7
     - 16.71
     - 16:47
   * - ``rri_repack_w1``
     - SIGNOFF PASS
     - +9.6
     - +7.8
     - 9,747.1
     - 15.47
     - 17:10
   * - ``rri_w1``
     - SIGNOFF PASS
     - +45.6
     - +2.7
     - 2,036.4
     - 95.00 (block)
     - 17:25

The setup, hold, area and power figures are each run's report and equal release 1.4's at every level. Every run's record check passed against ``runs/signoff.csv``. A0's, A1's and B0's project scripts passed: flat timing in both modes at SS, TT and FF (setup at SS +6, +6 and +27 ps at worst), the target checks (the top's IR items read 0.769, 0.769 and 0.678%), the scan shift through 18 chains and the reset simulation (33 and 33) on each, the equivalence of A1's and B0's final netlists with their RTL at every level, A1's GDS XOR against A0 (M2 to M6 and V1 to V5 differ, nothing else), the pin orders and the spare records, which came out unchanged. No result line of the log starts with FAIL. The verdict lines and figures of the fifteen runs are in ``runs/excerpts/signoff_LEVEL.txt``, and flat timing and the target checks in ``runs/excerpts/flat_timing*.txt`` and ``targets_final*.txt``, copied from the run's log.

W's and W1's parts passed as well: every project script of W and W1 (flat timing, the target checks with W1's power bars, the credit sample gates, the scan shift and reset simulations, the lock-step run of W1's RTL against B0's, the equivalence of W's and W1's final netlists with their RTL, the pin orders against W's and the spare records), and the hand-off views of all five were built, 11 files a level. make exited 0 at 17:34:46 UTC, 4 h 38 min after the start, against 3 h 31 min for release 1.4's release run on the former machine, whose sign-off runs were about a quarter faster. The two PENDING lines of the log are W's and W1's repack setup margin, as in release 1.4. After the run the clone's tree was clean.

Release 1.5 is commit d6e681e, and it meets its definition of done: every level of A0, A1, B0, W and W1 gives SIGNOFF PASS with the release bars, every project script passes on each, the hand-off views of all five are built in ``build/handoff/``, and make exited 0.

What was not run
----------------

- No record run: no recorded figure could move.
- The equivalence check in CI stays on A0's placed bank; CI runs no equivalence on W1's netlists and no layout of A1, B0, W or W1 beyond W1's placed bank.
- The A0 and A1 aims ``setup_margin`` and ``scan_hold_cells`` and W's and W1's ``w_setup_margin`` and ``w1_setup_margin`` stay open with their figures.
