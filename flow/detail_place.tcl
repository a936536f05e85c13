source flow/config.tcl
set input_db $results/placed.odb
source flow/load.tcl
source flow/timing.tcl

# every port gets a buffer of its own, placed here with the rest of the logic so that the clock tree stage
# times and repairs it and the legalizer spreads it; buffered after the tree and hold repair (run r07),
# the 1,113 port buffers were packed into the rows along the pin edges and detailed routing did not converge
buffer_ports -inputs -outputs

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
