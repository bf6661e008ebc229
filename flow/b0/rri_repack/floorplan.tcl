# outline
# the outline is held at its size at the RTL freeze, so that it no longer follows the synthesized area
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height 163.08
puts [format "floorplan: counted area at %.1f%% of the core" [expr {100.0 * $counted_area / ($core_width * $core_height)}]]
make_outline [list 0 0 $die_width [expr {$core_height + 2 * $core_margin}]] \
  [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# pins
# the lower banks' beats come straight up over the upper banks into the outer quarters of the
# south edge, the upper banks take the inner quarters, and each requester port takes its own
# quarter of the north edge, west to east in port order
set quarter [expr {$die_width / 4}]
foreach bank {0 2 3 1} place {0 1 2 3} {
  set low [expr {$place * $quarter}]
  set_io_pin_constraint -pin_names [ports_matching "^bank${bank}_"] -region bottom:$low-[expr {$low + $quarter}]
}
foreach port {0 1 2 3} {
  set low [expr {$port * $quarter}]
  set_io_pin_constraint -pin_names [ports_matching "^req${port}_"] -region top:$low-[expr {$low + $quarter}]
}
set_io_pin_constraint -pin_names [ports_matching {^(ctrl_clk|rst|scan_|credit_)}] -region left:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks
