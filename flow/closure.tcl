# closure targets of the flow's last stages (flow/eco.tcl, flow/judge.tcl, flow/repair.tcl), in ps:
# the Vt stage swaps cells on every path under eco_setup_target; the repair stage mends every pin over
# repair_slew_target at any corner in either mode and every endpoint under repair_hold_target. Release
# 1.1 keeps the settings it was signed with: sign-off's slew limit and no hold repair, so the stage
# finds nothing to mend there. The derivative closes 10 ps under the slew limit (the judgement reads
# sign-off's slews to 0.01 ps, so the margin is for the wires that the repair itself changes) and with
# at least +5 ps of setup and +3 ps of hold at sign-off.
set closure_targets {
  melkweg_wc     {eco_setup_target 2.0 repair_slew_target 320 repair_hold_target 0.0}
  melkweg_wc_d16 {eco_setup_target 8.0 repair_slew_target 310 repair_hold_target 5.0}
}
set closure [dict get $closure_targets $design]

