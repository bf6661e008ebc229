source flow/$level/pdn.tcl
pdngen

# pins that keep off the grid are placed once it stands
if {[file exists flow/$level/pins.tcl]} {
  source flow/$level/pins.tcl
}

check_power_grid -net VDD
check_power_grid -net VSS
