# outline
# A0's outline, with one column of five macros on each side of the logic, so that the spine
# inputs on the south edge enter the logic column directly and neither column reaches the logic
# over the other
set sram [master_of $sram_master]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]
set track 0.048
# stacked macros keep the wide-metal spacing of M4 between their obstructions, which run to
# their top and bottom edges
set wide_spacing 0.072
set macro_pitch [expr {ceil(($macro_height + $wide_spacing) / $track) * $track}]

set core_height 142.56
set core_width 35.694
set die_width 37.896
set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
set logic_low [expr {$core_x + $macro_width + $macro_halo}]
set logic_high [expr {$core_x + $core_width - $macro_width - $macro_halo}]
set logic_utilization [expr {$counted_area / ($core_height * ($logic_high - $logic_low))}]
puts [format "floorplan: logic at %.1f%% of the core between the stacks" [expr {100 * $logic_utilization}]]
if {$logic_utilization > $utilization} {
  error [format "floorplan: the logic column holds the counted area at %.1f%%, over the start of %.0f%%" \
    [expr {100 * $logic_utilization}] [expr {100 * $utilization}]]
}

make_outline [list 0 0 $die_width [expr {$core_height + 2 * $core_margin}]] \
  [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# macros
# column 0 stands west of the logic in MY and column 1 east of it in R0, so the pins on the
# macros' left edge face the logic, and the check macro of each column sits in the middle of its
# stack, between data words 1 and 2
set stack_slot {0 0 1 1 4 2 2 3 3 4}
set stack_x [list $core_x [expr {$core_x + $core_width - $macro_width}]]
set stack_orientation {MY R0}
set stack_y [expr {ceil(($core_y + $core_margin) / $track) * $track}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  regexp {column\D*(\d).*u_sram(\d)} [$inst getName] -> column word
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $stack_x $column] [expr {$stack_y + [dict get $stack_slot $word] * $macro_pitch}]] \
    -orientation [lindex $stack_orientation $column]
}
