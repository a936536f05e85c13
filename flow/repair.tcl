# Repair of the routed block on extracted parasitics, for what a swap of Vt cannot mend: each pin whose
# slew is over the block's target at any corner in either mode (flow/judge.tcl, one corner and one mode
# a session), and each endpoint whose hold slack is under the block's target. The cause decides the
# edit:
#  - a net driven by a tie cell: every load far from the tie gets a tie cell of its own beside it
#    (one tie cell drove the reset synchronizers' D and SETN pins 52 um apart and ten output ports);
#  - any other net: the loads far from the driver move to a buffer beside the driver, which then
#    drives only the near loads; a scan stitch that crosses a macro channel is such a net (the chain
#    order cannot shorten it: the flops it reaches lie away from both ends of their chain);
#  - a hold endpoint with setup to spare: delay buffers before the endpoint pin, beside it.
# The new cells are legalized with every other cell locked; the nets whose pins changed are listed for
# the routing sessions (flow/repair_route.tcl).
source flow/config.tcl
source flow/closure.tcl
set input_db $::env(DB)
source flow/load.tcl
source eco/zero_counters_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_parasitics $::env(SPEF)
set ::clock_tree_built 1
source flow/timing.tcl

set hold_target [dict get $closure repair_hold_target]
# loads nearer than this to their driver stay on it
set near [expr {int(15.0 * $dbu)}]
set slew_buffer BUFx4_ASAP7_75t_R
# a delay buffer adds about 8 ps at the fast corner; an endpoint needs this much setup slack per buffer
set hold_step 7.0
set setup_guard 40.0

# the judgements: slew pins, and per endpoint the least hold slack over corners and modes
set slew_pins [dict create]
set hold_slack [dict create]
foreach file [split $::env(JUDGED)] {
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    switch [lindex $line 0] {
      slew {
        dict set slew_pins [lindex $line 3] 1
      }
      hold {
        set pin [lindex $line 3]
        set slack [lindex $line 4]
        if {![dict exists $hold_slack $pin] || $slack < [dict get $hold_slack $pin]} {
          dict set hold_slack $pin $slack
        }
      }
      worst - setup {}
      default {
        error "repair: unread line in $file: $line"
      }
    }
  }
  close $handle
}
puts [format "repair: %d pins over the slew target, %d endpoints under the hold target" [dict size $slew_pins] \
  [dict size $hold_slack]]

proc odb_iterm {pin} {
  global block
  if {![regexp {^(.*)/([^/]+)$} $pin -> instance terminal]} {
    return NULL
  }
  set inst [$block findInst [odb_name $instance]]
  if {$inst eq "NULL"} {
    error "repair: no instance $instance"
  }
  return [$inst findITerm $terminal]
}

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_place {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set serial 0
set added {}
set changed_nets [dict create]
set report [open $reports/repair_changes.txt w]

proc new_cell {master place why} {
  global block serial added
  set name "repair_[incr serial]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # inside the core, on a row's grid, for the legalizer to finish
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([lindex $place 0], [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min([lindex $place 1], [$core yMax] - 1000))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $name
  return $inst
}

proc new_net {} {
  global block serial
  return [odb::dbNet_create $block "repair_net_[incr serial]"]
}

# tie nets and long nets, once each
set nets_done [dict create]
dict for {pin _} $slew_pins {
  set iterm [odb_iterm $pin]
  if {$iterm eq "NULL"} {
    error "repair: slew pin $pin is not a cell pin"
  }
  set net [$iterm getNet]
  if {[dict exists $nets_done [$net getName]]} {
    continue
  }
  dict set nets_done [$net getName] 1
  if {[$net getSigType] eq "CLOCK"} {
    puts $report "left $pin clock net [$net getName]"
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts $report "left $pin net [$net getName] has no cell driver"
    continue
  }
  set origin [place_of $driver]
  set driver_master [[$driver getInst] getMaster]
  set far {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [is_supply $load]} {
      continue
    }
    if {[distance [place_of $load] $origin] > $near} {
      lappend far $load
    }
  }
  set far_ports {}
  foreach bterm [$net getBTerms] {
    if {[distance [bterm_place $bterm] $origin] > $near} {
      lappend far_ports $bterm
    }
  }
  dict set changed_nets [$net getName] 1
  if {[string match TIE* [$driver_master getName]]} {
    # a tie cell of its own beside each far load, and beside each far output port
    set output [[$driver getMTerm] getName]
    set tie_of [dict create]
    foreach load $far {
      set owner [[$load getInst] getName]
      if {![dict exists $tie_of $owner]} {
        set tie [new_cell [$driver_master getName] [place_of $load] tie]
        set tied [new_net]
        [$tie findITerm $output] connect $tied
        dict set changed_nets [$tied getName] 1
        dict set tie_of $owner $tied
      }
      set tied [dict get $tie_of $owner]
      $load disconnect
      $load connect $tied
      puts $report "tie [[[$tied getFirstOutput] getInst] getName] $owner/[[$load getMTerm] getName] from [[$driver getInst] getName]"
    }
    foreach bterm $far_ports {
      set tie [new_cell [$driver_master getName] [bterm_place $bterm] tie]
      set tied [$block findNet [$bterm getName]]
      if {$tied eq "NULL"} {
        set tied [odb::dbNet_create $block [$bterm getName]]
      } else {
        set tied [new_net]
      }
      $bterm disconnect
      $bterm connect $tied
      [$tie findITerm $output] connect $tied
      dict set changed_nets [$tied getName] 1
      puts $report "tie [$tie getName] port [$bterm getName] from [[$driver getInst] getName]"
    }
    continue
  }
  if {[llength $far] + [llength $far_ports] == 0} {
    puts $report "left $pin net [$net getName]: every load is within [expr {$near / $dbu}] um of its driver"
    continue
  }
  # the far loads to a buffer beside the driver
  set buffer [new_cell $slew_buffer $origin buffer]
  set far_net [new_net]
  foreach load $far {
    $load disconnect
    $load connect $far_net
  }
  foreach bterm $far_ports {
    $bterm disconnect
    $bterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  dict set changed_nets [$far_net getName] 1
  puts $report [format "buffer %s net %s driver %s/%s: %d far loads, %d far ports" [$buffer getName] [$net getName] \
    [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $far] [llength $far_ports]]
}

# hold: delay buffers before each endpoint under the target whose setup allows them
dict for {pin slack} $hold_slack {
  set iterm [odb_iterm $pin]
  if {$iterm eq "NULL"} {
    puts $report "left hold $pin: an output port"
    continue
  }
  set count [expr {int(ceil(($hold_target - $slack) / $hold_step))}]
  set setup_paths [find_timing_paths -to [get_pins $pin] -path_delay max]
  set setup [expr {[llength $setup_paths] ? 1e12 * [[lindex $setup_paths 0] slack] : 1e6}]
  if {$setup < $setup_guard * $count} {
    puts $report [format "left hold %s %.2f ps: setup %.1f ps is short of %d buffers" $pin $slack $setup $count]
    continue
  }
  set net [$iterm getNet]
  dict set changed_nets [$net getName] 1
  for {set index 0} {$index < $count} {incr index} {
    set buffer [new_cell $hold_buffer [place_of $iterm] hold]
    set delayed [new_net]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm Y] connect $delayed
    dict set changed_nets [$delayed getName] 1
    set net $delayed
  }
  puts $report [format "hold %s %.2f ps: %d buffers, setup %.1f ps" $pin $slack $count $setup]
}
close $report

# the new cells beside the locked ones, then fill again
remove_fillers
set locked {}
set new [dict create]
foreach name $added {
  dict set new $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

set out [open $::env(NETS) w]
puts $out [join [dict keys $changed_nets] "\n"]
close $out
set out [open $::env(CELLS) w]
puts $out [join $added "\n"]
close $out
puts [format "repair: %d cells added, %d nets to route" [llength $added] [dict size $changed_nets]]
write_db $::env(OUT)
