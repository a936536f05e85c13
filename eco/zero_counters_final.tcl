source flow/config.tcl
set input_db $results/repaired.odb
source flow/load.tcl
source eco/zero_counters_common.tcl

# filler and decap in both flavours, as at the release
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# views of the routed block, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v

check_antennas -report_file $reports/antenna.txt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_parasitics $results/final.spef

set ::clock_tree_built 1
source flow/timing.tcl
stage_report eco_final
