Routing the top level and flat timing
=====================================

The top level was rebuilt from its floorplan with the routed partitions' views, taken through the clock tree, routing, fill and a GDS that merges the partitions' layouts (``make gds-rri``), and given three whole sign-off runs (``signoff run signoff/rri.toml``). Flat timing (``make flat-timing``) then read every level's final netlist and extracted parasitics.

Spine overflow
--------------

The first global route stopped on GRT-0116, with 2,229 nets crossing the spine and 184% use near (74.1, 169.9). Repair had placed the buffers of the bank-to-repack nets in the spine. Nets that join only partitions are now kept from repair, and each long one gets a BUFx8 beside its driver pin and a BUFx4 beside its load pin, held in the channels. The 4.32 um channel between the bank rows had no rows under a 2.16 um halo (GPL-0303), so the halo is now 0.54 um with the outline unchanged. The overflow did not return.

Clock tree
----------

With the stock tree the repack partition's pin arrived at 236 ps, its registers about 340 ps later, and the top's registers at about 520 ps, which left -10.9 ps of setup. The tree is now bounded to 30 ps of skew, counted to the partitions' registers through their views' insertion delay. Hold repair before routing added 2,644 buffers and took 92 ps from the requester outputs, so hold is repaired before routing only where it misses by more than 25 ps.

Static drop
-----------

The first whole run failed ``ir``: 1.79% on VDD and 2.14% on VSS at bank 3, against the 1.5% share of the top, fed at M9 points 40 um apart. With M7 straps at a 5.4 um pitch and M8 and M9 at 10.8 um, the drop fell to 0.66% and 0.72%.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Failed items
   * - 1
     - +16.9
     - +7.9
     - ``ir``, ``structure`` (unread bus inputs not yet listed), ``crossings`` (the fab reset's crossing named every destination), ``record``
   * - 2
     - +31.2
     - +10.1
     - ``electrical``: one slew at u_repack/bank0_data[42], 0.3315 ns against 0.3196 ns; ``record``
   * - 3
     - +2.6
     - +8.2
     - ``record`` only

The worst setup path of run 3 is the credit input ``req3_credit`` into the repack partition. The tree's estimate and extraction disagree by about 25 ps on the arrival of the top's registers against the partition's, so this slack moved between -14 and +34 ps from one run to the next. Run 3 measured a port skew of 3.7 ps, 130 feed points on each supply net, no router violation and no open net.

Flat timing
-----------

Flat timing read every level's final netlist and extracted parasitics from the whole runs that gave SIGNOFF PASS (bank, repack partition) and SIGNOFF OPEN (top).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - SS
     - -0.037
     - -0.114
     - 0.018
   * - func
     - TT
     - 0.087
     - 0
     - 0.014
   * - func
     - FF
     - 0.150
     - 0
     - 0.008
   * - shift
     - SS
     - 0.754
     - 0
     - 0.018
   * - shift
     - TT
     - 0.840
     - 0
     - 0.014
   * - shift
     - FF
     - 0.885
     - 0
     - 0.008

The functional mode misses at SS on the requester credit inputs, the worst ``req3_credit`` into the repack partition's credit register at -36.8 ps. In the flat view the 650 ps input budget counts from the mean clock arrival of every register of the block. The staging registers deep in the repack partition's tree set that mean 76 ps after the port registers, so the credit register sees 76 ps less of the cycle than its own partition's run gave it. The top's own sign-off counts the mean from the top's registers and passes with +2.6 ps. The miss stands in the list of open items. A fix would clock the repack partition's port registers nearer to the block's mean, or take the credit register's input through the north strip's own register, which would move the credit by one cycle.

An earlier flat run, on the top's second sign-off layout, met everywhere (func SS +19 ps). The place-and-route tool's timer also reads an output delay's reference pin as a capture clock, so the flat script's output port slacks are pessimistic against the sign-off command's.
