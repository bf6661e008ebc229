# outline
# the outline is held at its size at the RTL freeze, so that it no longer follows the synthesized area
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height 163.08
puts [format "floorplan: counted area at %.1f%% of the core" [expr {100.0 * $counted_area / ($core_width * $core_height)}]]
make_outline [list 0 0 $die_width [expr {$core_height + 2 * $core_margin}]] \
  [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# pins
source flow/common/pins.tcl
