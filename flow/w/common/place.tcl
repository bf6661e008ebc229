# W's placement stage: B0's, with the port buffers placed by the placer where a level asks
source flow/$level/place.tcl

# port buffers
# a level whose pins crowd one short edge, as the bank's south edge does, has its port buffers
# placed with the logic; the others have them moved next to their pins after the placement
if {$port_buffers eq "placer"} {
  buffer_ports
}

global_placement -timing_driven -density $place_density

# tie cells and port buffers
# every tied pin, such as the SRAM write masks, gets a tie cell of its own beside it, and the
# port buffers stand before the spares are spread, so that they count for the reach
repair_tie_fanout -separation 1

# each port buffer is moved next to its pin, since the placer had left the requester buffers at
# the foot of the repack partition's port band and their wires then filled the band's tracks
if {$port_buffers eq "pin"} {
  buffer_ports
  set core [$block getCoreArea]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set pin [[lindex [$port getBPins] 0] getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
  }
}

# spare clusters
# a grid over the rows sized for the planned share of the cell area, then clusters on a finer
# grid wherever a cell is still beyond the reach that the level asks for, then one beside
# each anchor group
set cells [std_cells]
set logic_area [cell_area $cells]
set cluster_area [cell_area_of_cluster]
set wanted [expr {int(ceil($spare_share * $logic_area / $cluster_area))}]

set dbu [ord::microns_to_dbu 1.0]
set boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set width [expr {$x_high - $x_low}]
set height [expr {$y_high - $y_low}]
set columns [expr {max(1, round($width / sqrt($width * $height / $wanted)))}]
set rows [expr {int(ceil(double($wanted) / $columns))}]
set pitch_x [expr {$width / $columns}]
set pitch_y [expr {$height / $rows}]

# points along the rows, in a level that asks for them: every spare_row_step um along every
# fourth row, about a micron apart
set row_points {}
if {[info exists spare_row_step]} {
  set levels [lsort -real -unique [lmap box $boxes {lindex $box 1}]]
  set kept {}
  for {set index 0} {$index < [llength $levels]} {incr index 4} {
    dict set kept [lindex $levels $index] 1
  }
  foreach box [lsort -real -index 1 [lsort -real -index 0 $boxes]] {
    lassign $box x0 y0 x1 y1
    if {![dict exists $kept $y0]} continue
    for {set x [expr {$x0 + 0.5}]} {$x <= $x1 - 3.0} {set x [expr {$x + $spare_row_step}]} {
      lappend row_points [list $x $y0]
    }
  }
}

set clusters {}
if {[llength $row_points]} {
  # the planned count spread over the rows: each next cluster takes the row point farthest from
  # those already taken, where a grid over the core would put most of them on the partitions of a
  # top and leave the rows between them to the clusters of the reach (run 013)
  set distances [lrepeat [llength $row_points] 1e9]
  set next 0
  for {set count 0} {$count < $wanted} {incr count} {
    lassign [lindex $row_points $next] spot_x spot_y
    lappend clusters [list $spot_x $spot_y]
    set updated {}
    set farthest -1.0
    set index 0
    foreach point $row_points distance $distances {
      set distance [expr {min($distance, hypot([lindex $point 0] - $spot_x, [lindex $point 1] - $spot_y))}]
      lappend updated $distance
      if {$distance > $farthest} {
        set farthest $distance
        set next $index
      }
      incr index
    }
    set distances $updated
  }
  puts [format "spares: %d clusters spread over %d row points, the farthest %.1f um from one" \
    [llength $clusters] [llength $row_points] $farthest]
} else {
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_low + ($column + 0.5) * $pitch_x}]
      set y [expr {$y_low + ($row + 0.5) * $pitch_y}]
      set spot [nearest_row_point $boxes $x $y 1.0]
      if {$spot ne ""} {
        lappend clusters $spot
      }
    }
  }
}

if {$spare_reach > 0} {
  set reach_columns [expr {int(ceil($width / ($spare_reach * sqrt(2))))}]
  set reach_rows [expr {int(ceil($height / ($spare_reach * sqrt(2))))}]
  set reach_x [expr {$width / $reach_columns}]
  set reach_y [expr {$height / $reach_rows}]
  # the points to reach: every cell's centre, or the row points of a level that has them, since
  # repair after this stage puts cells where none stood (the top's farthest cell, a buffer of the
  # route stage's repair, stood 19.9 um from a cluster in run 012) and cells that stand on a
  # partition before legalization end on the rows
  set targets {}
  if {[llength $row_points]} {
    set targets $row_points
  } else {
    foreach inst $cells {
      lassign [inst_center $inst] x y
      lappend targets [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  foreach target $targets {
    lassign $target x y
    set covered 0
    foreach spot $clusters {
      if {hypot($x - [lindex $spot 0], $y - [lindex $spot 1]) <= $spare_reach - 2} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    set grid_x [expr {$x_low + (floor(($x - $x_low) / $reach_x) + 0.5) * $reach_x}]
    set grid_y [expr {$y_low + (floor(($y - $y_low) / $reach_y) + 0.5) * $reach_y}]
    set spot [nearest_row_point $boxes $grid_x $grid_y $spare_reach]
    if {$spot eq "" || hypot($x - [lindex $spot 0], $y - [lindex $spot 1]) > $spare_reach - 2} {
      set spot [list $x $y]
    }
    lappend clusters $spot
  }

  # the corners of the rows, where repair can still put a cell after the clusters stand
  set corners [list [list $x_low $y_low] [list $x_high $y_low] [list $x_low $y_high] [list $x_high $y_high]]
  foreach corner $corners {
    lassign $corner x y
    set covered 0
    foreach spot $clusters {
      if {hypot($x - [lindex $spot 0], $y - [lindex $spot 1]) <= $spare_reach - 2} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    set spot [nearest_row_point $boxes [expr {$x + ($x == $x_low ? 5 : -5)}] [expr {$y + ($y == $y_low ? 5 : -5)}] $spare_reach]
    if {$spot ne ""} {
      lappend clusters $spot
    }
  }
}

foreach pattern $spare_anchors {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $cells {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
    incr count
  }
  if {$count} {
    lappend clusters [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  } else {
    error "spares: no cell matches the anchor $pattern"
  }
}

set index 0
foreach spot $clusters {
  make_spare_cluster $index {*}$spot
  incr index
}
puts [format "spares: %d clusters, grid %d x %d at %.1f x %.1f um, %.2f%% of the cell area" \
  $index $columns $rows $pitch_x $pitch_y [expr {100.0 * $index * $cluster_area / $logic_area}]]
global_connect
