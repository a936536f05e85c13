# the two fabric register stages stand in columns along the west and east edges, each flop in the row
# nearest its bit's pins, so that the bus crosses the block on straight tracks and the fabric clock
# tree spans only the two columns; the flops are FIRM through global placement

proc is_flop {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

# flops reached from a net through at most three gates, forwards to a D pin or backwards from an output
proc flops_near {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      if {[is_flop $inst]} {
        if {$pin eq "D"} {
          lappend found $inst
        }
      } elseif {$depth > 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[flops_near [$output getNet] forward [expr {$depth - 1}]]
          }
        }
      }
    }
    if {$direction eq "backward" && [$iterm isOutputSignal]} {
      if {[is_flop $inst]} {
        lappend found $inst
      } elseif {$depth > 0} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend found {*}[flops_near [$input getNet] backward [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# free row space in the column: row origin, orientation and the taken intervals, by row height
proc column_rows {side} {
  global block west_edge east_edge
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {($side eq "west" && [$box xMin] <= $west_edge + 1) || ($side eq "east" && [$box xMax] >= $east_edge - 1)} {
      dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] {}]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
      lassign [dict get $rows [$box yMin]] low high orient taken
      if {[$box xMax] > $low && [$box xMin] < $high} {
        lappend taken [list [$box xMin] [$box xMax]]
        dict set rows [$box yMin] [list $low $high $orient $taken]
      }
    }
  }
  return $rows
}

# first free place of a width in a row, searched from the edge inwards on the site grid
proc free_place {row_entry width side site} {
  lassign $row_entry low high orient taken
  set taken [lsort -integer -index 0 $taken]
  if {$side eq "west"} {
    set x $low
    foreach span $taken {
      if {$x + $width <= [lindex $span 0]} {
        break
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    set x [expr {$low + int(ceil(double($x - $low) / $site)) * $site}]
    return [expr {$x + $width <= $high ? $x : -1}]
  }
  set x [expr {$high - $width}]
  foreach span [lreverse $taken] {
    if {$x >= [lindex $span 1]} {
      break
    }
    set x [expr {min($x, [lindex $span 0] - $width)}]
  }
  set x [expr {$low + int(floor(double($x - $low) / $site)) * $site}]
  return [expr {$x >= $low ? $x : -1}]
}

set site_dbu [expr {int(round($site_width * $dbu))}]
set row_dbu [expr {int(round($row_height * $dbu))}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set column_limit [expr {int(round(($edge_column - $macro_halo) * $dbu))}]
set placed_flops 0
foreach side {west east} ports [list [ports {fab_in*}] [ports {fab_out*}]] {
  set rows [column_rows $side]
  set heights [lsort -integer [dict keys $rows]]
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set flops [flops_near [$bterm getNet] [expr {$side eq "west" ? "forward" : "backward"}] 3]
    if {[llength $flops] != 1} {
      error "fabric columns: $name reaches [llength $flops] flops"
    }
    set flop [lindex $flops 0]
    set width [[$flop getMaster] getWidth]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # nearest row with room inside the column
    set ranked [lsort -integer -command [list apply {{target a b} {
      expr {abs($a - $target) - abs($b - $target)}
    }} [expr {$pin_y - $row_dbu / 2}]] $heights]
    set done 0
    foreach y $ranked {
      set entry [dict get $rows $y]
      set x [free_place $entry $width $side $site_dbu]
      if {$x < 0 || ($side eq "west" && $x + $width > $west_edge + $column_limit) ||
          ($side eq "east" && $x < $east_edge - $column_limit)} {
        continue
      }
      $flop setOrient [lindex $entry 2]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lassign $entry low high orient taken
      lappend taken [list $x [expr {$x + $width}]]
      dict set rows $y [list $low $high $orient $taken]
      set done 1
      break
    }
    if {!$done} {
      error "fabric columns: no room for [$flop getName] in the $side column"
    }
    incr placed_flops
  }
}
puts "fabric columns: $placed_flops flops placed at their bits' heights"
