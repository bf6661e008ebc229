009 Power of stepping A1 by class, toward B0
=============================================

The block takes 106.23 mW at TT with the workload in the A1 sign-off runs of release 1.1 (run 008), and stepping B0 must bring it to at most 100 mW. The 40 SRAMs take 55.0 mW of that and stay as they are, so the 6.2 mW must come from the standard cells. The block's figure is the top's own cells (13.00 mW) with four copies of the bank (19.25 mW each) and the repack partition (16.22 mW), each at the figure of its own sign-off run.

The figures below come from ``scripts/power_breakdown.py --runs build/signoff --suffix _a1`` and ``scripts/cells_by_kind.py LEVEL --def build/a1/LEVEL/final.def --build build/a1`` for the repack partition and the bank, both on the build folder of the release run. The first reads each level's ``power/instances.tsv``, checks that its classes add up to the level's ``power_mw`` and that the block adds up to the top's, and takes each register's clock rate from the run's ``activity/activity.tcl``. The second reads a level's final DEF with the cell sizes of the ASAP7 LEF files and holds the clock class, which is given by instance names, to the clock paths of the netlist. No cell fell outside its class, and no clock path runs through a cell of another class. The SRAM power rests on the typical-only model of the SRAM, so it is an estimate.

Power by class
--------------

.. list-table:: Power at TT with the workload (mW)
   :header-rows: 1

   * - Class
     - Top's own cells
     - Bank, each of 4
     - Repack
     - Block
   * - SRAMs
     - 0
     - 13.75
     - 0
     - 54.99
   * - Registers
     - 2.53
     - 2.42
     - 6.63
     - 18.83
   * - Repair buffers
     - 5.94
     - 0.21
     - 2.11
     - 8.88
   * - Clock network and gates
     - 1.18
     - 0.90
     - 2.69
     - 7.46
   * - Logic
     - 0.89
     - 0.73
     - 2.70
     - 6.49
   * - Spine and port buffers
     - 2.21
     - 0.46
     - 1.57
     - 5.62
   * - Hold cells
     - 0.18
     - 0.76
     - 0.17
     - 3.40
   * - Spare cells
     - 0.07
     - 0.04
     - 0.34
     - 0.57
   * - Tie cells, fill and taps
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 13.00
     - 19.25
     - 16.22
     - 106.23

Registers are the largest class after the SRAMs. About 4.3 mW of the top's repair buffers repeat the spine, whose data bits toggle 0.5 times per cycle. They were traced back to the ``u_dfi_encode0`` and ``u_dfi_encode1`` registers in the top's final DEF by a one-off trace that the project does not keep. The bank's hold cells sit on its spine inputs and toggle with the same data.

Registers clocked every cycle
-----------------------------

A spare flop, whose D is tied low and whose clock is never gated, takes 1.210 uW of internal power in the bank and in the repack partition. That is the cost of the clock pin of an SDFH flop at 1 GHz. A flop that loads random data every cycle takes about 2.0 uW in all. Only the staging registers of the repack partition are gated, and they take 0.17 uW each.

.. list-table:: Register groups of most power, one copy of each level
   :header-rows: 1

   * - Level
     - Register group
     - Flops
     - Clock (MHz)
     - Per flop (uW)
     - Power (mW)
   * - ``rri_bank``
     - ``u_input.in_data``
     - 512
     - 1000
     - 2.04
     - 1.04
   * - ``rri_bank``
     - ``u_readout.out_data``
     - 256
     - 1000
     - 1.73
     - 0.44
   * - ``rri_bank``
     - ``u_readout.bk_data``
     - 256
     - 1000
     - 1.63
     - 0.42
   * - ``rri_bank``
     - ``u_arrival.mask``
     - 128
     - 1000
     - 1.20
     - 0.15
   * - ``rri_bank``
     - ``u_input.in_check``
     - 64
     - 1000
     - 2.02
     - 0.13
   * - ``rri_repack``
     - ``u_staging...stored_data``
     - 16,384
     - 28
     - 0.17
     - 2.77
   * - ``rri_repack``
     - ``g_port[*].u_port.req_data``
     - 1,024
     - 1000
     - 1.71
     - 1.75
   * - ``rri_repack``
     - ``g_input[*].u_input.beat_data``
     - 1,024
     - 1000
     - 1.62
     - 1.66
   * - ``rri``
     - ``u_dfi_encode0/1.spine_data``
     - 512
     - 1000
     - 2.02
     - 1.03
   * - ``rri``
     - ``u_dfi_capture0/1.capture_data``
     - 512
     - 1000
     - 1.95
     - 1.00

The clock rate is the mean over the group's flops of the clock pin's toggles in the workload, halved. The bank's input registers load the spine every cycle, although the spine carries data for this bank in about 23% of cycles. The repack partition's ``beat_data`` and ``req_data`` and the bank's ``out_data`` and ``bk_data`` load every cycle with valid asserted in about 46% of cycles.

Cells of the repack partition
-----------------------------

.. list-table:: Placed cells of the A1 repack partition
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share of cell area
   * - Scan flops
     - 18,966
     - 6,913.1
     - 70.6%
   * - Logic
     - 11,262
     - 1,305.4
     - 13.3%
   * - Clock network and gates
     - 2,243
     - 511.7
     - 5.2%
   * - Repair buffers
     - 4,143
     - 385.1
     - 3.9%
   * - Spare cells
     - 2,256
     - 259.0
     - 2.6%
   * - Hold cells
     - 3,573
     - 241.2
     - 2.5%
   * - Spine and port buffers
     - 2,164
     - 177.5
     - 1.8%
   * - Cells without fill and taps
     - 44,607
     - 9,793.0
     - 100%
   * - Fill
     - 249,089
     - 7,044.5
     -
   * - Taps
     - 2,420
     - 70.6
     -

Every flop is an SDFH scan flop, and the partition has no plain flops and no tie cells outside the spare clusters. OA332 gates make up 5,160 of the logic cells (827.7 um2). Of the 3,573 hold cells, 2,277 lead through hold cells alone to the SI pin of a scan flop, as in release 1.1. Of the 19,248 flop clock pins, 16,592 lie behind the 64 clock gates of the staging registers.

Where 6.2 mW can come from
--------------------------

Gating each of the four groups by its valid saves the clock pin's internal power in the idle share of cycles. The leaf buffers of the clock ports take 0.467 uW per clock pin in the bank (0.661 mW over 1,415 pins) and 0.607 uW in the repack partition (1.651 mW over 2,720 pins). They are saved in the same share where the clock tree puts the gated flops on leaves behind their gate, as it did for the staging registers. The valid duties are those of each level's own workload activity.

.. list-table:: Estimated saving of clock gating by valid, at TT with the workload
   :header-rows: 1

   * - Group
     - Flops in the block
     - Valid duty
     - Clock pins (mW)
     - With leaf buffers (mW)
   * - Bank ``u_input.in_data`` and ``in_check``, by ``sp_pc0_valid`` and ``sp_pc1_valid``
     - 4 x 576
     - 0.230
     - 2.15
     - 2.98
   * - Bank ``u_readout.out_data`` and ``bk_data``, by ``bk_valid``
     - 4 x 512
     - 0.459
     - 1.34
     - 1.86
   * - Repack ``beat_data``, by ``bank0_valid`` to ``bank3_valid``
     - 1,024
     - 0.454
     - 0.68
     - 1.01
   * - Repack ``req_data``, by ``req0_valid`` to ``req3_valid``
     - 1,024
     - 0.454
     - 0.68
     - 1.01
   * - Total
     - 6,400
     -
     - 4.84
     - 6.87

The clock pins alone give 4.84 mW, short of 6.2 mW. With their leaf buffers the estimate is 6.87 mW, which would bring the block to about 99.4 mW. The gates themselves cost little, since the 64 staging gates take 0.44 uW each. Gated flops also hold their outputs in idle cycles. That may save up to about 2.5 mW more in the flops themselves, and the bank's check logic behind ``in_data`` toggles less, but neither is counted here. Gating the top's DFI capture and spine registers by the DFI valid (duty 0.908) would save only 0.12 mW on their clock pins.

These savings are estimates from the A1 figures. They were not measured on a B0 layout, and the bank's figure is four times that of bank 0's activity, whose valid duties lie within 0.01 of the other banks'.
