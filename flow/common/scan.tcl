# chains by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} {
    error "scan: [llength $flops] flops on clock \"$clock\" have no chain"
  }
}

dict for {clock ports} $scan_chains {
  set chains [order_chains [dict get $domains $clock] [llength $ports]]
  foreach chain $chains port $ports {
    stitch_chain [keep_synchronizer_off_end $chain] $port
    puts "scan: chain $port on $clock has [llength $chain] flops"
  }
}

global_connect
detailed_placement
check_placement
