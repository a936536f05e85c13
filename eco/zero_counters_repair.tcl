source flow/config.tcl
set input_db $results/routed.odb
source flow/load.tcl
source eco/zero_counters_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

read_parasitics $results/routed.spef
set ::clock_tree_built 1
source flow/timing.tcl
stage_report eco_routed

# The swaps are made on the database, whose callbacks keep the timer's netlist, and the extracted
# parasitics stay on their nets. A Vt twin has the same footprint and pins, so no wire changes.
proc twin {inst from to} {
  global db
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || [string match clkbuf* [$inst getName]]} {
    return ""
  }
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" name]} {
    return ""
  }
  return [$db findMaster $name]
}

proc path_cells {ends} {
  global block
  set cells [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# setup: each round swaps every RVT cell on the worst path of each failing endpoint to LVT
set swapped {}
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max 2.0 -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  dict for {name inst} [path_cells $ends] {
    set master [twin $inst R L]
    if {$master ne ""} {
      $inst swapMaster $master
      lappend swapped $name
      incr count
    }
  }
  puts [format "repair: setup round %d, %d endpoints under 2 ps, %d cells to LVT, worst %.1f ps" $round \
    [llength $ends] $count [expr {1e12 * [sta::worst_slack_scene ss max]}]]
  if {$count == 0} {
    break
  }
}

# slew: a driver whose ECO net reaches a load at more than 300 ps takes its LVT twin, which has
# the same footprint and a stronger output (the limit is 320 ps, and six loads of one new tree
# reached 320.2 ps at sign-off)
set slew_drivers [dict create]
foreach inst [$block getInsts] {
  if {![string match ${eco_prefix}* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_supply $iterm]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[catch {get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max} slew]} {
        continue
      }
      set driver [driver_of $net]
      if {$slew > 300.0 && $driver ne ""} {
        dict set slew_drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
}
set slew_swaps 0
dict for {name inst} $slew_drivers {
  set master [twin $inst R L]
  if {$master ne ""} {
    $inst swapMaster $master
    lappend swapped $name
    set slew_fixed($name) 1
    incr slew_swaps
  }
}
puts [format "repair: %d drivers of loads over 300 ps of slew to LVT" $slew_swaps]

# hold: an LVT cell on a failing hold path goes back to RVT where setup stays met
set restored 0
set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
dict for {name inst} [path_cells $ends] {
  set master [twin $inst L R]
  if {$master eq "" || [info exists slew_fixed($name)]} {
    continue
  }
  set old [$inst getMaster]
  set setup [sta::worst_slack -max]
  $inst swapMaster $master
  if {[sta::worst_slack -max] < min($setup, 0.0)} {
    $inst swapMaster $old
  } else {
    incr restored
  }
}
puts [format "repair: %d cells to LVT for setup, %d back to RVT for hold; setup %.1f ps, hold %.1f ps" \
  [llength [lsort -unique $swapped]] $restored [sta::worst_slack -max] [sta::worst_slack -min]]

# Hold buffers before the data pin of each endpoint under the hold target, one at a time until it is
# met or its setup slack would fall under 20 ps. Times here are in the libraries' unit, ps. The
# target is sign-off's bar, 0 ps (ECO_HOLD_TARGET sets another, to try the step on a met block);
# a new net's wire only adds delay, so routing cannot take back what a buffer gave.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]
set added {}
set routed {}
set count 0
# The endpoints are listed before the first edit, since the timer's paths do not outlive a netlist change
set ends {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
  set pin [[$end path] pin]
  if {![$pin is_top_level_port]} {
    lappend ends $pin
  }
}
foreach pin $ends {
  # the timer's pin object, not its name: names with brackets match no database instance by name
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  for {set step 0} {$step < 8} {incr step} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $hold_target || $setup < 20.0} {
      break
    }
    incr count
    set buffer [odb::dbInst_create $block [$db findMaster $hold_buffer] ${eco_prefix}hold_$count]
    set net [odb::dbNet_create $block ${eco_prefix}hold_net_$count]
    set old [$iterm getNet]
    lappend routed [$old getName] [$net getName]
    $iterm disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
  }
}
global_connect
puts [format "repair: %d hold buffers; setup %.1f ps, hold %.1f ps before their wires" [llength $added] \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# the hold buffers are placed beside locked cells and routed with every other wire held
if {[llength $added] > 0} {
  foreach name $added {
    set new($name) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  # Held wires can leave a buffer's pin no way out: a trial with 54 buffers kept four shorts against held
  # wires for 26 passes. The held route stops after eight passes and the plain route below mends the rest.
  route_changed_nets [lsort -unique $routed] {} eco_repair_route 8
}

set changes [open $reports/eco_repair_changes.txt w]
foreach name [lsort -unique $swapped] {
  puts $changes "resized $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $added {
  puts $changes "added $name $hold_buffer"
}
close $changes

if {[llength $added] > 0} {
  write_db $results/repaired_held.odb
  exec env DB=$results/repaired_held.odb OUT=$results/repaired.odb openroad -exit -no_init \
    eco/zero_counters_route_plain.tcl > $reports/eco_repair_route_plain.log 2>@1
} else {
  write_db $results/repaired.odb
}
