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
