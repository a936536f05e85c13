set eco_prefix eco_zero_counters_

# netlist names to database names: brackets inside an instance or net name are escaped there
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell_family {master} {
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> family]} {
    return $family
  }
  return $master
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return $driver
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the signal that a net carries before repair: back through buffers and inverter pairs
proc root_net {net} {
  global root_of
  set start $net
  if {[info exists root_of($start)]} {
    return $root_of($start)
  }
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set family [cell_family [[[$driver getInst] getMaster] getName]]
    if {$family in {BUF HB1 HB2 HB3 HB4}} {
      set net [input_net [$driver getInst]]
      continue
    }
    if {$family in {INV CKINVDC}} {
      set before [input_net [$driver getInst]]
      set second [driver_of $before]
      if {$second ne "" && [cell_family [[[$second getInst] getMaster] getName]] in {INV CKINVDC}} {
        set net [input_net [$second getInst]]
        continue
      }
    }
    break
  }
  set root_of($start) $net
  return $net
}

# every net that carries the root's signal: forward through buffers and inverter pairs
proc equivalent_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set family [cell_family [[$inst getMaster] getName]]
      if {$family in {BUF HB1 HB2 HB3 HB4}} {
        set next [list [[$inst findITerm Y] getNet]]
      } elseif {$family in {INV CKINVDC}} {
        set next {}
        set middle [[$inst findITerm Y] getNet]
        if {$middle ne "NULL"} {
          foreach second [$middle getITerms] {
            set other [$second getInst]
            if {[$second isInputSignal] && [cell_family [[$other getMaster] getName]] in {INV CKINVDC}} {
              lappend next [[$other findITerm Y] getNet]
            }
          }
        }
      } else {
        continue
      }
      foreach out $next {
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

# parasitics for every corner, then the constraints, which pick the port budgets' reference pins by
# the clock arrivals that the parasitics give
proc read_parasitics {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc stage_report {name} {
  uplevel #0 [list set stage $name]
  uplevel #0 {source flow/reports.tcl}
}

# the pins of a net as placed, without instance names: a net whose pins keep their places keeps its wires
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[is_supply $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    lappend places [join [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]] /]
  }
  foreach bterm [$net getBTerms] {
    lappend places [$bterm getName]
  }
  return [lsort $places]
}

proc is_supply {iterm} {
  return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

proc wire_length {wire} {
  set length 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {![$shape isVia]} {
        set box [$shape getBox]
        incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $piece
  return $length
}

# Routing of the given nets alone. Given a few new nets in the routed block, the router routed every
# net again over the old wires, so every other wire is held: it is detached from its net, which is
# made special with the same shapes as special wires, so that the routers see them as fixed metal.
# After routing, the special shapes are dropped and the wires attached again as they were.
# Where the new cells are dense, the held wires left the router no room (8,000 violations that did
# not fall in five passes), so the signal nets crossing such a window are routed again too.
# iterations caps the detailed router's passes (0: the router's own limit); a plain route of the whole
# block follows every held-wire route and mends what is left.
proc route_changed_nets {names window_cells report {iterations 0}} {
  global block reports results
  # The release's stored pin access points go first: with them in the database, the router's write of
  # its new access points crashed (signal 11 in dbITerm::setAccessPoint) once nets were held as
  # special, and the router finds every access point again anyway.
  set access_points 0
  foreach ap [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $ap
    incr access_points
  }
  puts "$report: $access_points stored access points removed"
  set tile 10000
  set dense 8
  foreach name $names {
    set route($name) 1
  }
  foreach name $window_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set key "[expr {$x / $tile}],[expr {$y / $tile}]"
    if {![info exists crowd($key)]} {
      set crowd($key) 0
    }
    incr crowd($key)
  }
  foreach key [array names crowd] {
    if {$crowd($key) >= $dense} {
      set window($key) 1
    }
  }
  set held {}
  set released {}
  set shapes 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {[info exists route($name)]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    if {$wire eq "NULL"} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet* $name]}]
    set pieces {}
    set crossing 0
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        set box [$shape getBox]
        if {!$clock && !$crossing} {
          for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
            for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
              if {[info exists window($x,$y)]} {
                set crossing 1
              }
            }
          }
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend pieces [list $via {*}[$shape getViaXY]]
        } else {
          lappend pieces [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $piece
    if {$crossing} {
      odb::dbWire_destroy $wire
      lappend released $name
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $pieces {
      odb::dbSBox_create $special {*}$item NONE
    }
    incr shapes [llength $pieces]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  set out [open $reports/${report}_window_nets.txt w]
  puts $out [join $released "\n"]
  close $out
  set names [concat $names $released]
  puts [format "%s: %d nets held with %d shapes; %d nets to route, %d of them in %d crowded tiles of %d um" $report \
    [llength $held] $shapes [llength $names] [llength $released] [array size window] [expr {$tile / 1000}]]

  # the global router takes the guides stored with the database as its result, so they are cleared
  foreach net [$block getNets] {
    $net clearGuides
  }
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3-M7 0.15
  global_route -congestion_iterations 50 -congestion_report_file $reports/${report}_congestion.rpt
  set limit [expr {$iterations > 0 ? [list -droute_end_iter $iterations] : {}}]
  detailed_route -output_drc $reports/${report}_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$limit

  # the held wires back on their nets
  foreach pair $held {
    lassign $pair net wire
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }

  set length 0
  set unrouted {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
      }
      continue
    }
    incr length [wire_length $wire]
  }
  puts [format "%s: %d nets routed, %.1f um of wire, %d left without wires" $report \
    [expr {[llength $names] - [llength $unrouted]}] [expr {$length / 1000.0}] [llength $unrouted]]
  foreach name $unrouted {
    puts "  unrouted: $name"
  }
}
