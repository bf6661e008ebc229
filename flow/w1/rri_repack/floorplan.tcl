# outline
# 3,210 sites and 361 rows, held at their size, and a counted area over the start utilization
# stops the run
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height 97.47
set core_utilization [expr {$counted_area / ($core_width * $core_height)}]
puts [format "floorplan: counted area at %.2f%% of the core" [expr {100 * $core_utilization}]]
if {$core_utilization > $utilization} {
  error [format "floorplan: the core holds the counted area at %.2f%%, over the start of %.0f%%" \
    [expr {100 * $core_utilization}] [expr {100 * $utilization}]]
}
make_outline [list 0 0 $die_width [expr {$core_height + 2 * $core_margin}]] \
  [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
