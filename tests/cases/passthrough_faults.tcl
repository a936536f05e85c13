# a database in which fab_out[5] gets a third flop on fab_clk and fab_out[9] loses its output flop;
# passthrough_check.tcl must fail exactly these two bits
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# third flop between the output stage and fab_out[5]
set port [$block findBTerm {fab_out[5]}]
set stage_net [$port getNet]
set east [$block findInst {u_fabric_pipe.stage_east\[5\]$_SDFF_PN0_}]
set extra [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] extra_fabric_stage]
set extra_out [odb::dbNet_create $block extra_fabric_stage_qn]
foreach {pin net} [list D $stage_net SI $stage_net CLK [[$east findITerm CLK] getNet] \
    SE [[$east findITerm SE] getNet] QN $extra_out] {
  [$extra findITerm $pin] connect $net
}
$port disconnect
$port connect $extra_out
puts "fab_out\[5\]: third flop [$extra getName]"

# fab_out[9] driven from the first stage, past the output flop
set port [$block findBTerm {fab_out[9]}]
set last [driver_of [$port getNet]]
set west [$block findInst {u_fabric_pipe.stage_west\[9\]$_SDFF_PN0_}]
foreach iterm [[$last getInst] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect [[$west findITerm QN] getNet]
  }
}
puts "fab_out\[9\]: [[$last getInst] getName] now fed by [$west getName]"

write_db $::env(BAD_DB)
