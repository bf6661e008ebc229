lassign $argv level out_dir
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# libraries
# the first file sets the units, so the SRAM view, in ns and pF, comes last
foreach vt {R L SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# cells
# every flop must have a scan twin of the same footprint, so only DFFHQNx1 is left, and
# clock gates come only from the RTL wrappers, since no gating is inferred
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set sources [concat $rtl_dir/rri_pkg.sv [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] $rtl_dir/rri_pkg.sv]]
if {$level eq "rri"} {
  read_rtl -top rri -blackbox rri_bank -blackbox rri_repack $sources
} else {
  read_rtl -top $level $sources
}

# registers
# every register of the RTL stays under its own name and polarity, so the equivalence
# check and the scan swap see the registers that the RTL writes
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 5 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
