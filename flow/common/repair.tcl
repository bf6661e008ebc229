estimate_parasitics -placement

# scan_en is held by case analysis in the functional mode, so its net is buffered by name
repair_design -case_ports
repair_timing -setup
global_connect
detailed_placement
check_placement
