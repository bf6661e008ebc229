# constraints whose patterns match nothing
# every object query of the SDC is counted while it is read, and the report stage fails on any
# query that came back empty, because such a line constrains nothing without an error
set empty_queries {}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list original_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

read_sdc constraints/${level}_func.sdc

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename original_$query $query
}
