set platform $::env(FLOW_HOME)/platforms/asap7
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

set db [ord::get_db]
set block [ord::get_db_block]

# partition macros
# The top holds each partition as an abstract, so the SRAMs are copied in from the partition's
# own DEF and placed through the partition's orientation. The copies are never written out.
set macro_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] $master
    }
  }
}
set def_orients {N R0 FN MY FS MX S R180}
set mirrors {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
set mirrored_orients {{0 0} R0 {1 0} MY {0 1} MX {1 1} R180}
set copies 0
foreach partition_def [split [expr {[info exists ::env(PARTITION_DEFS)] ? $::env(PARTITION_DEFS) : ""}]] {
  set stream [open $partition_def]
  set macros {}
  while {[gets $stream line] >= 0} {
    regexp {^DESIGN (\S+) ;} $line -> design
    if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master_name x y orient]
        && [dict exists $macro_masters $master_name]} {
      lappend macros [list $name [dict get $macro_masters $master_name] $x $y [dict get $def_orients $orient]]
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $stream

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design} {
      continue
    }
    set box [$inst getBBox]
    lassign [dict get $mirrors [$inst getOrient]] mirror_x mirror_y
    foreach macro $macros {
      lassign $macro name master x y orient
      set left [expr {$mirror_x ? [$box xMax] - $x - [$master getWidth] : [$box xMin] + $x}]
      set bottom [expr {$mirror_y ? [$box yMax] - $y - [$master getHeight] : [$box yMin] + $y}]
      lassign [dict get $mirrors $orient] macro_mirror_x macro_mirror_y
      set copy [odb::dbInst_create $block $master "[$inst getName]/$name"]
      $copy setOrient [dict get $mirrored_orients [list [expr {$mirror_x ^ $macro_mirror_x}] [expr {$mirror_y ^ $macro_mirror_y}]]]
      $copy setLocation $left $bottom
      $copy setPlacementStatus FIRM
      gui::highlight_inst [$copy getName] 1
      incr copies
    }
  }
}
if {[info exists ::env(PARTITION_DEFS)] && $copies == 0} {
  error "no macro of $::env(PARTITION_DEFS) found in the top"
}
puts "partition macros drawn: $copies"

# port buffers
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}

# layers
# The supply straps on M8 and M9 cover the whole block at this scale, so both layers and their
# vias are hidden. M7 is drawn faint because the lower banks' outputs cross the upper banks on it.
foreach layer {V7 M8 V8 M9 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Layers/M7" color "#ff69b440"
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

set die [$block getDieArea]
set dbu [$db getDbuPerMicron]
set area {}
foreach edge {xMin yMin xMax yMax} {
  lappend area [expr {[$die $edge] / double($dbu)}]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.36}]
save_image -area $area -resolution $resolution $image
exit
