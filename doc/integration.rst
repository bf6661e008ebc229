Falun-RRI integration
=====================

Falun-RRI is delivered to the chip as one hard block, ``rri``, that contains its four slot banks and its repack partition. The chip places it as a macro with the PHY against its south edge and the network's injection routers across the channel spine from its north edge. It is timed from its Liberty views or from its netlist and parasitics, and it is powered through the M9 straps of its own grid. Each stepping has its own set of views. A1 is a metal-only change of A0 and must keep A0's outline, pins and placement. B0 is a full-layer stepping that keeps A0's outline and pins and can take A0's place.

Figures below name their run by a label. The runs are listed in section Runs behind the figures, which is the one place to change when the figures are refreshed.


Hand-off views
--------------

``make handoff`` writes the views of every level for each stepping into ``build/handoff/STEPPING/LEVEL/``. A0 is read from the layouts in ``build/LEVEL/``, A1 from ``build/a1/LEVEL/`` and B0 from ``build/b0/LEVEL/``. A stepping whose layouts are missing stops the target with the list of missing files, and ``make handoff STEPPINGS=a0`` writes A0 alone. A view is written again only when the layout or a script or constraint that it is made from changes in content.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``LEVEL.gds``
     - the final layout. The top's GDS contains the partitions' layouts, so it is the whole block.
   * - ``LEVEL.lef``
     - abstract with the outline, the signal pins, the supply pins and an obstruction over the whole outline on every layer that the level uses
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the routed level, one corner in each file, each written in a session with that corner alone
   * - ``LEVEL.v``
     - netlist of the routed level without the tap and filler cells. The top's netlist instantiates ``rri_bank`` and ``rri_repack``, whose netlists are in their own folders.
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics. One set of extraction rules serves every corner in this kit, so the three files are the same.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as read on the routed clock tree, with every port delay counted from a register clock pin near the mean arrival (``-reference_pin``)

The timing models are written from the functional constraints without the input driving cells, because the model would otherwise add the driver of the clock port to every arc. ``scan_en`` is left free in the models, so that the scan ports keep their arcs in both modes. The top's models are written with the partitions' models of the same stepping. The models leave out every exception with a ``-to`` or ``-through`` point. The top's models therefore carry setup and hold arcs from ``fab_rst_n`` to ``ctrl_clk`` that the constraints replace by a 2.25 ns bound without a hold check, and a chip that times the block from these models must apply that bound itself (section Reset interface).


Outline and pins
----------------

The block is a rectangle of 110.16 x 504.90 um (55,619.8 um2, run S-top) with its origin at the south-west corner. Every signal pin of the top is a 0.024 x 0.084 um shape on the die edge. ``make pin-order`` writes the edge, layer, order and position of every signal pin of each level into ``doc/pin_order/``. The order counts from the west end of the south and north edges and from the south end of the west and east edges, and positions are the pin centres along the edge in um. ``make pin-order-check PIN_ORDER_LAYOUTS=build/a1`` fails if a stepping's layouts differ from those files.

.. list-table:: Top pins by edge (run P)
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Groups and positions (um along the edge)
   * - south
     - M5
     - 532
     - ``dfi_pc0_*`` 36.68 to 55.07, ``dfi_pc1_*`` 55.12 to 72.54
   * - north
     - M5
     - 1,076
     - ``req0_*`` 4.52 to 27.52, ``req1_*`` 28.14 to 55.07, ``req2_*`` 55.12 to 82.04, ``req3_*`` 82.67 to 98.84
   * - west
     - M4
     - 135
     - ``ctrl_clk`` 114.54, ``ctrl_rst_n`` 172.86, ``rel_*`` 189.37 to 194.41, ``scan_en`` 218.46, ``fab_rst_n`` and the used AHB-Lite pins 322.24 to 330.64, ``fab_clk`` 326.32, ``scan_in`` and ``scan_out`` in groups from 0.73 to 496.38
   * - east
     - 
     - 0
     -

The AHB-Lite inputs that no register reads (``ahb_hwdata[31:16]`` and ``ahb_htrans[0]``) were placed at the ends of the west edge, 0.83 to 1.02 um and 503.34 to 504.16 um from the south corner. They can be tied at the block's edge instead of being routed from the bus. The supply pins are not in the pin order files. They are described in section Power.

Abutment with the PHY
~~~~~~~~~~~~~~~~~~~~~

The PHY abuts the south edge, and the DFI pins of both pseudo-channels take the 35.9 um in the middle of it, pseudo-channel 0 to the west. The capture registers stand in the top's south strip next to the pins, and each DFI input has a port buffer there. The abstract obstructs every layer up to M9 over the whole outline, so the PHY's DFI read pins must meet the block's pins on M5 at the positions of the pin order file, or the chip must leave a routing channel between the two. The 400 ps input budget includes whatever wire the chip puts there.


Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Signals and clocks
     - Supply grid
   * - ``rri_bank``, ``rri_repack``
     - M2 to M6
     - rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply pins.
   * - ``rri``
     - M2 to M7
     - the partitions' layers, with straps on M7 (5.4 um pitch), M8 and M9 (10.8 um pitch) over the whole outline. The M9 straps are the supply pins.
   * - chip
     - none over the block
     - Pad, the layer above M9, joined to the block's M9 straps by V9

The abstract obstructs M1 to M9 over the whole outline, because the block's grid covers it on M8 and M9. The chip therefore routes no signal across the block below Pad, and its wiring between the south and north sides runs around it.


Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are ten M9 straps for each net, 1.6 um wide and 10.8 um apart, running north to south from 2.151 to 502.749 um in the layout of run S-top. The VDD straps are centred at x = 10.76 + 10.8 k um and the VSS straps at x = 7.56 + 10.8 k um, for k = 0 to 9.

The chip grid must connect to every VSS strap at the 13 points y = 2.45 + 40 j um and to every VDD strap at the 13 points y = 22.45 + 40 j um, for j = 0 to 12, or more densely on the same rows. VDD and VSS take rows of their own, 20 um apart, because Pad, the chip's layer over the block, runs horizontally and reaches one net along a row; the VSS rows start at the south edge, under the south strip. These 130 points for each net are the sources of the block's static IR analysis, which takes no current from the rest of a strap. A1 and B0 have the same straps and the same points.

The specification's static drop limit of 3% per rail is counted from those points and is split equally between the levels, because their drops add. The drop of the chip grid above the points comes on top of it and is the chip's own budget.

.. list-table:: Static IR drop and power at the workload (runs S-bank, S-repack, S-top, and I-top for the top's drop)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rri_bank``
     - ``rri_repack``
     - ``rri``
   * - share of the 3% per rail
     - 1.5% below its M6 straps
     - 1.5% below its M6 straps
     - 1.5% from the M9 points to the partition pins
   * - worst static drop, VDD and VSS (estimate)
     - 0.75% and 0.70%
     - 0.58% and 0.45%
     - 0.77% and 0.74%
   * - power at the workload, TT (estimate)
     - 19.25 mW
     - 16.21 mW
     - 106.23 mW for the whole block

The sign-off runs of A1 give the same figures, except 16.22 mW for the repack partition (runs S-bank-A1, S-repack-A1, S-top-A1) and static drops of 0.77% and 0.74% at the top, as A0's (run I-top-A1). B0 draws 16.89 mW in each bank, 15.93 mW in the repack partition and 96.33 mW for the whole block, with static drops of 0.57, 0.59 and 0.68% (runs S-bank-B0, S-repack-B0, I-top-B0). The power comes from the testbench's sustained workload at 60.36 GB/s. The top counts each partition with the figure of its own run, and 13.75 mW of each bank's figure is its ten SRAMs. The SRAMs' power and the drops that follow from it rest on the macro's typical-only view, with each SRAM taken at no less than 1.2 mW, so they are estimates.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - Clock
     - Period
     - Shift mode
     - Reaches
   * - ``ctrl_clk``
     - 1.0 ns
     - 10 ns
     - everything but the register slave's fabric side, including both partitions
   * - ``fab_clk``
     - 2.5 ns, asynchronous to ``ctrl_clk``
     - 10 ns
     - the AHB-Lite slave at the west end of the south strip

Each clock has its own tree from its west pin. The insertion delay below is the mean arrival of the rising edge at the top's registers, measured from the clock pin. The partitions' registers are clocked later than the top's, and flat timing across the levels checks the sum.

.. list-table:: Clock insertion delay, ns (runs S-top and T)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival
     - SS
     - TT
     - FF
   * - ``ctrl_clk``, mean of the top's registers
     - 0.481
     - 0.342
     - 0.264
   * - ``ctrl_clk``, mean of the partitions' registers
     - 0.486 to 0.500
     - 0.346 to 0.362
     - 0.267 to 0.284
   * - ``fab_clk``, mean of the top's registers
     - 0.076
     - 0.053
     - 0.041

At SS the port registers of the top lie within 4.0 ps of the mean arrival for ``ctrl_clk`` and 1.0 ps for ``fab_clk`` (run S-top). The Liberty views carry the insertion delay as the clock tree path of each clock pin.

The specification allows the levels' means to spread by at most 30 ps. They spread by 19.3 ps at SS, 19.9 ps at TT and 19.1 ps at FF (run T), and the target check passes. At SS the repack partition is the latest level, 19.3 ps after the top's registers, and the banks lie 4.9 to 15.1 ps after them. The top's route stage balances the levels on the router's extraction (Falun-RRI specification, section Clock tree). Flat timing checks every path across the levels with these arrivals and passes (section Port budgets). A1 keeps A0's clock trees, which its sign-off runs find unchanged, and gives the same spreads (run T-A1) and the figures of the table for the top's registers (run S-top-A1). B0 spreads by 11.9 ps at SS, 15.8 ps at TT and 20.5 ps at FF (run T-B0). At SS its bank ``u_bank2`` and the top's registers are the latest levels (540.4 and 540.1 ps), the repack partition lies 5.3 ps before the top's registers and the other banks 5.5 to 11.6 ps before them; at FF the repack partition is the latest level, 20.6 ps after the top's registers.


Port budgets
------------

The budgets of the Falun-RRI interface, section Ports, are timed against the mean arrival of each clock at the block's registers. The chip must therefore clock the registers on the other side of each interface as late as the block's own, that is, by the insertion delay above after the edge at the block's clock pin. The minimum delay of every port is zero, so a register that drives an input must not be clocked earlier than that. Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded by 10 fF.

.. list-table:: Port budgets in the functional mode and sign-off slack (runs S-top, S-top-A1, S-top-B0 and S-top-W)
   :header-rows: 1
   :widths: 18 6 7 7 7 7 7 7 7 7 7 7

   * - Interface
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Setup at SS, A0 (ps)
     - Setup at SS, A1 (ps)
     - Setup at SS, B0 (ps)
     - Setup at SS, W (ps)
     - Hold at FF, A0 (ps)
     - Hold at FF, A1 (ps)
     - Hold at FF, B0 (ps)
     - Hold at FF, W (ps)
   * - DFI inputs ``dfi_*``
     - ctrl
     - 400
     - 570
     - +248.0
     - +248.0
     - +249.6
     - +281.5
     - +17.4
     - +16.6
     - +10.8
     - +9.4
   * - requester outputs ``reqR_*``
     - ctrl
     - 650
     - 320
     - +101.3
     - +101.3
     - +129.7
     - +108.5
     - +76.2
     - +77.0
     - +79.6
     - +64.6
   * - requester credit inputs ``reqR_credit``
     - ctrl
     - 650
     - 320
     - +27.2
     - +27.2
     - +29.3
     - +57.6
     - +21.2
     - +20.3
     - +5.6
     - +6.4
   * - slot release outputs ``rel_*``
     - ctrl
     - 450
     - 520
     - +165.9
     - +165.9
     - +161.7
     - +238.9
     - +108.7
     - +109.5
     - +102.9
     - +84.7
   * - AHB-Lite inputs ``ahb_*``
     - fab
     - 1,250
     - 1,220
     - +877.8
     - +877.8
     - +921.5
     - +934.6
     - +8.5
     - +8.7
     - +9.9
     - +9.0
   * - AHB-Lite outputs ``ahb_*``
     - fab
     - 1,250
     - 1,220
     - +1,013.6
     - +1,013.6
     - +1,004.1
     - +1,019.5
     - +61.9
     - +61.7
     - +59.7
     - +61.1

"Inside" is the rest of the cycle after the 30 ps setup uncertainty. Each slack was read from the top's timing tables of the functional mode in the stepping's sign-off run (SS for setup, FF for hold) as the least slack of the endpoints whose worst path starts at an input of the interface or ends at an output of it. In every stepping the credit inputs have the smallest setup slack of the top's run. The AHB-Lite inputs have its smallest hold slack in A0 and A1, and the credit inputs in B0 and W. B0's top trims their hold cells down to 3 ps of its own check, since the repack partition's view already counts the partition's own hold cells on the same paths (Falun-RRI specification, section Stepping B0).

Flat timing of the final layouts (runs F, F-A1 and F-B0) passes at SS, TT and FF in both modes on every stepping. Its smallest setup slack is +6.0 ps at SS on ``req1_credit`` (+6.1 ps in A1), and its smallest hold slack is +8.3 ps at FF on ``ahb_haddr[7]`` (+8.5 ps in A1). In B0 they are +27 ps at SS on ``req1_credit`` and +9.8 ps at FF on ``ahb_haddr[8]``. The top's own run ends a credit path at the pin of the repack partition's timing model, while flat timing follows it to the credit register inside the partition, and flat timing counts the input budget from the mean of every register in the block rather than the top's. The credit inputs are the thinnest paths of both: a chip that clocks its requesters' credit registers later than the block's mean takes the difference off this slack.

In the shift mode every port has 2.0 ns of the 10 ns period outside the block. In the functional mode the scan ports have 100 ps outside, which only keeps them constrained, since they carry nothing while ``scan_en`` is low.


Reset interface
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Port
     - Timing at the pin
     - Minimum assertion
     - First accepted after release
   * - ``ctrl_rst_n``
     - active low, asynchronous. It enters a two-stage synchronizer, and its path there is bounded to 1.0 ns without a hold check.
     - 16 ``ctrl_clk`` cycles
     - DFI sectors and credit pulses sampled at E5, the fourth edge after the first that samples it high
   * - ``fab_rst_n``
     - active low, the bus HRESETn, deasserted in step with ``fab_clk``. 1.25 ns input budget on ``fab_clk``, and its copy into the ctrl domain is bounded to 2.25 ns.
     - 4 ``fab_clk`` cycles
     - AHB-Lite address phase at F1, the first edge that samples it high

Either reset may be asserted again at any time after its release, for at least its minimum length. ``ctrl_rst_n`` is a channel reset. The scheduler, the PHY read path and the requesters are reset with it, as the Falun-RRI interface lists in section Integration notes. The outputs during each reset and the register accesses around them are given in the Falun-RRI interface, sections Outputs during reset and Register access around resets. In the shift mode both resets are held high.


Scan interface
--------------

The block has 18 scan chains, each inside one clock domain, with ``scan_in[17:0]`` and ``scan_out[17:0]`` on the west edge. In the shift mode both clock pins carry the 100 MHz shift clock, ``scan_en`` is high and both resets are held high. ``scan_en`` must be low in functional operation, and every ``scan_out`` bit is then low. The scan flop has only an inverted output, so some chains invert the shifted pattern.

.. list-table:: Scan chains (run C)
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - Bits
     - Level
     - Clock
     - Flops
     - Pattern at ``scan_out``
   * - 0
     - top
     - ``ctrl_clk``
     - 1,402
     - as shifted in
   * - 1
     - top
     - ``fab_clk``
     - 68
     - as shifted in
   * - 2, 4, 6, 8
     - banks 0 to 3, first chain
     - ``ctrl_clk``
     - 707
     - inverted
   * - 3, 5, 7, 9
     - banks 0 to 3, second chain
     - ``ctrl_clk``
     - 708
     - as shifted in
   * - 10 to 17
     - repack partition
     - ``ctrl_clk``
     - 2,406
     - as shifted in


Steppings
---------

A0 is the base stepping. A1 adds two changes with spare cells and metal and via edits on A0's databases, with no instance added, moved or resized. B0 carries both changes in its RTL and takes A1's behaviour at the ports. It uses 12 of the 1,974 spare cells of the repack partition and 10 of the top's 392 (run R). The banks are the same in both steppings.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - A0
     - A1
     - B0
   * - start of a line on a requester port
     - with one credit, and each later beat waits for its own credit
     - only with at least four credits, and the four beats leave in consecutive cycles
     - as A1
   * - ``STATUS`` bit 2
     - reads 0, and a write of one has no effect
     - set by an uncorrectable beat of any bank, cleared by writing one
     - as A1
   * - layout
     - base
     - the repack partition and the top differ on M2 to M6 and V1 to V5 only, and the bank is A0's (run X)
     - laid out afresh at every level from its own synthesis, with clock gates on the banks' and the repack partition's data registers (Falun-RRI specification, section Stepping B0)
   * - outline and pins
     - base
     - the same as A0, checked by ``make pin-order-check PIN_ORDER_LAYOUTS=build/a1``
     - the same as A0, checked by ``make pin-order-check PIN_ORDER_LAYOUTS=build/b0``
   * - timing models, netlist, parasitics, constraints
     - base
     - written from A1's layouts, and different from A0's for the repack partition and the top
     - written from B0's layouts, different from A0's and A1's at every level
   * - requester
     - keeps at least L + 4 credits outstanding for one beat per cycle, for a round trip of L cycles
     - keeps at least L + 7, and must hold four before any line can start
     - as A1

``make xor`` compares the two steppings' GDS of each level layer by layer, prints the area that differs on each layer and datatype, and fails on any difference outside the metal and via layers (M1 to M9 and V0 to V9) or on a missing GDS. It took 9.2 s for the bank, 72.4 s for the repack partition and 189.0 s for the top on four threads (run X). The comparison is geometric, so identical placement is checked instance by instance in the sign-off of A1.


Requester credits
-----------------

Each requester port sends a beat only against a credit, and the requester returns the credit when it has taken the beat. The round trip is counted in cycles, from the cycle in which a beat is at the requester pins to the cycle in which its credit pulse is at ``reqR_credit``. The block is designed for a round trip of one cycle, with the beat taken by a register in the requester and the credit returned from a register. The 650 ps budgets of the requester outputs and credit inputs leave no time for a shorter round trip, and any retiming stage on the wire adds to it.

A credit comes back into use L + 4 cycles after the beat that spent it left, for a round trip of L cycles. For one beat per cycle on a port, a requester must therefore hold L + 4 credits in A0 and L + 7 in A1, where a line also waits until four credits are back. The channel needs far less than that from each port when its traffic is spread over the four requesters.

.. list-table:: Throughput of the testbench's workload in GB/s (run W)
   :header-rows: 1

   * - Credits per requester
     - A0, 1 cycle
     - A1, 1 cycle
     - A0, 4 cycles
     - A1, 4 cycles
   * - 4
     - 60.46
     - 60.37
     - 60.37
     - 46.53
   * - 5
     - 60.46
     - 60.49
     - 60.46
     - 51.20
   * - 6
     - 60.46
     - 60.48
     - 60.42
     - 56.89
   * - 8
     - 60.46
     - 60.46
     - 60.46
     - 60.49
   * - 16
     - 60.46
     - 60.46
     - 60.46
     - 60.46

At a round trip of one cycle both steppings keep the channel's 51.2 GB/s on four credits per requester. A1 receives no line with fewer than four. A chip with a longer round trip must give each requester more credits in A1: at four cycles five credits reach 51.2 GB/s with no margin, and six reach 56.89 GB/s. The counter holds at most 31 credits.


Estimates
---------

The SRAM macro has a typical-only view, which serves every corner with a 10% derate on its own delays. Every figure that includes the SRAMs' timing or power is therefore an estimate. In this document that holds for the power and the IR drops, which are marked. The bank's timing models have no arc through an SRAM, because every bank port is registered, so the SRAMs' timing stays inside the bank and was signed off there with the derated typical view.


Derivative W
------------

W is B0's function on an outline exactly 180.000 um wide, for a chip whose PHY places its channels at a 180 um pitch (Falun-RRI specification, section Derivative W). It has B0's ports, clocks, modes, resets, scan chains and budgets, and only its outline, pins and power pins differ from B0's. ``make handoff`` writes its views into ``build/handoff/w/LEVEL/`` from the layouts in ``build/w/LEVEL/``.

.. list-table:: B0, W and W1 at the chip
   :header-rows: 1
   :widths: 22 28 28 22

   * - Item
     - B0
     - W
     - W1
   * - outline
     - 110.16 x 504.90 um, 55,619.8 um2
     - 180.000 x 289.98 um, 52,196.4 um2 (run S-top-W)
     - W's
   * - DFI pins
     - 532 on M5 in the middle 35.9 um of the south edge
     - 532 on M5 from 54.5 to 124.5 um along the south edge, pseudo-channel 0 west of the middle and pseudo-channel 1 east of it
     - W's
   * - requester ports
     - 1,076 on M5 on the north edge, each port in its own quarter
     - the same on the 180 um north edge
     - W's
   * - clocks, resets, slot release, AHB-Lite and scan
     - 135 on M4 on the west edge
     - 135 on M4 on the west edge: the slot release from 177.90 to 178.24 um from the south corner, beside the release merge in the channel above the banks, and the others from 0.73 to 32.36 um
     - W's
   * - pin order
     - ``doc/pin_order/LEVEL.csv``
     - ``doc/pin_order/LEVEL_w.csv``, written by ``make pin-order PIN_ORDER_SUFFIX=_w`` and checked by ``make pin-order-check PIN_ORDER_LAYOUTS=build/w PIN_ORDER_SUFFIX=_w``
     - W's files, checked by ``make pin-order-check PIN_ORDER_LAYOUTS=build/w1 PIN_ORDER_SUFFIX=_w``
   * - supply straps on M9
     - 10 for each net, 2.151 to 502.749 um
     - 16 for each net, 1.6 um wide and 10.8 um apart, 2.151 to 287.829 um; VDD at x = 10.76 + 10.8 k um and VSS at x = 7.56 + 10.8 k um, for k = 0 to 15
     - W's
   * - points where the chip grid must meet the straps
     - VSS at y = 2.45 + 40 j um and VDD at y = 22.45 + 40 j um (j = 0 to 12), on rows 20 um apart, as A0's and A1's
     - VDD at y = 22.45 + 40 j um (j = 0 to 6) and VSS at y = 2.45 + 40 j um (j = 0 to 7), on rows 20 um apart, so that one chip layer above M9 can reach both nets
     - W's
   * - port budgets
     - section Port budgets
     - the same budgets
     - the same budgets
   * - power at the workload, TT (estimate)
     - 96.33 mW
     - 99.92 mW (run S-top-W)
     - 95.00 mW (run S-top-W1)
   * - static drop from the points, VDD and VSS (estimate)
     - 0.68% at worst (run I-top-B0)
     - 0.88% and 1.23% (run S-top-W)
     - 0.85% at worst (run S-top-W1)
   * - levels' mean clock arrival, spread at SS, TT and FF
     - 11.9, 15.8 and 20.5 ps
     - 15.3, 18.2 and 20.0 ps (run T-W)
     - 19.5, 21.3 and 21.5 ps (run T-W1)
   * - flat timing, smallest slack
     - setup +27 ps at SS, hold +10 ps at FF
     - setup +51 ps at SS, hold +9 ps at FF (run F-W)
     - setup +24 ps at SS, hold +10 ps at FF (run F-W1)

W's per-interface slacks stand in the table of section Port budgets. Its top's sign-off run passes setup at SS by 57.6 ps and hold at FF by 6.4 ps over every path, both on the credit inputs, and flat timing passes at SS, TT and FF in both modes. W's DFI pins take 70.0 um of its south edge, where B0's take 35.9 um, so the PHY's read pins must meet them at the positions of W's pin order file.

W1 is W's power revision, with W's function, outline, pins, pin orders, budgets, scan ports and spare rules (Falun-RRI specification, section Power revision W1), so a chip can put it in W's place unchanged. Its launch registers have a copy for each pair of banks and its DFI capture registers load only with ``dfi_valid``, which no port shows. Its top's sign-off run passes setup at SS by 45.6 ps and hold at FF by 2.7 ps, both on the credit inputs, and its per-interface slacks, read from that run in the same way as the table of section Port budgets, are below. ``make handoff`` writes its views into ``build/handoff/w1/LEVEL/``.

.. list-table:: W1's slack by interface in the functional mode (run S-top-W1)
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - DFI inputs ``dfi_*``
     - +223.4
     - +9.6
   * - requester outputs ``reqR_*``
     - +105.1
     - +74.2
   * - requester credit inputs ``reqR_credit``
     - +45.6
     - +2.7
   * - slot release outputs ``rel_*``
     - +225.1
     - +89.4
   * - AHB-Lite inputs ``ahb_*``
     - +950.0
     - +10.1
   * - AHB-Lite outputs ``ahb_*``
     - +1,010.4
     - +57.8

The DFI inputs now also reach the two capture gates' enables, whose clock pins stand earlier than the capture registers, so they read 58 ps less setup than in W.


Runs behind the figures
-----------------------

The B0 runs (labels ending in B0) are parts of B0's record run at commit 08396c6 (``runs/013_spare_reach.rst``), which ran ``make signoff-b0 RECORD=--record`` in a clean clone with ``build/`` a link to an empty folder and exited 0; release 1.2's release run then ran in the same clone on its layouts. The other runs below are parts of the release run of release 1.1 at commit b75c17e (``runs/008_release_1_1.rst``), which ran ``make signoff RELEASE=--release`` in a clean clone, held every sign-off run of both steppings to the release bars and exited 0. Its layouts were built in the same build folder by the record run at commit a8b022f, which differs only in the recorded sign-off figures, so the release run's flow stages had nothing to redo.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Label
     - Run
   * - S-bank
     - A0 sign-off run of ``rri_bank`` in the release run, SIGNOFF PASS
   * - S-repack
     - A0 sign-off run of ``rri_repack`` in the release run, SIGNOFF PASS
   * - S-top
     - A0 sign-off run of ``rri`` in the release run, SIGNOFF PASS
   * - T, T-A1
     - target checks (``make targets STAGE=final``, and with ``STEPPING=a1``) in the release run, which pass
   * - P
     - pin order checks (``make pin-order-check``, and with ``PIN_ORDER_LAYOUTS=build/a1``) in the release run, which found the final layouts of every level of both steppings equal to the pin order files
   * - C, C-A1
     - scan shift simulation (``make scan-sim SIM_STAGE=final``, and with ``STEPPING=a1``) in the release run, 18 chains passed in each stepping
   * - F, F-A1
     - flat timing (``make flat-timing``, and with ``STEPPING=a1``) in the release run, on the netlists and parasitics of the stepping's sign-off runs
   * - S-top-W, T-W, F-W
     - the sign-off run of ``rri_w``, SIGNOFF PASS, the target checks (``make targets STEPPING=w``) and flat timing (``make flat-timing STEPPING=w``) of W's record run at commit e5eda68 (Falun-RRI run record 017), which ran ``make signoff-w RECORD=--record`` in a clean clone and exited 0; release 1.3's release run at f9e0025 (run record 018) ran on the same W layouts and gave the same figures, the per-interface slacks included
   * - S-top-W1, T-W1, F-W1
     - the sign-off run of ``rri_w1``, the target checks (``make targets STEPPING=w1``) and flat timing (``make flat-timing STEPPING=w1``) of W1's record run (Falun-RRI run record 019), which ran ``make signoff-w1 RECORD=--record`` in a clean clone
   * - I-top, I-top-A1, I-top-B0
     - sign-off runs of ``rri``, ``rri_a1`` and ``rri_b0`` with the release bars in release 1.5's release run at commit d6e681e (Falun-RRI run record 021), SIGNOFF PASS, fed at the rows of section Power; only their drop is quoted from them, and their other figures equal those of runs S-top, S-top-A1 and S-top-B0 within the record check's bounds
   * - S-bank-A1
     - A1 sign-off run of ``rri_bank`` in the release run, SIGNOFF PASS
   * - S-repack-A1
     - A1 sign-off run of ``rri_repack`` in the release run, SIGNOFF PASS
   * - S-top-A1
     - A1 sign-off run of ``rri`` in the release run, SIGNOFF PASS
   * - S-bank-B0, S-repack-B0, S-top-B0
     - B0 sign-off runs of ``rri_bank``, ``rri_repack`` and ``rri`` in the record run, SIGNOFF PASS
   * - T-B0, F-B0
     - target checks and flat timing with ``STEPPING=b0`` in the record run; both pass
   * - X
     - GDS comparison of A0 and A1 (``make xor``) in the release run
   * - R
     - spare cell record of both steppings (``make spares``) in the release run
   * - W
     - credit sweep (``make credit-sweep``) at commit 616e4de, on the RTL of both steppings in the four-state simulator
