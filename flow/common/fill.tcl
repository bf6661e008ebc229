# fillers in every gap of the rows, after routing
# plain fillers only, because decaps placed over routed wires can break their spacing
filler_placement $filler_cells
global_connect
check_placement
