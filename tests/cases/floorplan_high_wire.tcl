# a routed database with one signal net that has a wire on M8
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set net [odb::dbNet_create $block high_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint [expr {[$core xMin] + 10000}] $y
$encoder addPoint [expr {[$core xMin] + 20000}] $y
$encoder end

write_db $::env(OUT)
