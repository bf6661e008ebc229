007 Level balance on extraction
===============================

Release 1.0 left the levels' mean clock arrivals 31.3 ps apart at SS, against the 30 ps bar of the target checks. The top's clock stage had corrected its levels in whole BUFx4 stages of about 40 ps on the placement estimate, whose error between levels is about 15 ps. It read bank 1 as 30.4 ps early and gave it one stage, while on extraction bank 1 was about 15 ps early, so the stage carried it past the others.

The correction moved to the top's route stage, after detailed routing, where it reads the router's own extraction. A level more than 20 ps before the latest is moved to 10 ps before it by the size of its clock driver, and sizes BUFx4 to BUFx24 give steps of 7 ps or less. The widest spread that the rule can leave at sign-off is the window plus the disagreement between the two extractions across levels, 20 + 5.2 = 25.2 ps (Falun-RRI specification, section Clock tree). A first version pulled every level to the latest one. That closed the spread to 5.2 ps on the router's extraction, but the top's registers moved 16 ps later and the credit inputs' setup slack fell from +49.0 to +14.5 ps in the router's report, so the rule keeps a window. A BUFx3 chosen for bank 1 in a second version read 6 ps further from sign-off's extraction than the other drivers, so BUFx2 and BUFx3 are left out of the sizes.

The run was made in a scratch clone at commit bf6a132 from the partitions' release 1.0 databases. The partitions' clock, route and later stages ran again because their scripts changed, and their DEFs, LEFs and timing views came out byte for byte equal to release 1.0's. Balance log of the top::

   extracted: top 497.0, u_bank0 498.7, u_bank1 491.3, u_bank2 500.1, u_bank3 505.6, u_repack 512.7
   pass 1: latest 512.7, levels before 492.7 move to 502.7: u_bank1
   u_bank1: clkbuf_leaf_4_ctrl_clk BUFx12, 501.9
   pass 2: latest 512.7, levels before 492.7 move to 502.7: none
   balanced: top 494.8, u_bank0 496.6, u_bank1 501.9, u_bank2 499.2, u_bank3 504.7, u_repack 512.7
   routed: top 494.8, u_bank0 496.6, u_bank1 501.9, u_bank2 499.2, u_bank3 504.7, u_repack 512.7

.. list-table:: Spread of the levels' means on sign-off's extraction (ps)
   :header-rows: 1

   * - Top layout
     - SS
     - TT
     - FF
   * - release 1.0 (40 ps stage at bank 1)
     - 31.3
     - 22.4
     - 17.4
   * - balance on extraction, bf6a132
     - 19.3
     - 19.9
     - 19.1

The means were measured with the target checks' own script (``scripts/clock_insertion.tcl``) on sign-off's parasitics of the new top and the partitions' release 1.0 runs. A sign-off run of the new top (without the release bars) passed 28 checks, with setup +27.2 ps at SS and hold +8.5 ps at FF, and failed two: levels, because the partitions' runs beside it were copies of release 1.0's runs, which judged GDS files with another time stamp, and record, on cell area (1,738.9 against 1,777 um2) and on power (13.0 against 106.3 mW, whose cause was not examined).

The A1 ECO stage ran on the new top without error, and its sign-off run passed 29 checks (frozen, equivalence and goals among them), with setup +27.2 ps and hold +8.7 ps, and failed levels and record for the same reasons.

Not run on the new top: the target checks as a whole, flat timing, the scan and reset simulations, and a release run of either stepping. ``runs/signoff.csv`` still holds the top's figures of release 1.0.
