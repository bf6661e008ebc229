# outline
# the two columns stand as stacks of five macros along the west edge, and the logic takes the
# rest of the core
set sram [master_of $sram_master]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]
set track 0.048
# stacked macros keep the wide-metal spacing of M4 between their obstructions, which run to
# their top and bottom edges
set wide_spacing 0.072
set macro_pitch [expr {ceil(($macro_height + $wide_spacing) / $track) * $track}]

# the outline is held at its size at the RTL freeze, so that it no longer follows the synthesized
# area from run to run, and the counted area only sets the utilization it reports
set core_height 142.56
set core_width 35.694
set die_width 37.896
puts [format "floorplan: logic at %.1f%% of the core beside the stacks" \
  [expr {100.0 * $counted_area / ($core_height * ($core_width - (2 * $macro_width + $stack_gap + $macro_halo)))}]]

set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
make_outline [list 0 0 $die_width [expr {$core_height + 2 * $core_margin}]] \
  [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# macros
# both stacks are mirrored so that the pins on the macros' left edge face the logic, and the
# check macro of each column sits in the middle of its stack, between data words 1 and 2
set stack_slot {0 0 1 1 4 2 2 3 3 4}
set stack_x [list [expr {$core_x + $macro_width + $stack_gap}] $core_x]
set stack_y [expr {ceil(($core_y + $core_margin) / $track) * $track}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  regexp {column\D*(\d).*u_sram(\d)} [$inst getName] -> column word
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $stack_x $column] [expr {$stack_y + [dict get $stack_slot $word] * $macro_pitch}]] \
    -orientation MY
}

# pins
source flow/common/pins.tcl
