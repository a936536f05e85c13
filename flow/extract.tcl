source flow/config.tcl
set input_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/routed.odb"}]
source flow/load.tcl

# a session of its own, since extraction drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/routed.spef"}]
