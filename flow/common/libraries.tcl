proc read_libraries {corner} {
  global lib_dir vts partitions level build_dir
  foreach vt $vts {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }

  # the SRAM has a typical view only, so it serves every corner
  read_liberty $lib_dir/fakeregfile_64x64.lib

  if {$level eq "rri"} {
    foreach partition $partitions {
      read_liberty build/$partition/${partition}_$corner.lib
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
