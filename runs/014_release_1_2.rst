014 Release 1.2
===============

Release 1.2 was built again in a clean clone with ``build/`` a link to an empty folder on the scratch disk, in two runs on the same build folder, after the first release run (run 012) had failed on B0's spare reach:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Commit
     - What it did
   * - record run (run 013)
     - 08396c6
     - ``make signoff-b0 RECORD=--record``: every B0 level from its sources to GDS, the sign-off command on each, writing B0's figures into ``runs/signoff.csv``, and B0's project scripts; exit 0, 07:23 to 08:05 UTC
   * - release run
     - b981a19
     - ``make signoff RELEASE=--release``: A0 and A1 from their sources to GDS, the sign-off command with the release bars on every level of A0, A1 and B0 against the record, every project script of each stepping, and the hand-off views of all three; exit 0, 08:09 to 10:20 UTC

Commit b981a19 differs from 08396c6 only in ``runs/signoff.csv``, where the B0 rows took the figures of the record run. The A0 and A1 rows are those of release 1.1, and the release run's sign-off runs of A0 and A1 matched them. The B0 layouts of the record run were reused, since no input of a B0 stage had changed.

Sign-off
--------

.. list-table:: Sign-off runs of the release run, each with the release bars
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - Power at TT (mW)
   * - ``rri_bank``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 1,219.9
     - 19.25
   * - ``rri_repack``
     - SIGNOFF PASS
     - +6.4
     - +7.1
     - 9,793.1
     - 16.21
   * - ``rri``
     - SIGNOFF PASS
     - +27.2
     - +8.5
     - 1,738.9
     - 106.23 (block)
   * - ``rri_bank_a1``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 1,219.9
     - 19.25
   * - ``rri_repack_a1``
     - SIGNOFF PASS
     - +6.2
     - +8.0
     - 9,793.1
     - 16.22
   * - ``rri_a1``
     - SIGNOFF PASS
     - +27.2
     - +8.7
     - 1,738.9
     - 106.23 (block)
   * - ``rri_bank_b0``
     - SIGNOFF PASS
     - +53.2
     - +7.1
     - 1,202.8
     - 16.89
   * - ``rri_repack_b0``
     - SIGNOFF PASS
     - +20.2
     - +10.2
     - 9,790.3
     - 15.93
   * - ``rri_b0``
     - SIGNOFF PASS
     - +29.3
     - +5.6
     - 1,712.4
     - 96.33 (block)

Every run's record check passed against ``runs/signoff.csv``. The verdict lines and figures of each run are in ``runs/excerpts/signoff_LEVEL.txt``, with ``_a1`` and ``_b0`` for the later steppings.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - A0
     - A1
     - B0
   * - flat timing, both modes at SS, TT and FF
     - pass, setup +6 ps, hold +8 ps
     - pass, setup +6 ps, hold +9 ps
     - pass, setup +27 ps, hold +10 ps
   * - target checks (``make targets STAGE=final``)
     - pass
     - pass
     - pass, B0's four targets among them
   * - scan shift, reset simulation
     - 18 passed, 33 and 33 passed
     - 18 passed, 33 and 33 passed
     - 18 passed, 33 and 33 passed
   * - equivalence of the final netlists
     -
     - equivalent at every level
     - equivalent at every level
   * - GDS XOR against A0
     -
     - metal and vias only (M2 to M6, V1 to V5)
     -
   * - pin order against ``doc/pin_order/``
     - same
     - same
     - same
   * - spare record
     -
     - ``doc/spares.rst``
     - ``doc/spares_b0.rst``
   * - hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC of both modes)
     - built, 11 files a level
     - built, 11 files a level
     - built, 11 files a level

Flat timing and the target checks are in ``runs/excerpts/flat_timing*.txt`` and ``runs/excerpts/targets_final*.txt``; no result line of the log starts with FAIL. B0's four targets read:

::

  PASS  rri         block power                     96.33 mW on the workload at TT in mode func  (at most 100 mW)
  PASS  rri_repack  scan hold cells                 19 of 2259 hold cells on the scan inputs of 19248 scan flops  (at most 2000)
  PASS  rri_repack  setup margin SS                 +20.2 ps in func, req0_credit to g_port[0].u_port.credit_pulse$_SDFF_PP0_/D; shift +7552.9 ps  (at least 20 ps)
  PASS  all         flat setup margin SS            +27 ps in func; shift +741 ps  (at least 20 ps)

Release 1.2 meets its definition of done: every level of A0, A1 and B0 gives SIGNOFF PASS with the release bars, every project script passes on each stepping, the hand-off views are built, and make exited 0. A0 and A1 are as in release 1.1, now with their hand-off views. The spare record that the run wrote for B0 equals the record run's and is committed as ``doc/spares_b0.rst``.

B0's targets on a bad input
---------------------------

On 2026-12-25, after the release, the target script (``scripts/check_figures.py --stepping b0``) was run once more on the release clone's build folder, with B0's run names pointing at A1's sign-off runs, and with A1's bench report, clock measurements, layouts and flat timing, which miss all four of B0's bars. With the committed ``signoff/pending``, which lists none of B0's four keys, it failed on each and exited 1:

::

  FAIL  rri         block power                     106.23 mW on the workload at TT in mode func  (at most 100 mW)
  FAIL  rri_repack  scan hold cells                 2277 of 3573 hold cells on the scan inputs of 19248 scan flops  (at most 2000)
  FAIL  rri_repack  setup margin SS                 +6.2 ps in func, req2_credit to g_port[2].u_port.credit_pulse$_DFF_P_/D; shift +7638.8 ps  (at least 20 ps)
  FAIL  all         flat setup margin SS            +6 ps in func; shift +754 ps  (at least 20 ps)

With a pending list that names the four keys (``b0_power``, ``b0_scan_hold_cells``, ``b0_setup_margin``, ``b0_flat_setup``) the same four lines read PENDING and it exited 0; on B0's own runs with that list it passed each and noted that the key is still listed. This run used the files of commit b981a19 and wrote nothing into the repository.

What was not run
----------------

The hand-off views were built by the release run and not read by any check of their own beyond the flow's writing of them. The trials of run 013 are not part of this release.
