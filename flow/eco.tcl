source flow/config.tcl
source flow/closure.tcl
# the routed database and its parasitics, or those of the repair stage (flow/repair.sh)
set input_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/routed.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/routed.spef"}]
set output_db [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$results/eco.odb"}]
source flow/load.tcl

set block [ord::get_db_block]

# timing on the parasitics that flow/extract.tcl wrote in a session of its own: extraction here would
# drop the router's patches from the database that this stage writes (run r11, about 30,000 markers).
# They are read before the constraints, whose port budgets take their reference pins from the clock
# arrivals at the time they are read: read after, the reference pins came from arrivals without wires,
# and the stage read a hold miss of -1.8 ps on the derivative that sign-off read at +1.94 ps (run r20).
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source flow/timing.tcl
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# The resizer cannot repair this routed block: it estimates each changed net from its global route,
# and stops with RSZ-0074 on a net whose global route misses pins. The stage therefore makes only
# edits whose timing the extracted parasitics still describe and that need no routing: the RVT cells
# on a failing setup path are swapped for their LVT twins, which have the same footprint and pins.
# Hold buffers would need routing, and the router, given a few new nets in the routed block, routed
# every net again over the old wires, so hold misses are left to the flow's margin. The global
# router's state is rebuilt first, because the callbacks of a swap need it (without, it crashes).
remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.15
global_route -congestion_iterations 50
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc lvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || [string match clkbuf* [$inst getName]]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Vt recovery: every LVT cell goes back to RVT where setup and hold stay as they were or met, the flops
# and clock buffers first, since the Vt plan keeps those RVT
proc rvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}
set lvt_first {}
set lvt_rest {}
foreach inst [$block getInsts] {
  if {[rvt_twin $inst] eq ""} {
    continue
  }
  if {[regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
    lappend lvt_first $inst
  } else {
    lappend lvt_rest $inst
  }
}
set recovered 0
set setup_floor [expr {min([sta::worst_slack -max], 0.0)}]
set hold_floor [expr {min([sta::worst_slack -min], 0.0)}]
foreach inst [concat $lvt_first $lvt_rest] {
  set master [[$inst getMaster] getName]
  replace_cell [$inst getName] [rvt_twin $inst]
  if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor} {
    replace_cell [$inst getName] $master
  } else {
    incr recovered
  }
}
puts [format "eco: %d of %d LVT cells back to RVT (%d flops and clock buffers among the LVT); setup %.1f ps, hold %.1f ps" \
  $recovered [expr {[llength $lvt_first] + [llength $lvt_rest]}] [llength $lvt_first] \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# setup: each round swaps every RVT cell on the worst path of each endpoint under the block's target
set swapped 0
set setup_target [dict get $closure eco_setup_target]
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set chosen [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL" && [lvt_twin $inst] ne ""} {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name inst} $chosen {
    replace_cell $name [lvt_twin $inst]
    incr swapped
  }
  puts [format "eco: setup round %d, %d failing endpoints, %d cells to LVT, worst now %.1f ps" $round \
    [llength $ends] [dict size $chosen] [sta::worst_slack -max]]
}

# hold: an LVT cell on the path of a hold miss goes back to RVT, unless that breaks setup
set restored 0
set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [rvt_twin $inst] eq ""} {
      continue
    }
    set master [[$inst getMaster] getName]
    set setup [sta::worst_slack -max]
    replace_cell [$inst getName] [rvt_twin $inst]
    if {[sta::worst_slack -max] < min($setup, 0.0)} {
      replace_cell [$inst getName] $master
    } else {
      incr restored
    }
  }
}
puts [format "eco: %d cells to LVT for setup, %d back to RVT for hold; setup %.1f ps, hold %.1f ps" \
  $swapped $restored [sta::worst_slack -max] [sta::worst_slack -min]]

# the swaps keep every footprint and pin, so the wires stand; the fillers are placed again because a
# gap between LVT cells needs an LVT filler
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $output_db
