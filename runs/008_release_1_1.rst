008 Release 1.1
===============

Release 1.1 was built in a clean clone with ``build/`` a link to an empty folder on the scratch disk, in two runs on the same build folder:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Commit
     - What it did
   * - record run
     - a8b022f
     - ``make signoff RECORD=--record``: every level of both steppings from its sources to GDS, the sign-off command on each without the release bars, writing its figures into ``runs/signoff.csv``, and every project script; exit 0, 14:59 to 16:34 UTC
   * - release run
     - b75c17e
     - ``make signoff RELEASE=--release``: the same steps with the release bars, against the record that b75c17e adds; no flow stage ran again, since no input of one had changed; exit 0, 16:34 to 18:10 UTC

Commit b75c17e differs from a8b022f only in ``runs/signoff.csv``, where the top's figures of both steppings moved with its new layout: cell area, setup and hold slack, timed endpoints, wire length and power (cell area 1,738.9 against 1,777.0 um2). The partitions' recorded figures did not move.

Sign-off
--------

.. list-table:: Sign-off runs of the release run
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power at TT
   * - ``rri_bank``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 0.75%
     - 19.25 mW
   * - ``rri_repack``
     - SIGNOFF PASS
     - +6.4
     - +7.1
     - 0.58%
     - 16.21 mW
   * - ``rri``
     - SIGNOFF PASS
     - +27.2
     - +8.5
     - 0.73%
     - 106.23 mW
   * - ``rri_bank_a1``
     - SIGNOFF PASS
     - +71.1
     - +12.4
     - 0.75%
     - 19.25 mW
   * - ``rri_repack_a1``
     - SIGNOFF PASS
     - +6.2
     - +8.0
     - 0.58%
     - 16.22 mW
   * - ``rri_a1``
     - SIGNOFF PASS
     - +27.2
     - +8.7
     - 0.73%
     - 106.23 mW

The top's power counts each partition with the figure of its own run. A sign-off run of the new top beside copies of release 1.0's partition runs (run 007) read 13.0 mW, because those copies judged GDS files with another time stamp, so the top took the partitions' power from their Liberty views alone; the release run, with the partitions' own runs beside it, gives 106.23 mW, against 106.28 mW in release 1.0.

Project scripts
---------------

.. list-table:: Project scripts of the release run
   :header-rows: 1
   :widths: 34 33 33

   * - Script
     - A0
     - A1
   * - flat timing, both modes at SS, TT and FF
     - pass; setup +6.0 ps at SS on ``req1_credit``, hold +8.3 ps at FF on ``ahb_haddr[7]``
     - pass; setup +6.1 ps at SS on ``req1_credit``, hold +8.5 ps at FF on ``ahb_haddr[7]``
   * - levels' mean clock arrival, SS, TT, FF
     - 19.3, 19.9, 19.1 ps (at most 30)
     - 19.3, 19.9, 19.1 ps
   * - credit-loop reserve of the routed repack partition
     - 336.2 ps (at least 150)
     - 335.5 ps, 447.0 ps through the 12 spare gates in use
   * - port register arrival at SS, bank and repack
     - 8.7 and 17.4 ps from the level's mean (at most 20)
     - 8.7 and 17.4 ps
   * - spare share (bank, repack, top) and reach (repack, top)
     - 2.41, 2.65, 2.96%; 15.5 and 19.9 um
     - the same
   * - scan shift, reset simulation
     - 18 chains passed; 33 passed on the netlist and on the RTL
     - 18 chains passed; 33 passed on the netlist and on the RTL
   * - pin orders against ``doc/pin_order/``
     - equal
     - equal
   * - equivalence of the final netlists to the A1 RTL
     -
     - proved at every level
   * - GDS XOR of A0 and A1
     -
     - pass; the repack partition and the top differ on M2 to M6 and V1 to V5 only, the bank not at all (9.2, 72.4 and 189.0 s)
   * - spare record (``make spares``)
     -
     - 12 spare cells used in the repack partition, 10 at the top, none in the bank; ``doc/spares.rst`` written equal to the committed file

The flat timing's least setup slack fell from +25.6 ps in release 1.0 to +6.0 ps. On that path the top's hold repair put an HB3xp67 delay cell of 81 ps at SS on ``req1_credit``, where release 1.0 had two buffers of 54 ps, and the flat script counts the input budget from the mean of every register in the block. The top's own run gives the credit inputs +27.2 ps of setup and +21.2 ps of hold.

The scan shift passed through all 18 chains on both steppings, among them the top's chain 0, which holds the A1 sticky bit's flop ``spare_55_flop``. ``make signoff`` ran no hand-off views (``make handoff``).

``signoff/pending`` at b75c17e still listed the levels' clock arrival, which this run closed; the row was taken out after the run.

The picture of the README (``make picture``) was drawn from the top's final DEF of this build.

``runs/excerpts/`` holds the verdict lines of the six sign-off runs and the output of flat timing and the target checks of both steppings, copied from the release run's log.
