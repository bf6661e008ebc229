019 Power revision W1
=====================

W1 is a full-layer revision of derivative W for power, with W's function, pins and outlines, and a bar of 97 mW on the block's power at the workload at TT (Falun-RRI specification, section Power revision W1). This record holds the breakdown of W's power that the plan rests on, each change with its estimate and its measured gain, and W1's runs.

Breakdown of W
--------------

The tables below are the output of ``scripts/power_breakdown.py --runs BUILD/signoff --suffix _w --groups 6 --block-groups 20``, read on the build folder of release 1.3's release run (run 018), whose W figures equal those of W's record run (run 017). The script reads each level's ``power/instances.tsv`` from its sign-off run, checks that the classes add up to the level's ``power_mw`` and that the block adds up to the top's, and sorts the cells into classes by their names and cells as in run record 009. The top's distribution buffers, which W's flow names ``spine_root``, ``spine_pair`` and ``spine_pin``, fall into the class of logic there; the table of instance groups, which the script now also writes, lists them apart and counts each partition once for every copy. Clock figures are the means of the registers' clock pin toggles in the run's activity. All figures are at TT with the locked testbench's workload.

.. code-block:: text

   rri_w: block power by level

   Level             Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   rri x 1         251,209          7.272           9.027         0.004      16.303
   rri_bank x 4    124,696         56.788           6.190         5.168      68.147
   rri_repack x 1  295,238          8.334           7.114         0.019      15.467
   block           671,143         72.395          22.331         5.191      99.917

.. code-block:: text

   rri_w: block power at TT with the workload (the top's own cells, 4 x rri_bank, 1 x rri_repack)

   Class                      Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   SRAMs                         40         49.689           0.145         5.156      54.990
   clock network and gates    2,696          2.528           3.531         0.002       6.061
   registers                 25,913         12.330           1.331         0.014      13.675
   spare cells                3,768          0.571           0.000         0.000       0.571
   logic                     32,613          4.754          10.116         0.011      14.881
   tie cells                  2,752          0.000           0.000         0.000       0.000
   hold cells                 8,603          0.590           0.709         0.000       1.300
   repair buffers             7,337          0.697           2.861         0.004       3.562
   spine and port buffers     7,155          1.235           3.638         0.004       4.877
   fill and taps            580,266          0.000           0.000         0.000       0.000
   block                    671,143         72.395          22.331         5.191      99.917

.. code-block:: text

   rri_w: the 20 instance groups of most power over the block

   Group                                                                            Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   rri_bank: SRAMs (x 4)                                                               40         49.689           0.145         5.156      54.990
   rri: distribution spine_pair buffers                                             1,180          1.595           4.359         0.000       5.954
   rri_repack: registers u_staging.g_requester[*].g_bank[*].g_beat[*].stored_data  16,384          2.602           0.179         0.006       2.787
   rri_repack: clock tree and gates                                                 2,088          1.029           1.641         0.001       2.672
   rri_repack: logic                                                               11,293          0.607           2.051         0.003       2.661
   rri_bank: spine and port buffers (x 4)                                           3,264          0.543           1.677         0.001       2.221
   rri_bank: clock tree and gates (x 4)                                               432          0.702           1.406         0.000       2.108
   rri: distribution spine_root buffers                                               590          0.786           1.251         0.000       2.037
   rri_repack: repair buffers                                                       4,409          0.327           1.689         0.003       2.019
   rri: logic                                                                       2,731          0.942           0.963         0.000       1.906
   rri_repack: registers g_port[*].u_port.req_data                                  1,024          1.613           0.116         0.003       1.732
   rri_bank: logic (x 4)                                                           16,664          0.715           1.006         0.007       1.728
   rri_repack: spine and port buffers                                               2,183          0.399           1.164         0.002       1.565
   rri_bank: registers u_input.in_data (x 4)                                        2,048          1.235           0.121         0.001       1.357
   rri: clock tree and gates                                                          176          0.797           0.484         0.000       1.281
   rri_bank: registers u_readout.out_data (x 4)                                     1,024          0.905           0.316         0.002       1.222
   rri: spine and port buffers                                                      1,708          0.292           0.797         0.001       1.091
   rri_repack: registers g_input[*].u_input.beat_data                               1,024          0.863           0.165         0.000       1.028
   rri_bank: registers u_readout.bk_data (x 4)                                      1,024          0.883           0.097         0.001       0.981
   rri_bank: hold cells (x 4)                                                       5,452          0.355           0.558         0.000       0.913

.. code-block:: text

   rri_w: power at TT with the workload

   Class                      Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   SRAMs                          0          0.000           0.000         0.000       0.000
   clock network and gates      176          0.797           0.484         0.000       1.281
   registers                  1,415          2.332           0.224         0.000       2.556
   spare cells                  392          0.060           0.000         0.000       0.060
   logic                      4,656          3.432           7.059         0.001      10.492
   tie cells                      0          0.000           0.000         0.000       0.000
   hold cells                   957          0.113           0.067         0.000       0.180
   repair buffers             1,808          0.245           0.397         0.001       0.642
   spine and port buffers     1,708          0.292           0.797         0.001       1.091
   fill and taps            240,097          0.000           0.000         0.000       0.000
   level                    251,209          7.272           9.027         0.004      16.303

.. code-block:: text

   rri_w: registers by RTL group, the 6 of most power

   Register group               Flops  Internal (mW)  Switching (mW)  Total (mW)  Total per flop (uW)  Internal per flop (uW)  Clock (MHz)
   u_dfi_capture0.capture_data    256          0.461           0.056       0.518                2.022                   1.801         1000
   u_dfi_capture1.capture_data    256          0.461           0.056       0.517                2.020                   1.802         1000
   u_dfi_encode1.spine_data       256          0.461           0.047       0.508                1.984                   1.800         1000
   u_dfi_encode0.spine_data       256          0.459           0.042       0.502                1.960                   1.794         1000
   u_dfi_encode1.spine_check       32          0.058           0.007       0.064                2.015                   1.803         1000
   u_dfi_encode0.spine_check       32          0.057           0.006       0.064                1.986                   1.793         1000

.. code-block:: text

   rri_bank_w: power at TT with the workload

   Class                     Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   SRAMs                        10         12.422           0.036         1.289      13.747
   clock network and gates     108          0.175           0.352         0.000       0.527
   registers                 1,383          1.126           0.156         0.001       1.283
   spare cells                 256          0.039           0.000         0.000       0.039
   logic                     4,166          0.179           0.251         0.002       0.432
   tie cells                   688          0.000           0.000         0.000       0.000
   hold cells                1,363          0.089           0.139         0.000       0.228
   repair buffers              280          0.031           0.194         0.000       0.225
   spine and port buffers      816          0.136           0.419         0.000       0.555
   fill and taps            22,104          0.000           0.000         0.000       0.000
   level                    31,174         14.197           1.548         1.292      17.037

.. code-block:: text

   rri_bank_w: registers by RTL group, the 6 of most power

   Register group      Flops  Internal (mW)  Switching (mW)  Total (mW)  Total per flop (uW)  Internal per flop (uW)  Clock (MHz)
   u_input.in_data       512          0.309           0.030       0.339                0.662                   0.603          230
   u_readout.out_data    256          0.226           0.079       0.306                1.194                   0.883          459
   u_readout.bk_data     256          0.221           0.024       0.245                0.958                   0.862          459
   u_arrival.mask        128          0.152           0.001       0.153                1.195                   1.187         1000
   u_input.in_check       64          0.039           0.005       0.043                0.679                   0.605          230
   u_arrival.ready        32          0.039           0.000       0.039                1.216                   1.210         1000

.. code-block:: text

   rri_repack_w: power at TT with the workload

   Class                      Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   SRAMs                          0          0.000           0.000         0.000       0.000
   clock network and gates    2,088          1.029           1.641         0.001       2.672
   registers                 18,966          5.494           0.484         0.009       5.987
   spare cells                2,352          0.356           0.000         0.000       0.356
   logic                     11,293          0.607           2.051         0.003       2.661
   tie cells                      0          0.000           0.000         0.000       0.000
   hold cells                 2,194          0.122           0.085         0.000       0.207
   repair buffers             4,409          0.327           1.689         0.003       2.019
   spine and port buffers     2,183          0.399           1.164         0.002       1.565
   fill and taps            251,753          0.000           0.000         0.000       0.000
   level                    295,238          8.334           7.114         0.019      15.467

.. code-block:: text

   rri_repack_w: registers by RTL group, the 6 of most power

   Register group                                             Flops  Internal (mW)  Switching (mW)  Total (mW)  Total per flop (uW)  Internal per flop (uW)  Clock (MHz)
   u_staging.g_requester[*].g_bank[*].g_beat[*].stored_data  16,384          2.602           0.179       2.787                0.170                   0.159           28
   g_port[*].u_port.req_data                                  1,024          1.613           0.116       1.732                1.691                   1.575         1000
   g_input[*].u_input.beat_data                               1,024          0.863           0.165       1.028                1.004                   0.843          454
   g_port[*].u_port.read_select                                  64          0.085           0.004       0.090                1.402                   1.329         1000
   u_staging.present                                             64          0.080           0.002       0.083                1.294                   1.256         1000
   g_port[*].u_port.next_entry                                   48          0.061           0.003       0.064                1.338                   1.275         1000

What the breakdown shows
~~~~~~~~~~~~~~~~~~~~~~~~

- The distribution is the largest part of the top's own share: 8.59 mW of 16.30 mW, 5.95 mW of it in the 1,180 pair buffers, which drive the wires into the bank pins, 4.36 mW of that as switching. Every spine input of the bank toggles at a density of 0.49 to 0.50 in the bank's activity (for example ``sp_pc0_data[0]`` at 5.02e8 transitions a second), so the spine changes on every cycle, while a bank's input registers load at 230 MHz, in 23% of the cycles, and a pair of banks is addressed in 46%.
- The top's DFI capture registers (532 flops) and launch registers (600 flops) take 2.25 mW and load on every cycle; they are the top's only registers of note.
- In the bank the spine's cost beyond the top is small: its input port cells (``input`` buffers 0.125 mW), the hold cells on the spine inputs (``HB1`` cells, 0.127 mW) and the gated input registers (592 flops, 0.394 mW, clocked at 230 MHz).
- The repack partition's ``req_data`` registers (1,024 flops) take 1.73 mW at 1,000 MHz, the largest register group that still loads on every cycle; its staging registers (2.79 mW) are gated at 28 MHz.
- The SRAMs (54.99 mW) and the partitions' clock trees (2.67 mW and 4 x 0.53 mW) are the rest of the large groups.

Plan and review
---------------

The specification's section Power revision W1 took two changes from this breakdown: the launch registers copied for each pair of banks and gated by a beat for their pair, so that each pair's buffers, wires and bank inputs switch in 46% of the cycles, and the DFI capture registers gated by ``dfi_valid``. Their estimate was 4.4 mW. The requester output registers (about 0.7 mW), a scripted ECO for the bank pins' buffers (at most about 0.3 mW after the first change), a repack tree of lower insertion and sizing down were judged and not taken, since the first three need a new repack layout or touch less than the two changes save, and the two changes reached the bar by estimate. No slack above the bars was spent. A read of the plan against the project's files and two reviews given only the requirements and that section added rows P1 to P16 of the design review, which changed the lock-step assertions, the bars and the checks before any layout.

Layout
------

W1's top was laid out from its own synthesis in ``build/w1`` with W's settings in ``flow/w1``, in three runs of ``make w1`` from the first stage that changed. The partitions' stages ran in W1's folder on settings equal to W's in content, and their final DEF, parasitics, abstract and timing views equal those of release 1.3's release run byte for byte; only the GDS time stamps differ.

- The first placement put all 590 root buffers into the band of banks 0 and 1, since a buffer inserted on a net joins the group of its first load, and global routing overflowed by 1,155 tracks in the strip between the bands. The roots are now taken out of the group, and the overflow fell to 23.
- The pin placer moved 647 of the top's pins away from W's order, which the pin-order check found on the routed top. W1's floorplan now places every pin at W's place from ``doc/pin_order/rri_w.csv``, and global routing left 46 tracks of overflow, detailed routing no violation, and 120 bank pins took a buffer of their own (155 in W).
- With the pins at W's places the top's tree reached its own registers later, and the level balance put every level about 87 ps after W's at SS (final SS: top 638.9, u_bank0 643.3, u_bank1 650.9, u_bank2 636.7, u_bank3 646.5, u_repack 648.2 ps, spread 14.2 ps; W 551.7 to 554.8). The spread stays within the bound at every corner.

The flow's estimate of the top's own power at TT (``make power-estimate``, a 4,000 ns window of the workload simulated on the stage's netlist of the top) judged the change before detailed routing:

.. list-table:: The flow's estimate of the top's own power, mW
   :header-rows: 1

   * - Layout
     - Pair buffers
     - Root buffers
     - Clock tree and gates
     - Top's own cells
   * - W, placement
     - 5.870
     - 1.773
     - not built
     - 12.234
   * - W1, first placement
     - 2.809
     - 1.997
     - not built
     - 10.146
   * - W, global routing
     - 5.872
     - 1.781
     - 1.869
     - 14.305
   * - W1 with W's pins, global routing
     - 2.815
     - 1.928
     - 1.345
     - 11.087

Sign-off of W1
--------------

The three sign-off runs in the working build passed every check except ``record``, for which ``runs/signoff.csv`` had no W1 rows before the record run, and the top's ``levels``, which reads the partitions' verdicts. W1's targets (``make targets STAGE=final STEPPING=w1``), flat timing, the scan shift through all 18 chains, the reset simulation on the netlists and the RTL (33 of 33), the lock-step run of 2,000,000 cycles (26 of 26 checks, every count above zero), ``make equivalence-w1`` (all three levels equivalent), the pin-order check against W's orders and the spare record passed. The figures below come from those runs; the record run below repeats them.

.. list-table:: W against W1 at TT with the workload, sign-off (mW)
   :header-rows: 1

   * - Level
     - W (run 017)
     - W1
     - Bar
   * - bank, each
     - 17.037
     - 16.708
     - 17.037
   * - repack partition
     - 15.467
     - 15.467
     - 15.467
   * - top's own cells
     - 16.303
     - 12.700
     - 16.302
   * - block
     - 99.917
     - 94.998
     - 97

.. code-block:: text

   rri_w1: block power by level

   Level             Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   rri x 1         243,279          5.921           6.776         0.004      12.700
   rri_bank x 4    124,696         56.124           5.539         5.168      66.831
   rri_repack x 1  295,238          8.334           7.114         0.019      15.467
   block           663,213         70.379          19.429         5.191      94.998

.. code-block:: text

   rri_w1: the 20 instance groups of most power over the block

   Group                                                                            Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   rri_bank: SRAMs (x 4)                                                               40         49.689           0.145         5.156      54.990
   rri: distribution spine_pair buffers                                             1,180          0.725           2.101         0.000       2.826
   rri_repack: registers u_staging.g_requester[*].g_bank[*].g_beat[*].stored_data  16,384          2.602           0.179         0.006       2.787
   rri_repack: clock tree and gates                                                 2,088          1.029           1.641         0.001       2.672
   rri_repack: logic                                                               11,293          0.607           2.051         0.003       2.661
   rri: distribution spine_root buffers                                               590          0.721           1.523         0.000       2.244
   rri_bank: clock tree and gates (x 4)                                               432          0.702           1.406         0.000       2.108
   rri_repack: repair buffers                                                       4,409          0.327           1.689         0.003       2.019
   rri: logic                                                                       3,377          0.798           1.075         0.000       1.874
   rri_bank: spine and port buffers (x 4)                                           3,264          0.355           1.389         0.001       1.745
   rri_repack: registers g_port[*].u_port.req_data                                  1,024          1.613           0.116         0.003       1.732
   rri_bank: logic (x 4)                                                           16,664          0.715           1.006         0.007       1.728
   rri_repack: spine and port buffers                                               2,183          0.399           1.164         0.002       1.565
   rri_bank: registers u_readout.out_data (x 4)                                     1,024          0.905           0.316         0.002       1.222
   rri: spine and port buffers                                                      1,708          0.320           0.797         0.001       1.118
   rri_bank: registers u_input.in_data (x 4)                                        2,048          0.986           0.121         0.001       1.108
   rri_repack: registers g_input[*].u_input.beat_data                               1,024          0.863           0.165         0.000       1.028
   rri_bank: registers u_readout.bk_data (x 4)                                      1,024          0.883           0.097         0.001       0.981
   rri: clock tree and gates                                                          208          0.544           0.375         0.000       0.919
   rri: repair buffers                                                              2,338          0.287           0.449         0.001       0.737

.. code-block:: text

   rri_w1: power at TT with the workload

   Class                      Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
   SRAMs                          0          0.000           0.000         0.000       0.000
   clock network and gates      208          0.544           0.375         0.000       0.919
   registers                  2,005          2.286           0.185         0.001       2.472
   spare cells                  448          0.069           0.000         0.000       0.069
   logic                      5,274          2.284           4.884         0.001       7.170
   tie cells                      0          0.000           0.000         0.000       0.000
   hold cells                 1,140          0.130           0.085         0.000       0.214
   repair buffers             2,338          0.287           0.449         0.001       0.737
   spine and port buffers     1,708          0.320           0.797         0.001       1.118
   fill and taps            230,158          0.000           0.000         0.000       0.000
   level                    243,279          5.921           6.776         0.004      12.700

.. list-table:: Plan against measurement (mW)
   :header-rows: 1

   * - Change and where
     - Estimate
     - Measured, sign-off
   * - pair buffers
     - -3.2
     - -3.13 (5.954 to 2.826)
   * - buffers beside bank pins
     - -0.3
     - -0.37 (155 cells, 0.595, to 127 cells, 0.226)
   * - banks' inputs, four banks
     - -0.6
     - -1.32 (17.037 to 16.708 each)
   * - launch registers and copies, with their clock tree
     - about 0
     - +0.03 on the registers (1.179 to 1.206); the top's clock tree and gates fell from 1.281 to 0.919, while the balance buffers of the later tree rose from 0.759 to 0.986
   * - capture registers and root buffers
     - -0.3
     - -0.11 on the capture registers (1.070 to 0.959), +0.21 on the root buffers (2.037 to 2.244), which now drive the copies in the bands
   * - block
     - -4.4
     - -4.92 (99.917 to 94.998)

.. list-table:: W and W1 in sign-off, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Figure
     - W
     - W1
   * - setup (bank, repack, top)
     - +76.1, +9.6, +57.6
     - +76.1, +9.6, +45.6
   * - hold (bank, repack, top)
     - +13.3, +7.8, +6.4
     - +13.3, +7.8, +2.7
   * - flat timing, least setup at SS and hold
     - +51 and +9
     - +24 and +10
   * - levels' spread on sign-off's extraction (SS, TT, FF)
     - 15.3, 18.2, 20.0
     - 19.5, 21.3, 21.5
   * - static IR drop (bank, repack, top)
     - 0.25, 0.55, 1.23%
     - 0.19, 0.55, 0.85%
   * - cell area of the top
     - 1,729.7 um2
     - 2,036.4 um2

The top's least setup and hold are both on the credit inputs (``req2_credit`` at FF for hold), which the flow trims to 3 ps of the top's own check. Each power bar of ``make targets STEPPING=w1`` and its floor on the repack partition's setup were seen failing alone on a copy of W1's sign-off reports with one value changed: the block at 97.1 mW, the bank at 17.05 mW, the repack partition at 15.47 mW, the top's own share at 16.33 mW (the bank's figure taken down to 15.8 mW, since raising the block instead fails the block's bar as well), and the repack partition's setup at +9.0 ps, which fails although ``w1_setup_margin`` is listed. The lock-step run was seen failing on W1's RTL with a pair gate's enable inverted, with a pair gate opened by every valid beat, with the capture gate's enable inverted and with the capture gate always open.

Record run and release
----------------------

Runs 017 and 018 set the estimate. W's record run took 42 minutes with its partitions' layouts reused, and release 1.3's release run 2 h 59 min for twelve levels, about 13 minutes a sign-off run and 45 minutes a stepping with its scripts. W1's record run in a clean clone was estimated at about an hour, since it lays out every level through the router's cache and runs three sign-off runs, and release 1.4's release run at about 3 h 45 min: release 1.3's twelve levels with W's layouts built again through the cache, W1's three levels on the record run's layouts and five steppings' hand-off views.

W1's record run, ``make signoff-w1 RECORD=--record``, ran in a clean clone at commit 9843a3b with ``build/`` a link to an empty folder, from 20:20:34 to 21:04:59 UTC on 2026-12-25, and exited 0. It built every W1 level from W1's sources (the partitions' stages returned W's layouts through the cache), gave SIGNOFF PASS at ``rri_bank_w1`` (finished 20:31), ``rri_repack_w1`` (20:50) and ``rri_w1`` (21:04), and passed every W1 script: flat timing in both modes at SS, TT and FF (setup +24 ps and hold +10 ps at worst), the target checks with the repack partition's 20 ps target pending as ``w1_setup_margin`` and its floor at W's +9.6 ps passed, the scan shift through all 18 chains, the reset simulation (33 of 33 on the netlists and on the RTL), the lock-step run (26 of 26), ``make equivalence-w1`` (all three levels equivalent), the pin-order check against W's orders and the spare record. Its figures equal those of the working build above, and commit 627b748 holds its rows of ``runs/signoff.csv``. Release 1.4's release run, ``make signoff RELEASE=--release``, started in the same clone at 627b748 at 21:09:10 UTC.

Not run or not met
------------------

- The repack partition's setup at SS stays at W's +9.6 ps against the 20 ps target, since W1 keeps W's repack layout, and stands in ``signoff/pending`` as ``w1_setup_margin``; W's three attempts (run record 017) stand for it.
- The check bits' glitches on the trunks, which zero-delay activity does not count, are not measured (design review, row P15).
- The spine pins' slews were not read side by side at the route stage, the final stage and sign-off, since the ECO stage they would have judged was not taken.
- The lock-step run holds ``scan_en`` low and injects no SRAM faults, since the fault table is shared by both copies.
- W1's top hold on the credit inputs is +2.7 ps at FF in sign-off, under the flow's 6 ps hold margin.
- W1's routed top was drawn and compared with W's picture at the README's scale, where the two do not differ visibly, so no picture of W1 is kept.
