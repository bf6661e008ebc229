# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# the top's own rows have the partitions' grid up to M6, and M7 to M9 run over everything
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
# each bank draws about 27 mA through its M6 pins, and at a pitch of 21.6 on M8 and M9 and 10.8 on
# M7 the drop at the banks read 1.8% (VDD) and 2.1% (VSS) against the top's 1.5%, so every layer
# above the partitions is twice as dense
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition grid
# each partition's M6 straps are its supply pins, joined from the top's M7 straps
define_pdn_grid -name partitions -macro -cells $partitions -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
