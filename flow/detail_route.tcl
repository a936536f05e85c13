source flow/config.tcl
set input_db $results/global_route.odb
source flow/load.tcl
set ::clock_tree_built 1
source flow/timing.tcl

# the routing layers come from set_routing_layers in the timing setup; a violation report is written after
# every pass, so that a run that does not converge can be read while it runs
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1

# filler and decap in the gaps, in both flavours, since a gap between LVT cells needs an LVT filler to keep
# its implant continuous
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $results/routed.odb
