012 Release 1.2
===============

Release 1.2 was built in a clean clone with ``build/`` a link to an empty folder on the scratch disk, in two runs on the same build folder:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Commit
     - What it did
   * - record run (run 011)
     - ddfa296
     - ``make signoff-b0 RECORD=--record``: every B0 level from its sources to GDS, the sign-off command on each, writing B0's figures into ``runs/signoff.csv``, and B0's project scripts; exit 2 on the target checks, 01:50 to 02:37 UTC
   * - release run
     - 38dbf79
     - ``make signoff RELEASE=--release``: A0 and A1 from their sources to GDS, the sign-off command with the release bars on every level of A0, A1 and B0 against the record, every project script of each stepping, and the hand-off views of all three; exit 2 on B0's target checks, 03:05 to 05:18 UTC

Commit 38dbf79 differs from ddfa296 only in ``runs/signoff.csv``, where the B0 rows took the figures of the record run. The A0 and A1 rows are those of release 1.1, and the release run's sign-off runs of A0 and A1 matched them. The B0 layouts of the record run were reused, since no input of a B0 stage had changed.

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
     - +20.5
     - +10.2
     - 9,790.3
     - 15.92
   * - ``rri_b0``
     - SIGNOFF PASS
     - +33.3
     - +9.7
     - 1,779.1
     - 96.59 (block)

The verdict lines and figures of each run are in ``runs/excerpts/signoff_LEVEL.txt``, with ``_a1`` and ``_b0`` for the later steppings.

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
     - pass, setup +21 ps, hold +10 ps
   * - target checks (``make targets STAGE=final``)
     - pass
     - pass
     - fail: one item, the repack partition's reach to a spare cluster (22.9 um, 64 cells beyond 20 um)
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

Flat timing and the target checks are in ``runs/excerpts/flat_timing*.txt`` and ``runs/excerpts/targets_final*.txt``. The failing item is the one of the record run (run 011):

::

  FAIL  rri_repack  cell to spare cluster           farthest cell 22.9 um (u_staging.g_requester[2].g_bank[0].g_beat[2].stored_data[4]$_DFF_P_), 64 cells beyond 20 um  (at most 20 um)

Release 1.2 therefore does not meet its definition of done: every level of A0, A1 and B0 gives SIGNOFF PASS with the release bars, and the hand-off views are built, but one project check fails on B0, and make exited with status 2. A0 and A1 are as in release 1.1, now with their hand-off views.

What was not run
----------------

The hand-off views were built by the release run and not read by any check of their own beyond the flow's writing of them. The trials of run 011 are not part of this release.
