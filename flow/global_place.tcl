source flow/config.tcl
set input_db $results/floorplan.odb
source flow/load.tcl
source flow/timing.tcl

global_placement -timing_driven -density 0.60

# the fabric columns were held through global placement; the detailed placer may now nudge them
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

source flow/scan_stitch.tcl

global_connect
write_db $results/placed.odb
