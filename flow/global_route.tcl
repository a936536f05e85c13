source flow/config.tcl
set input_db $results/port_clocks.odb
source flow/load.tcl
set ::clock_tree_built 1
source flow/timing.tcl
source flow/memory_hold.tcl

# signals on M2 to M7 only; M2, crowded with pin access, is derated more than the kit's 0.25 and the
# upper layers less, which took global routing from 28 to 15 congestion passes
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# repair once more on global-route parasitics, since the fabric bits run about 280 um over the macros
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_iterations $repair_moves
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# some of the ~3,000 hold buffers find no legal site within the default displacement (DPL-0036)
detailed_placement -max_displacement {500 100}
global_route -start_incremental
global_route -end_incremental
global_connect

write_db $results/global_route.odb

unset_clock_uncertainty -hold $memory_clock_pins
estimate_parasitics -global_routing
set stage global_route
source flow/reports.tcl
