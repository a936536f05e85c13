source flow/config.tcl
set input_db $results/placed.odb
source flow/load.tcl
source flow/timing.tcl

# electrical repair on placement parasitics, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
write_db $results/detailed.odb

# setup at the slow corner with the derates and uncertainty of the constraints
estimate_parasitics -placement
set stage detailed
source flow/reports.tcl
