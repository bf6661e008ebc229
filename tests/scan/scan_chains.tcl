read_db $::env(DATABASE)
set block [ord::get_db_block]

# chain lengths of the partitions, by master
set partition_chains {}
if {[info exists ::env(PARTITION_CHAINS)]} {
  foreach entry $::env(PARTITION_CHAINS) {
    lassign [split $entry =] master path
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 3} {
        lassign $line index flops inversions
        dict set partition_chains $master $index [list $flops $inversions]
      }
    }
    close $file
  }
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# every scan element that a net reaches through buffers and inverters, with the inversions on
# the way; a net can also feed functional logic, which is left behind
proc scan_loads {net inversions depth} {
  set found {}
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list partition [list $inst $index] $inversions]
      }
    } elseif {[is_scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      # the gate that the stitching puts at the end of each chain, with scan_en on its other input
      lappend found [list gate $inst $inversions]
    } elseif {[regexp {^(BUF|HB|CKBUF)} [$master getName]]} {
      lappend found {*}[scan_loads [output_net $inst] $inversions [expr {$depth + 1}]]
    } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
      lappend found {*}[scan_loads [output_net $inst] [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  return $found
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports $index
  }
}

set errors 0
set walked 0
set visited {}
set lines {}
foreach index [lsort -integer $chain_ports] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set inversions 0
  while {1} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      puts "chain $index: [llength $loads] scan loads on net [expr {$net eq "NULL" ? "NULL" : [$net getName]}] after $flops flops"
      incr errors
      break
    }
    lassign [lindex $loads 0] kind item path_inversions
    incr inversions $path_inversions
    if {$kind eq "flop"} {
      if {[dict exists $visited $item]} {
        puts "chain $index: loops back to [$item getName]"
        incr errors
        break
      }
      dict set visited $item $index
      incr flops
      incr walked
      incr inversions
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "gate"} {
      set net [output_net $item]
    } elseif {$kind eq "partition"} {
      lassign $item inst port
      set master [[$inst getMaster] getName]
      if {![dict exists $partition_chains $master $port]} {
        puts "chain $index: no lengths for $master chain $port"
        incr errors
        break
      }
      lassign [dict get $partition_chains $master $port] partition_flops partition_inversions
      incr flops $partition_flops
      incr inversions $partition_inversions
      set net [[$inst findITerm "scan_out\[$port\]"] getNet]
    } elseif {$item eq "scan_out\[$index\]"} {
      lappend lines "$index $flops $inversions"
      break
    } else {
      puts "chain $index: ends on port $item"
      incr errors
      break
    }
  }
  if {[lindex $lines end 0] eq $index} {
    puts "chain $index: $flops flops, $inversions inversions"
  }
}

# the chains of this level hold every scan flop of this level
set own_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr own_flops
  }
}
if {$walked != $own_flops} {
  puts "scan chains: [expr {$own_flops - $walked}] of $own_flops scan flops are on no chain"
  incr errors
}
if {$errors} {
  puts "scan chains: $errors errors"
  exit 1
}

set file [open $::env(OUTPUT) w]
puts $file [join $lines \n]
close $file
