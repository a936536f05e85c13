# setup at the slow corner and hold at the fast one, with the derates and uncertainty of the constraints
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_design_area > $reports/${stage}_area.txt

set summary [open $reports/${stage}_summary.txt w]
foreach {corner side} {ss max ff min tt max} {
  set worst [expr {1e12 * [sta::worst_slack_scene $corner $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]
  set line [format "timing %s %s %s: worst %.1f ps, total %.1f ps" $stage $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  puts $line
  puts $summary $line
}

# cells by kind and Vt
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
    set kind sequential
  } elseif {[regexp {^clk(buf|load|macro)} [$inst getName]]} {
    set kind clock
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && ![regexp {^(_|u_)} [$inst getName]]} {
    set kind repair
  } else {
    set kind logic
  }
  set vt other
  regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt
  if {$kind eq "macro"} {
    set vt -
  }
  dict incr counts "$kind $vt"
  dict incr counts "all"
}
foreach key [lsort [dict keys $counts]] {
  set line [format "cells %s %-14s %7d" $stage $key [dict get $counts $key]]
  puts $line
  puts $summary $line
}
close $summary
