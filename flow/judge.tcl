# The flow's judgement of a routed database as sign-off makes it: one corner and one mode a session,
# the extracted parasitics read before the constraints (the port budgets' reference pins are chosen by
# clock arrival when the constraints are read), and the constraints of the mode as written, with
# scan_en held. With three corners loaded and the constraints read before the parasitics, the flow's
# Vt stage read a hold miss of -1.8 ps on the derivative's scan_in[4] port path that sign-off, one
# corner at a time, read at +1.94 ps (run r20): the reference pin of the core_clk budgets moved by
# 4.1 ps of clock arrival.
#
# Writes $OUT: the worst setup and hold slack, the pins whose slew is over the repair's target, the
# endpoints whose hold slack is under its target, and the endpoints whose setup slack is under its
# target, one a line.
source flow/config.tcl
source flow/closure.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
set input_db $::env(DB)
source flow/load.tcl

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]

set slew_target [dict get $closure repair_slew_target]
set hold_target [dict get $closure repair_hold_target]
set setup_target [dict get $closure eco_setup_target]

set out [open $::env(OUT) w]
puts $out [format "worst %s %s setup %.2f hold %.2f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# slew: the design's limit lowered to the target, then every pin over it, with its slew and limit.
# Sign-off judges the pins of the standard cells against their Liberty limit (320 ps); the ports and
# the memories' pins have no limit there, and the tie cells' outputs and the pins on their nets hold
# a constant, so those are read here only where a standard cell's input is tied (as sign-off does).
set_max_transition $slew_target [current_design]
set block [ord::get_db_block]
tee -variable slew_report -quiet {report_check_types -max_slew -violators -digits 2}
set pins [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    if {![regexp {^(.*)/([^/]+)$} $pin -> instance terminal]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL"} {
      error "judge: no instance $instance in the database"
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TIE* [$master getName]]} {
      continue
    }
    dict set pins $pin [list $slew $limit]
  } elseif {[regexp {VIOLATED} $line]} {
    error "judge: unread slew line: $line"
  }
}
dict for {pin values} $pins {
  puts $out [format "slew %s %s %s %s %s" $mode $corner $pin {*}$values]
}

# hold and setup endpoints under their targets
foreach {side target word} [list min $hold_target hold max $setup_target setup] {
  foreach end [find_timing_paths -path_delay $side -slack_max $target -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$end pin]]
    puts $out [format "%s %s %s %s %.2f" $word $mode $corner $pin [expr {1e12 * [$end slack]}]]
  }
}
close $out
puts [format "judge: %s %s, setup %.2f ps, hold %.2f ps, %d pins over %s ps of slew" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] [dict size $pins] $slew_target]
