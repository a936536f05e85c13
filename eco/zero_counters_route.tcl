source flow/config.tcl
set input_db $results/placed.odb
source flow/load.tcl
source eco/zero_counters_common.tcl
set ::clock_tree_built 1
source flow/timing.tcl

set block [ord::get_db_block]

set in [open $results/eco_route_nets.txt]
set changed [split [string trim [read $in]] "\n"]
close $in
# new cells from the cone stage, whose crowding decides where other wires are routed again
set new_cells {}
set changes [open $reports/eco_cones_changes.txt]
foreach line [split [string trim [read $changes]] "\n"] {
  if {[lindex $line 0] eq "added"} {
    lappend new_cells [lindex $line 1]
  }
}
close $changes

route_changed_nets $changed $new_cells eco_route

write_db $results/routed_held.odb
