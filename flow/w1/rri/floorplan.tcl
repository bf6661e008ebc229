# outline
proc master_size {name} {
  set master [master_of $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size rri_bank] bank_width bank_height
lassign [master_size rri_repack] repack_width repack_height

proc on_grid {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# the width is exactly that of the channel pitch, and the core takes whole sites from the west
# margin, so the rounding goes into the east margin
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]

# partitions stand on the M4 tracks in y
set bank_y [on_grid [expr {$core_margin + $south_strip}] 0.048]
set repack_y [on_grid [expr {$bank_y + $bank_height + $repack_channel}] 0.048]
set needed_height [expr {$repack_y + $repack_height + $north_strip - $core_margin}]
set core_height [expr {ceil($needed_height / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
make_outline [list 0 0 $die_width $die_height] \
  [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: core %.3f x %.2f um, east margin %.3f um" $core_width $core_height \
  [expr {$die_width - $core_margin - $core_width}]]

# partitions
# each bank stands under the part of the repack partition's south edge that takes its beats, and
# the repack partition's pins for a bank stand over that bank's own pins, so the beats go
# straight north across the channel
source flow/common/row.tcl
foreach bank {0 1 2 3} {
  place_macro -macro_name u_bank$bank -location [list [row_bank_x $bank] $bank_y] -orientation R0
}
place_macro -macro_name u_repack -location [list $row_repack_x $repack_y] -orientation R0

# the core beside the bank row, 4.3 um on the west and 3.8 um on the east, is left to wires: a
# spare cluster does not fit its short rows, and repair's buffers that stood there were up to
# 42.8 um from one against the 20 um allowed, so its rows and their taps are removed once the
# taps stand
set west_bank [[$block findInst u_bank0] getBBox]
set east_bank [[$block findInst u_bank3] getBBox]
set core [$block getCoreArea]
set wire_columns [list \
  [list [$core xMin] [$west_bank yMin] [$west_bank xMin] [$west_bank yMax]] \
  [list [$east_bank xMax] [$east_bank yMin] [$core xMax] [$east_bank yMax]]]

# pins
# every pin at the place that W's layout gave it, which the pin placer would move with the netlist
set pin_order doc/pin_order/rri_w.csv
source flow/common/pins.tcl
