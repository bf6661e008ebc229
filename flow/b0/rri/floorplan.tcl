# outline
proc master_size {name} {
  set master [master_of $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size rri_bank] bank_width bank_height
lassign [master_size rri_repack] repack_width repack_height

# partitions stand on the M4 tracks in y, and on the M3 and M5 tracks in x
proc on_grid {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}
set core_width $repack_width
set lower_y [on_grid [expr {$core_margin + $south_strip}] 0.048]
set upper_y [on_grid [expr {$lower_y + $bank_height + $bank_channel}] 0.048]
set repack_y [on_grid [expr {$upper_y + $bank_height + $repack_channel}] 0.048]
# the outline is held at its size at the RTL freeze, and a partition that outgrows it stops the run
set core_height 500.58
set needed_height [expr {$repack_y + $repack_height + $north_strip - $core_margin}]
if {$needed_height > $core_height + 1e-6} {
  error [format "floorplan: the partitions need a core %.2f um tall, the outline gives %.2f" $needed_height $core_height]
}
set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
make_outline $die [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# partitions
# banks 1 and 3 are mirrored, so every bank has its spine inputs on the spine and its beats on
# its north edge, under the repack partition's south pins
set east_x [expr {floor(($core_margin + $core_width - $bank_width) / 0.048) * 0.048}]
place_macro -macro_name u_bank0 -location [list $core_margin $lower_y] -orientation R0
place_macro -macro_name u_bank1 -location [list $east_x $lower_y] -orientation MY
place_macro -macro_name u_bank2 -location [list $core_margin $upper_y] -orientation R0
place_macro -macro_name u_bank3 -location [list $east_x $upper_y] -orientation MY
place_macro -macro_name u_repack -location [list $core_margin $repack_y] -orientation R0

# pins
source flow/common/pins.tcl
