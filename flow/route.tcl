source flow/config.tcl
set input_db $results/cts.odb
source flow/load.tcl
set ::clock_tree_built 1
source flow/timing.tcl

# global route, signals on M2 to M7 only
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# repair once more on global-route parasitics
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
global_route -start_incremental
global_route -end_incremental
set stage global_route
source flow/reports.tcl

# detailed route
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# filler and decap in the gaps, supplies joined again
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

write_db $results/routed.odb
