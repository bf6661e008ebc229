source flow/common/setup.tcl
source flow/$level/setup.tcl
source flow/common/libraries.tcl

# the top's own cells at TT on a stage's placement, with the activity of a simulated window
read_libraries $typical_corner
read_db $::env(DATABASE)
create_clock -name ctrl_clk -period 1000 [get_ports ctrl_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# each net's toggle density and duty on every pin of the net, and on the input ports
source $::env(ACTIVITY)
# the densities are per second, and the activity counts per ctrl_clk period of 1 ns
set annotated 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![info exists activity($name)]} continue
  lassign $activity($name) density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity [expr {$density * 1e-9}] -duty $duty -clock ctrl_clk
    incr annotated [llength $pins]
  }
}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -activity [expr {$density * 1e-9}] -duty $duty -clock ctrl_clk
  }
}
puts "power estimate: $annotated pins annotated"

# groups
proc group_of {name master} {
  if {[regexp {^(spine_root|spine_pair|spine_pin)} $name group]} {
    return "distribution $group buffers"
  }
  if {[string match ICG* $master] || [regexp {^(clkbuf|clkinv|clkload|clock_balance)} $name]} {
    return "clock tree and gates"
  }
  if {[regexp {^(u_dfi_capture\d|u_dfi_encode\d)\.(\w+)} $name -> module register] && [regexp {^(SDF|DFF)} $master]} {
    return "registers $module.$register"
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return "other registers"
  }
  if {[regexp {^hold\d} $name]} {
    return "hold cells"
  }
  return "other cells"
}

set totals [dict create]
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match rri_* $master] || [string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} continue
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set group [group_of [get_full_name $inst] $master]
  dict incr totals "$group count"
  foreach part {internal switching leakage total} value $power {
    set key "$group $part"
    dict set totals $key [expr {[dict exists $totals $key] ? [dict get $totals $key] + $value : $value}]
  }
  incr count
}
if {$count == 0} {
  error "no cell of the top was found"
}

set groups [lsort -unique [lmap key [dict keys $totals] {lrange $key 0 end-1}]]
set sum 0.0
set out [open $::env(POWER_OUT) w]
foreach group $groups {
  set total [dict get $totals "$group total"]
  set sum [expr {$sum + $total}]
  puts $out [format "%-44s %6d %9.3f %9.3f %9.3f" $group [dict get $totals "$group count"] \
    [expr {1e3 * [dict get $totals "$group internal"]}] [expr {1e3 * [dict get $totals "$group switching"]}] [expr {1e3 * $total}]]
}
puts $out [format "%-44s %6d %9s %9s %9.3f" "top's own cells" $count "" "" [expr {1e3 * $sum}]]
close $out
puts "power estimate: [format %.3f [expr {1e3 * $sum}]] mW of the top's own cells"
