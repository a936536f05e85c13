set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.2
set pin_layer_horizontal M4
set pin_layer_vertical M5

proc ports {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# track centres in um between two bounds
proc tracks {layer axis low high} {
  global tech block dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set found {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    set position [expr {double($position) / $dbu}]
    if {$position >= $low && $position <= $high} {
      lappend found $position
    }
  }
  return $found
}

proc put_pin {name edge position} {
  global pin_layer_horizontal pin_layer_vertical pin_length die_width die_height
  switch $edge {
    west {
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
    east {
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $position] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
    south {
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    }
    north {
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $die_height] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    }
  }
}

# centre of the band between the north and south macro rows of one half
proc band_centre {half} {
  global block dbu die_width core_bottom
  set top_of_south 0.0
  set bottom_of_north $die_width
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {($half eq "west") != ($centre < $die_width / 2)} {
      continue
    }
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    if {$bottom < $core_bottom + 1.0} {
      set top_of_south [expr {max($top_of_south, $top)}]
    } else {
      set bottom_of_north [expr {min($bottom_of_north, $bottom)}]
    }
  }
  return [expr {($top_of_south + $bottom_of_north) / 2}]
}

# the nearest free tracks to a centre, in ascending order
proc nearest {free centre count} {
  set ranked [lsort -command [list apply {{centre a b} {
    expr {abs($a - $centre) < abs($b - $centre) ? -1 : (abs($a - $centre) > abs($b - $centre) ? 1 : ($a < $b ? -1 : 1))}
  }} $centre] $free]
  if {[llength $ranked] < $count} {
    error "pins: $count pins but [llength $ranked] free tracks"
  }
  return [lsort -real [lrange $ranked 0 [expr {$count - 1}]]]
}

# fabric bus, west in and east out at one height per bit
# fab_in[i] and fab_out[i] share a height and spread over the whole edge, so that every fabric bit
# crosses the block straight; the other pins of these edges take the free tracks nearest the logic
# band between the macro rows
set fabric_in [ports {fab_in*}]
set fabric_out [ports {fab_out*}]
set side_tracks [tracks $pin_layer_horizontal y [expr {$core_bottom + 0.5}] [expr {$core_top - 0.5}]]
set step [expr {[llength $side_tracks] / [llength $fabric_in]}]
set first [expr {([llength $side_tracks] - $step * ([llength $fabric_in] - 1)) / 2}]
set used {}
for {set bit 0} {$bit < [llength $fabric_in]} {incr bit} {
  set index [expr {$first + $bit * $step}]
  set y [lindex $side_tracks $index]
  put_pin [lindex $fabric_in $bit] west $y
  put_pin [lindex $fabric_out $bit] east $y
  lappend used $index
}
set free {}
for {set index 0} {$index < [llength $side_tracks]} {incr index} {
  if {[lsearch -exact -integer $used $index] < 0} {
    lappend free [lindex $side_tracks $index]
  }
}
puts [format "pins: fabric bus on every %d track of %s, %.3f um apart" $step $pin_layer_horizontal \
  [expr {$step * 0.048}]]

# commands and responses, west
set west [ports {cmd_* rsp_*}]
foreach name $west y [nearest $free [band_centre west] [llength $west]] {
  put_pin $name west $y
}

# egress and completions, east
set east [ports {egr_* cpl_*}]
foreach name $east y [nearest $free [band_centre east] [llength $east]] {
  put_pin $name east $y
}

# axi4 read, south, where the standard-cell rows reach the edge between the in-flight and staging banks
# under the staging banks (r09) the port buffers and R-beat registers found no rows near their pins,
# and the legalizer piled them into the staging channels and the corner of the east fabric column
set south [ports {ddr_*}]
set gap_right $core_right
foreach name $members(staging) {
  set gap_right [expr {min($gap_right, double([[[$block findInst $name] getBBox] xMin]) / $dbu - $macro_halo)}]
}
set gap_left $core_left
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set right [expr {double([$box xMax]) / $dbu + $macro_halo}]
  if {[[$inst getMaster] isBlock] && [$box yMin] <= ($core_bottom + 1.0) * $dbu && $right < $gap_right} {
    set gap_left [expr {max($gap_left, $right)}]
  }
}
# tracks clear of the M5 strap pairs of the power grid (offset 1.2 um, pitch 5.4 um, 0.312 um wide)
set south_tracks {}
foreach x [tracks $pin_layer_vertical x [expr {$gap_left + 2.0}] [expr {$gap_right - 2.0}]] {
  set phase [expr {fmod($x - $core_left - 1.2 + 5.4, 5.4)}]
  if {$phase > 0.412 && $phase < 5.3} {
    lappend south_tracks $x
  }
}
set step [expr {[llength $south_tracks] / [llength $south]}]
set index [expr {([llength $south_tracks] - $step * ([llength $south] - 1)) / 2}]
foreach name $south {
  put_pin $name south [lindex $south_tracks $index]
  incr index $step
}
puts [format "pins: %d ddr_ pins from %.1f to %.1f um, every %d track of %s" [llength $south] \
  [lindex $south_tracks [expr {$index - $step * [llength $south]}]] [lindex $south_tracks [expr {$index - $step}]] \
  $step $pin_layer_vertical]

# north: scan, axi4-lite and the lite phase, clocks and resets, fab_clk at the middle
set north_west [concat [ports {scan_in*}] [ports scan_en] [ports {lite_aw* lite_w* lite_b*}] [ports {core_rst_n core_clk}]]
set north_east [concat [ports {fab_rst_n lite_rst_n lite_phase}] [ports {lite_ar* lite_r*}] [ports {scan_out*}]]
set north_tracks [tracks $pin_layer_vertical x [expr {$core_left + 0.5}] [expr {$core_right - 0.5}]]
set middle [expr {[llength $north_tracks] / 2}]
set step 10
put_pin fab_clk north [lindex $north_tracks $middle]
set index $middle
foreach name [lreverse $north_west] {
  incr index -$step
  put_pin $name north [lindex $north_tracks $index]
}
set index $middle
foreach name $north_east {
  incr index $step
  put_pin $name north [lindex $north_tracks $index]
}

# every signal port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
