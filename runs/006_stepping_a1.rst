Stepping A1 in metal
====================

Stepping A1 was built by ``make signoff-a1`` on the A0 databases of the release run (run 005) and signed off with the release bars. The two changes of the specification (section Spare cells and stepping A1) were mapped on spare cells by the ECO stage, which finds every net, pin and spare cell by connectivity, destroys and reroutes only the touched nets, and keeps every instance where it stood. The bank is A0's, unchanged.

The changes on spare cells
--------------------------

Change a, the four-credit start, takes three cells a port in the repack partition: an AO22 with its second pair tied low, which ANDs the inverted outputs of credit bits 4 and 3, a NAND2 with bit 2 that gives "four or more credits", and a third AO22 beside the old start gate that drives ``start_allowed``. The old gate and its inverter are left without a load. Change b, the sticky status bit, takes ten cells at the top: spare flop ``spare_53_flop`` for the register, two NAND2 and a NOR2 for the OR of the four bank events, an INV and an AO22 for the write-one-to-clear, an AO22 and a NOR2 for the next state with the synchronous ctrl reset, and an INV and an AO22 at the read multiplexer of bit 2. ``doc/spares.rst`` lists every spare cell used and left, by type and cluster.

.. list-table:: The ECO stage (``reports/eco_figures.txt``)
   :header-rows: 1

   * - Figure
     - ``rri_repack``
     - ``rri``
   * - Spare cells used
     - 12
     - 10
   * - Nets touched and rerouted
     - 36
     - 23
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Setup slack at SS on the paths through the spare cells
     - 158.9 ps
     - 113.0 ps
   * - Setup slack at SS on the credit loop
     - 321.4 ps
     -

Change a must meet setup at SS on every path of the credit loop with the spare cells where they stand. The worst loop path after the change starts at the port's reset register, not at the new gates, and the paths through the new gates keep 158.9 ps, well inside the 150 ps reserve that A0 kept for them.

Sign-off and the metal-only proof
---------------------------------

Every level of A1 ends SIGNOFF PASS with the release bars, and its figures lie within 2% of the record run's. The sign-off command's ``frozen`` check compared each level with A0's final layout: no instance was added, removed, resized or moved, the placement, the base layers (the cells and the fill), the pins, the pin order and the outline are A0's, and the metal above the routing of the change (V6 to V9 and M7 to M9 in the repack partition, V7 to V9 and M8 to M9 at the top) did not change. The bank's check ran against A0's netlist, since its layout is a copy of A0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rri_bank``
     - ``rri_repack``
     - ``rri``
   * - Sign-off
     - PASS
     - PASS
     - PASS
   * - Setup slack at SS, A0 and A1
     - +71.1, +71.1 ps
     - +6.4, +6.2 ps
     - +42.4, +43.1 ps
   * - Hold slack at FF, A0 and A1
     - +12.4, +12.4 ps
     - +7.1, +8.0 ps
     - +8.5, +8.5 ps
   * - Nets rerouted
     - none
     - 40
     - 24
   * - Cells at synthesis of the A1 RTL
     - 5,487
     - 30,455
     - 4,008
   * - Equivalence of the final netlist to the A1 RTL (``equiv``, ``rtl``, ``make equivalence-a1``)
     - proved
     - proved
     - proved
   * - GDS XOR against A0 (``make xor``)
     - no difference
     - M2 to M6, V1 to V5
     - M2 to M6, V1 to V5
   * - Pins against ``doc/pin_order/``
     - same
     - same
     - same

The A1 bench ran in the top's sign-off run on the patched RTL and on the A1 netlists: throughput 60.36 GB/s, idle latency 11 cycles, 100% of lines and branches, 29 of 30 mutants and all 20 control mutants. The synthesis counts of the A1 RTL differ from A0's by 40 and 2 cells, because synthesis maps the rest of the logic a little differently, not because of the changes, which are 12 and 10 spare cells in the layout.

The release run's A1 part took 40 min 30 s: the ECO stages, views, GDS merges and resynthesis about 1 min, the sign-off runs 5 min 22 s for the bank, 16 min 46 s for the repack partition and 13 min for the top, the equivalence checks 20 s and the GDS XOR of the three levels 3.5 min.

After the run, ``make handoff`` in the same clone wrote the views of every level of both steppings in 1 min 24 s, and ``make pin-order-check PIN_ORDER_LAYOUTS=build/a1`` passed again.

Checks that ran on A0 only: flat timing, the target checks and the netlist simulations. A1 changes the top and the repack partition in metal, and each level is timed by the sign-off command, but flat timing of A1 has not been run.
