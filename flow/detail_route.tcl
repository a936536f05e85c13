source flow/config.tcl
set input_db $results/global_route.odb
source flow/load.tcl
set ::clock_tree_built 1
source flow/timing.tcl

# the routing layers come from set_routing_layers in the timing setup
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# filler and decap in the gaps, supplies joined again
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

write_db $results/routed.odb
