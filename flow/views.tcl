# hand-off views of the final block, one corner per session, so that no view takes another corner's delays
source flow/config.tcl
set input_db $results/final.odb
set corners [list $::env(CORNER)]
source flow/load.tcl
set ::clock_tree_built 1
source flow/timing.tcl
read_spef $results/final.spef

# functional mode, and ideal drivers on the inputs: a driving cell would be counted into every arc of
# the model and again by the level that instantiates the block
set_case_analysis 0 [get_ports scan_en]
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_$corners $results/${design}_$corners.lib
if {$corners eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
