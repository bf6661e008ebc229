# levels' mean clock arrivals at one corner
# a partition's mean is the arrival at its clock pin plus the mean insertion of its view at that
# corner, and the top's the mean over its own flops

proc partition_insertion {master corner} {
  set file [open build/$master/${master}_$corner.insertion]
  set mean [lindex [read $file] 0]
  close $file
  return $mean
}

proc arrival_at {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(ctrl_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

proc pins_mean_at {pins offset corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [arrival_at [get_pins $pin] $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "levels: no pin of [lindex $pins 0] and its group has a ctrl_clk arrival at $corner"
  }
  return [expr {$sum / $count + $offset}]
}

proc level_means_at {corner} {
  set pins [lmap pin [flop_clock_pins] {get_full_name $pin}]
  set means [dict create top [pins_mean_at $pins 0.0 $corner]]
  foreach inst [partition_instances] {
    set name [$inst getName]
    dict set means $name [pins_mean_at [list $name/ctrl_clk] [partition_insertion [[$inst getMaster] getName] $corner] $corner]
  }
  return $means
}

proc means_spread {means} {
  expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}
}

proc format_means {means} {
  join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }
}

# the spread at each corner, written to the log, and a stop where one is over the bound
proc check_level_spread {label corners bound log} {
  set over {}
  foreach corner $corners {
    set means [level_means_at $corner]
    set spread [means_spread $means]
    puts $log [format "%s %s: %s, spread %.1f" $label $corner [format_means $means] $spread]
    if {$spread > $bound} {
      lappend over [format "%.1f ps at %s" $spread $corner]
    }
  }
  return $over
}
