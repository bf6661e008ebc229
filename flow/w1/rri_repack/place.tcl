set place_density 0.60
set port_buffers pin

# port band
# the allocators, credit counters and port output registers stand in a band along the north
# edge, under the requester pins, and the staging lines fill the core below them
set band_height 12.0
set core [$block getCoreArea]
set region [odb::dbRegion_create $block port_band]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - [ord::microns_to_dbu $band_height]}] [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region port_band]
set band_cells {}
foreach inst [$block getInsts] {
  if {[string match g_port* [$inst getName]]} {
    $group addInst $inst
    lappend band_cells [$inst getName]
  }
}

# the band's cells gather at its lower edge, where the read multiplexers reach the port
# registers, and the router found more nets than tracks there; a site of padding on each side
# spreads them up into the band, which had room
set_placement_padding -instances $band_cells -left 1 -right 1

# spares
# every cell lies within 20 um of a cluster, and each port's credit counter, where the
# four-credit start of stepping A1 lands, has a cluster of its own beside it
set spare_reach 20
set spare_anchors {
  {^g_port\\?\[0\\?\]\.u_port\.credit_count}
  {^g_port\\?\[1\\?\]\.u_port\.credit_count}
  {^g_port\\?\[2\\?\]\.u_port\.credit_count}
  {^g_port\\?\[3\\?\]\.u_port\.credit_count}
}
set spare_clock ctrl_clk
