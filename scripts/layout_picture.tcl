# picture of a placed or routed level, from its DEF, for the README
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set def_file $::env(DEF)
set image $::env(IMAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach partition [split [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : ""}]] {
  read_lef $partition
}
read_def $def_file

# without a display the layout viewer draws every layer, the supply straps too
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution $image
exit
