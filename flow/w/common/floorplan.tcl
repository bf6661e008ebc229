# counted area
# the cells of the netlist with every flop as its scan twin, and the spare clusters on top
set counted_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set counted_area [expr {$counted_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set counted_area [expr {$counted_area * (1 + $spare_share)}]
puts [format "floorplan: counted cell area %.1f um2" $counted_area]

# die and core in um, with the kit's tracks
proc make_outline {die core} {
  global site platform signal_layers clock_layers
  initialize_floorplan -site $site -die_area $die -core_area $core
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# the ports whose names match a pattern
proc ports_matching {pattern} {
  global block
  set names {}
  foreach port [$block getBTerms] {
    if {[regexp $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  return $names
}

source flow/$level/floorplan.tcl

# die-area goal
# the outline must stay within its level's goal in the locked limits, so a floorplan over it stops
set limits [open signoff/$level.limits.toml]
set goal ""
regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} [read $limits] -> goal
close $limits
if {$goal eq ""} {
  error "floorplan: signoff/$level.limits.toml gives no die-area goal"
}
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2 against the goal of %s" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $die_area $goal]
if {$die_area > $goal} {
  error [format "floorplan: the die of %.1f um2 exceeds the goal of %s um2" $die_area $goal]
}

# taps
# the halo cuts the rows beside and between the macros, so no short row is left without a tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows that a level leaves to wires, with the taps on them
if {[info exists wire_columns]} {
  set removed 0
  foreach column $wire_columns {
    lassign $column x0 y0 x1 y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbInst_destroy $inst
      }
    }
  }
  puts "floorplan: $removed rows left to wires"
}

# scan flops
swap_scan_flops

report_design_area
