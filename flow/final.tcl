source flow/config.tcl
set input_db $results/repair.odb
source flow/load.tcl

# views of the routed block, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v

# the kit's technology LEF has no antenna rules, so this records that nothing was checked against them
check_antennas -report_file $reports/antenna.txt

# parasitics from the kit's extraction rules, one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}

# constraints after the parasitics, since the port budgets' reference pins are chosen by clock arrival
# when the SDC is read; read before, they were chosen on arrivals without wires, one of them 8 ps late
set ::clock_tree_built 1
source flow/timing.tcl

set stage final
source flow/reports.tcl
