018 Release 1.3
===============

Release 1.3 signs off A0, A1, B0 and the derivative W in one release run. It ran in the clone of W's record run (run 017), whose build folder had been empty before that run's attempts and then held B0's synthesis and W's layouts:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Commit
     - What it did
   * - record run (run 017)
     - e5eda68
     - ``make signoff-w RECORD=--record``: every W level from B0's netlists to GDS, the sign-off command on each, writing W's figures into ``runs/signoff.csv`` (committed alone as 75a2334), and W's project scripts; exit 0, 14:16 to 14:58 UTC on 2026-12-25
   * - release run
     - f9e0025
     - ``make signoff RELEASE=--release``: A0, A1 and B0's layouts from their sources to GDS, W on the layouts of the record run, the sign-off command with the release bars on every level of A0, A1, B0 and W against the record, every project script of each, and the hand-off views of all four; exit 0, 15:17:59 to 18:17:29 UTC on 2026-12-25

Commit f9e0025 differs from e5eda68 in ``runs/signoff.csv`` (W's rows of the record run), in ``w/w.mk``, where ``make spares`` now also writes W's spare record, and in documents, run records and their excerpts. No input of a W stage or of B0's synthesis changed, so the release run ran no W stage and took W's layouts from the record run, and took B0's netlists from the record run's synthesis. A0, A1 and B0's layouts were built afresh (B0 from its floorplan stage on), since the clone's build folder held none of their stages.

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
     - Finished (UTC)
   * - ``rri_bank``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 1,219.9
     - 19.25
     - 15:25
   * - ``rri_repack``
     - SIGNOFF PASS
     - +6.4
     - +7.1
     - 9,793.1
     - 16.21
     - 15:46
   * - ``rri``
     - SIGNOFF PASS
     - +27.2
     - +8.5
     - 1,738.9
     - 106.23 (block)
     - 15:59
   * - ``rri_bank_a1``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 1,219.9
     - 19.25
     - 16:06
   * - ``rri_repack_a1``
     - SIGNOFF PASS
     - +6.2
     - +8.0
     - 9,793.1
     - 16.22
     - 16:26
   * - ``rri_a1``
     - SIGNOFF PASS
     - +27.2
     - +8.7
     - 1,738.9
     - 106.23 (block)
     - 16:40
   * - ``rri_bank_b0``
     - SIGNOFF PASS
     - +53.2
     - +7.1
     - 1,202.8
     - 16.89
     - 16:56
   * - ``rri_repack_b0``
     - SIGNOFF PASS
     - +20.2
     - +10.2
     - 9,790.3
     - 15.93
     - 17:19
   * - ``rri_b0``
     - SIGNOFF PASS
     - +29.3
     - +5.6
     - 1,712.4
     - 96.33 (block)
     - 17:32
   * - ``rri_bank_w``
     - SIGNOFF PASS
     - +76.1
     - +13.3
     - 1,195.7
     - 17.04
     - 17:41
   * - ``rri_repack_w``
     - SIGNOFF PASS
     - +9.6
     - +7.8
     - 9,747.1
     - 15.47
     - 17:58
   * - ``rri_w``
     - SIGNOFF PASS
     - +57.6
     - +6.4
     - 1,729.7
     - 99.92 (block)
     - 18:13

The setup and hold figures are the runs' worst slacks over every path, read from each run's report. Every run's record check passed against ``runs/signoff.csv`` (18 or 19 items a level). The figures of A0, A1 and B0 equal those of release 1.2, and W's those of its record run. The verdict lines and figures of each run are in ``runs/excerpts/signoff_LEVEL.txt``, with ``_a1``, ``_b0`` and ``_w`` for the later steppings and W.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Check
     - A0
     - A1
     - B0
     - W
   * - flat timing, both modes at SS, TT and FF
     - pass, setup +6 ps, hold +8 ps
     - pass, setup +6 ps, hold +9 ps
     - pass, setup +27 ps, hold +10 ps
     - pass, setup +51 ps, hold +9 ps
   * - target checks (``make targets STAGE=final``)
     - pass
     - pass
     - pass, B0's four targets among them
     - pass, with ``w_setup_margin`` pending (+9.6 ps against 20 ps)
   * - credit sample gates in the final netlist
     -
     -
     - 4 of 4 registers clocked through a gate
     - 4 of 4 registers clocked through a gate
   * - scan shift, reset simulation
     - 18 passed, 33 and 33 passed
     - 18 passed, 33 and 33 passed
     - 18 passed, 33 and 33 passed
     - 18 passed, 33 and 33 passed
   * - equivalence of the final netlists
     -
     - equivalent at every level
     - equivalent at every level
     - equivalent at every level, with B0's RTL
   * - GDS XOR against A0
     -
     - metal and vias only (M2 to M6, V1 to V5)
     -
     -
   * - pin order
     - same as ``doc/pin_order/``
     - same
     - same
     - same as W's own orders (``_w``)
   * - spare record
     -
     - ``doc/spares.rst``
     - ``doc/spares_b0.rst``
     - ``doc/spares_w.rst``
   * - hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC of both modes)
     - built, 11 files a level
     - built, 11 files a level
     - built, 11 files a level
     - built, 11 files a level

Flat timing and the target checks are in ``runs/excerpts/flat_timing*.txt`` and ``runs/excerpts/targets_final*.txt``, copied from the run's log. No result line of the log starts with FAIL. The only PENDING line is W's repack setup margin:

::

  PASS  rri         block power                     99.92 mW on the workload at TT in mode func  (at most 100 mW)
  PASS  rri_repack  scan hold cells                 16 of 2194 hold cells on the scan inputs of 19260 scan flops  (at most 2000)
  PENDING  rri_repack  setup margin SS                 +9.6 ps in func, req3_credit to g_port[3].u_port.credit_pulse$_DFF_P_/D; shift +7494.2 ps  (at least 20 ps, listed as w_setup_margin)
  PASS  all         flat setup margin SS            +51 ps in func; shift +644 ps  (at least 20 ps)

The A0 and A1 items ``setup_margin`` and ``scan_hold_cells`` of ``signoff/pending`` are aims of the project that no script of this run judges; they stay open with release 1.0's figures (README, What is open). After the run the clone's tree was clean: the spare records and pin orders that the run wrote equal the committed ones.

Release 1.3 meets its definition of done: every level of A0, A1, B0 and W gives SIGNOFF PASS with the release bars, every project script passes on each, the hand-off views of all four are built in ``build/handoff/``, and make exited 0 after 2 h 59 min.

Port budgets of W
-----------------

The slack of each interface of the Falun-RRI interface, section Ports, was read from the functional-mode timing tables of ``rri_w``'s sign-off run in this release run (SS for setup, FF for hold), as the least slack of the endpoints whose worst path starts at an input of the interface or ends at an output of it. The same reading of ``rri_b0``'s run gives the B0 column of the integration note's table exactly, and W's figures equal those read from the record run's tables, which the integration note's section Port budgets gives: DFI inputs +281.5 and +9.4 ps, requester outputs +108.5 and +64.6 ps, credit inputs +57.6 and +6.4 ps, slot release outputs +238.9 and +84.7 ps, AHB-Lite inputs +934.6 and +9.0 ps, AHB-Lite outputs +1,019.5 and +61.1 ps. The reading was done by a short script outside the repository and is not a project check.

What was not run
----------------

The hand-off views were built and not read by any check of their own beyond the flow's writing of them. The release run was not repeated in a second, empty build folder, so W's layouts and B0's netlists in it are those of the record run's folder, built at e5eda68 and at the attempts before it with the same stage inputs (run 017). Every B0 figure of this run, whose B0 layouts were built afresh, equals release 1.2's.
