source flow/config.tcl
set input_db $results/cts.odb
source flow/load.tcl
set ::clock_tree_built 1
source flow/timing.tcl

# arrivals from global-route parasitics, in a session of its own: the moves below leave the estimator
# inconsistent (EST-0104) for a later estimate in the same session
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.15
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# Registers at the data ports must be clocked near their clock's mean arrival (within 5% of the
# period at sign-off). In run r11, 90 core_clk and 32 fab_clk port registers were up to 77 ps late at
# SS after routing, on leaves at the far ends of their trees, where the placement estimate of the tree
# stage saw at most 32 ps. On global-route parasitics, a register more than 30 ps from the mean moves
# to the leaf buffer within 30 um whose registers are clocked nearest the mean. A leaf takes at most
# four such registers and keeps its last one, since a leaf net without a sink gets no route guide.
set block [ord::get_db_block]

# the net at the top of the clock buffers above a net
proc root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc capture_arrival {inst} {
  set ends [find_timing_paths -path_delay max -corner ss -to [get_pins [$inst getName]/D] -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]
}

set control_ports {core_clk fab_clk core_rst_n fab_rst_n lite_rst_n scan_en scan_in*}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  set control 0
  foreach pattern $control_ports {
    if {[string match $pattern $name]} {
      set control 1
    }
  }
  if {!$control} {
    lappend data_inputs $port
  }
}
# the registers at the ends of the paths from data inputs and to outputs (a path lists its pins from the
# endpoint back); each search is read before the
# next, which frees its paths
set port_registers [dict create]
foreach direction {from to} {
  if {$direction eq "from"} {
    set ends [find_timing_paths -path_delay max -from $data_inputs -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay max -to [get_ports -filter "direction == output"] \
      -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint]
  }
  foreach end $ends {
    set pins [[$end path] pins]
    if {$direction eq "to"} {
      set pins [lreverse $pins]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] $inst
        break
      }
    }
  }
}

# arrival of every leaf buffer: the mean over its registers, and of each clock: the mean over all
set leaf_arrival [dict create]
set register_arrival [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set arrival [capture_arrival $inst]
  if {$arrival eq ""} {
    continue
  }
  dict lappend leaf_arrival [$clock_net getName] $arrival
  dict lappend register_arrival [$inst getName] $arrival
}
set root_of [dict create]
set clock_arrivals [dict create]
dict for {net arrivals} $leaf_arrival {
  set root [[root_net [$block findNet $net]] getName]
  dict set root_of $net $root
  dict lappend clock_arrivals $root {*}$arrivals
  dict set leaf_arrival $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set clock_mean [dict create]
dict for {root arrivals} $clock_arrivals {
  dict set clock_mean $root [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set moved 0
set taken [dict create]
dict for {name inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  set net [[$clock_pin getNet] getName]
  if {[llength [[$clock_pin getNet] getITerms]] <= 2} {
    continue
  }
  if {![dict exists $register_arrival $name] || ![dict exists $root_of $net]} {
    continue
  }
  set root [dict get $root_of $net]
  set mean [dict get $clock_mean $root]
  set offset [expr {abs([lindex [dict get $register_arrival $name] 0] - $mean)}]
  if {$offset < 30} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_offset [expr {$offset - 10}]
  dict for {leaf arrival} $leaf_arrival {
    if {[dict get $root_of $leaf] ne $root || abs($arrival - $mean) >= $best_offset ||
        ([dict exists $taken $leaf] && [dict get $taken $leaf] >= 4)} {
      continue
    }
    set driver [[$block findNet $leaf] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach} {
      set best $leaf
      set best_offset [expr {abs($arrival - $mean)}]
    }
  }
  if {$best ne ""} {
    dict incr taken $best
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    incr moved
    puts [format "port clocks: register %s moves from %s to %s, %.0f ps from the mean to %.0f ps" $name $net \
      $best $offset $best_offset]
  }
}
puts "port clocks: [dict size $port_registers] port registers, $moved moved to a leaf nearer the mean arrival"

write_db $results/port_clocks.odb
