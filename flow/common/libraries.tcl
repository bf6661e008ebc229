proc read_libraries {corners} {
  global lib_dir vts partitions level
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set which [expr {$several ? [list -corner $corner] : {}}]
    foreach vt $vts {
      read_liberty {*}$which [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_*.lib.gz]
      read_liberty {*}$which [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz]
      read_liberty {*}$which [glob $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_*.lib.gz]
      read_liberty {*}$which [glob $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_*.lib.gz]
      read_liberty {*}$which [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
    }

    # the SRAM has a typical view only, so it serves every corner
    read_liberty {*}$which $lib_dir/fakeregfile_64x64.lib

    if {$level eq "rri"} {
      foreach partition $partitions {
        read_liberty {*}$which build/$partition/${partition}_$corner.lib
      }
    }
  }
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "rri"} {
  foreach partition $partitions {
    read_lef build/$partition/$partition.lef
  }
}

# extracted wires for every corner of the session, through a SPEF file
proc read_extraction {spef corners} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
