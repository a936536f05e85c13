# a placed database with one tag bank moved to the east region and flipped, fab_clk moved to the west edge
# and one ddr_ pin moved under a staging bank
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set tag [$block findInst {u_lookup_pipeline.tag_banks\[0\].tags.macro}]
$tag setPlacementStatus PLACED
$tag setOrient MX
$tag setLocation [expr {[$core xMax] - 40000}] [expr {[$core yMin] + 50000}]
$tag setPlacementStatus FIRM

set pin [lindex [[$block findBTerm fab_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 75000 200 75024

set pin [lindex [[$block findBTerm {ddr_rdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set staging [[$block findInst {u_destage_engine.g_stage\[0\].u_stage.macro}] getBBox]
set x [expr {([$staging xMin] + [$staging xMax]) / 2 / 48 * 48}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] 0 [expr {$x + 12}] 200

write_db $::env(BAD_DB)
