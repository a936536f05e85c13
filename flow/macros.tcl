set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# west and east columns for the fabric registers; channels with room for five hold buffers an input
set edge_column 12.0
set hold_buffers_per_input 5
set channel_density 0.35
set min_channel 6.0

set groups {
  tags    fakeram_256x128 u_lookup_pipeline.*
  dirty   fakeram_256x64  u_lookup_pipeline.*
  flight  fakeram7_256x32 u_lookup_pipeline.*
  staging fakeram_256x128 u_destage_engine.*
  queues  fakeram_256x64  u_drive_queues.*
}
foreach {group master pattern} $groups {
  set members($group) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend members($group) [$inst getName]
    }
  }
  set members($group) [lsort -dictionary $members($group)]
  puts "macros: $group [llength $members($group)] x $master"
}

# every macro belongs to exactly one group
set grouped [concat $members(tags) $members(dirty) $members(flight) $members(staging) $members(queues)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $grouped [$inst getName]] < 0} {
    error "macros: [$inst getName] belongs to no group"
  }
}
if {[llength [lsort -unique $grouped]] != [llength $grouped]} {
  error "macros: a macro matches two groups"
}

# the channel holds about five hold buffers for each data, address and control input of the macros on it
proc channel_width {names height} {
  global block dbu macro_halo hold_buffers_per_input hold_buffer channel_density min_channel site_width
  set buffer [[ord::get_db] findMaster $hold_buffer]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  set inputs 0
  foreach name $names {
    foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr inputs
      }
    }
  }
  set width [expr {2 * $macro_halo + $hold_buffers_per_input * $inputs * $buffer_area / ($height * $channel_density)}]
  set width [expr {max($width, $min_channel)}]
  return [expr {ceil($width / $site_width) * $site_width}]
}

proc macro_size {name} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# A row of mirrored pairs from x eastwards: the left macro of a pair has its pins on the east edge and
# the right one on the west edge, so that both face a shared channel. A lone macro at the end of a row
# faces the middle of the block across a channel of its own.
proc place_row {names x edge side} {
  global core_top core_bottom
  set pins_east [expr {$edge eq "north" ? "MY" : "R180"}]
  set pins_west [expr {$edge eq "north" ? "R0" : "MX"}]
  foreach {left right} $names {
    lassign [macro_size $left] width height
    set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
    if {$right eq ""} {
      set channel [channel_width [list $left] $height]
      if {$side eq "east"} {
        set x [expr {$x + $channel}]
        place_macro -macro_name $left -location [list $x $y] -orientation $pins_west
        set x [expr {$x + $width}]
      } else {
        place_macro -macro_name $left -location [list $x $y] -orientation $pins_east
        set x [expr {$x + $width + $channel}]
      }
      puts [format "macros: single %s, channel %.3f um" $left $channel]
      continue
    }
    set channel [channel_width [list $left $right] $height]
    place_macro -macro_name $left -location [list $x $y] -orientation $pins_east
    set x [expr {$x + $width + $channel}]
    lassign [macro_size $right] width height
    place_macro -macro_name $right -location [list $x $y] -orientation $pins_west
    set x [expr {$x + $width}]
    puts [format "macros: pair %s %s, channel %.3f um" $left $right $channel]
  }
  return $x
}

proc row_width {names} {
  set total 0.0
  foreach {left right} $names {
    lassign [macro_size $left] width height
    set pair [list $left]
    if {$right ne ""} {
      lappend pair $right
      set width [expr {$width + [lindex [macro_size $right] 0]}]
    }
    set total [expr {$total + $width + [channel_width $pair $height]}]
  }
  return $total
}

# rows: tags north and dirty and in-flight banks south in the west; queues north and staging banks
# south in the east, over the ddr_ pins
set west_start [expr {$core_left + $edge_column}]
set east_end [expr {$core_right - $edge_column}]
set west_north_end [place_row $members(tags) $west_start north west]
set west_south_end [place_row [concat $members(dirty) $members(flight)] $west_start south west]
place_row $members(queues) [expr {$east_end - [row_width $members(queues)]}] north east
place_row $members(staging) [expr {$east_end - [row_width $members(staging)]}] south east

# the halo is a hard placement blockage, so that global placement keeps cells out of it as well
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    puts [format "macros: %-50s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
puts [format "macros: west rows end at %.1f um (north) and %.1f um (south) of a %.1f um core" \
  $west_north_end $west_south_end [expr {$core_right - $core_left}]]
