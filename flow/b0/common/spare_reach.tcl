# spare reach
# setup repair after the tree places the cells again, spare clusters too, and in the repack
# partition that left 64 cells up to 22.9 um from the nearest spare cell (release run of
# stepping B0, run 012). The clock stage writes the clusters' spots from before its repair, and
# the route stage, after its own repair, covers each cell still beyond the aim again by moving one
# whole cluster back to its spot, the cluster that covers most such cells there, as long as no
# other cell loses its cover by it. Only the moved clusters are legalized, every other cell stays
# where repair left it, and the router then takes their nets with the repair's.

# every spare cell's location, in database units, by name
proc spare_spots {} {
  global block
  set spots [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      dict set spots [$inst getName] [$inst getLocation]
    }
  }
  return $spots
}

# the aim and the spots in a file of the build, for the route stage
proc write_spare_spots {path aim} {
  set file [open $path w]
  puts $file "aim $aim"
  dict for {name location} [spare_spots] {
    puts $file [list $name {*}$location]
  }
  close $file
}

# the aim and the spots from that file
proc read_spare_spots {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set aim [lindex [lindex $lines 0] 1]
  set spots [dict create]
  foreach line [lrange $lines 1 end] {
    lassign $line name x y
    dict set spots $name [list $x $y]
  }
  return [list $aim $spots]
}

proc spare_reach_key {x y bin} {
  return "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"
}

# centres of the cells in um: spare cells by cluster, the rest in bins of the aim's size
proc spare_reach_points {aim} {
  global spare_points spare_bins cell_bins cell_points
  set spare_points [dict create]
  set spare_bins [dict create]
  set cell_bins [dict create]
  set cell_points [dict create]
  set dbu [ord::microns_to_dbu 1.0]
  foreach inst [std_cells] {
    lassign [inst_center $inst] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
      dict lappend spare_points $cluster [list $name $x $y]
    } else {
      dict set cell_points $name [list $x $y]
      dict lappend cell_bins [spare_reach_key $x $y $aim] $name
    }
  }
  foreach cluster [dict keys $spare_points] {
    spare_reach_bin $cluster add $aim
  }
}

proc spare_reach_bin {cluster how aim} {
  global spare_points spare_bins
  foreach point [dict get $spare_points $cluster] {
    lassign $point name x y
    set key [spare_reach_key $x $y $aim]
    if {$how eq "add"} {
      dict lappend spare_bins $key [list $cluster $x $y]
    } elseif {[dict exists $spare_bins $key]} {
      dict set spare_bins $key [lsearch -all -inline -not -index 0 [dict get $spare_bins $key] $cluster]
    }
  }
}

# whether a spare cell stands within the aim of x, y
proc spare_covered {x y aim} {
  global spare_bins
  set column [expr {int(floor($x / $aim))}]
  set row [expr {int(floor($y / $aim))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $spare_bins $key]} continue
      foreach point [dict get $spare_bins $key] {
        if {hypot($x - [lindex $point 1], $y - [lindex $point 2]) <= $aim} {
          return 1
        }
      }
    }
  }
  return 0
}

proc spare_far_cells {aim} {
  global cell_points
  set far {}
  dict for {name point} $cell_points {
    if {![spare_covered {*}$point $aim]} {
      lappend far $name
    }
  }
  return $far
}

# the cells near a cluster's present cells, which could lose their cover when it moves
proc spare_neighbours {cluster aim} {
  global spare_points cell_bins
  set names [dict create]
  foreach point [dict get $spare_points $cluster] {
    lassign $point name x y
    set column [expr {int(floor($x / $aim))}]
    set row [expr {int(floor($y / $aim))}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {[dict exists $cell_bins $key]} {
          foreach cell [dict get $cell_bins $key] {
            dict set names $cell 1
          }
        }
      }
    }
  }
  return [dict keys $names]
}

proc restore_spare_reach {aim spots} {
  global block spare_points cell_points
  set dbu [ord::microns_to_dbu 1.0]
  spare_reach_points $aim
  set far [spare_far_cells $aim]
  set far_before [llength $far]
  set moved {}
  while {[llength $far]} {
    # each cluster's centres back at its spots, and the far cells that they would cover
    set offers {}
    foreach cluster [dict keys $spare_points] {
      if {$cluster in $moved} continue
      set back {}
      set shift 0.0
      foreach point [dict get $spare_points $cluster] {
        lassign $point name x y
        lassign [[$block findInst $name] getLocation] now_x now_y
        lassign [dict get $spots $name] then_x then_y
        set dx [expr {($then_x - $now_x) / double($dbu)}]
        set dy [expr {($then_y - $now_y) / double($dbu)}]
        set shift [expr {max($shift, hypot($dx, $dy))}]
        lappend back [list $name [expr {$x + $dx}] [expr {$y + $dy}]]
      }
      if {$shift < 1.0} continue
      set covers 0
      foreach cell $far {
        lassign [dict get $cell_points $cell] x y
        foreach point $back {
          if {hypot($x - [lindex $point 1], $y - [lindex $point 2]) <= $aim} {
            incr covers
            break
          }
        }
      }
      if {$covers} {
        lappend offers [list $cluster $covers $back]
      }
    }
    set taken ""
    foreach offer [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $offers]] {
      lassign $offer cluster covers back
      set neighbours [spare_neighbours $cluster $aim]
      set was [dict get $spare_points $cluster]
      spare_reach_bin $cluster remove $aim
      dict set spare_points $cluster $back
      spare_reach_bin $cluster add $aim
      set lost 0
      foreach cell $neighbours {
        if {$cell ni $far && ![spare_covered {*}[dict get $cell_points $cell] $aim]} {
          set lost 1
          break
        }
      }
      if {!$lost} {
        set taken $cluster
        break
      }
      spare_reach_bin $cluster remove $aim
      dict set spare_points $cluster $was
      spare_reach_bin $cluster add $aim
    }
    if {$taken eq ""} break
    foreach point [dict get $spare_points $taken] {
      set name [lindex $point 0]
      [$block findInst $name] setLocation {*}[dict get $spots $name]
    }
    lappend moved $taken
    set still {}
    foreach cell $far {
      if {![spare_covered {*}[dict get $cell_points $cell] $aim]} {
        lappend still $cell
      }
    }
    set far $still
  }

  # the moved clusters legalized alone
  if {[llength $moved]} {
    set held {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster] && $cluster in $moved} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement
  }
  spare_reach_points $aim
  set left [llength [spare_far_cells $aim]]
  puts [format "spare reach: %d cells beyond %.1f um, %d clusters moved back to their spots, %d cells beyond it now" \
    $far_before $aim [llength $moved] $left]
}
