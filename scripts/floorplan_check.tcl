source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# the flow's own settings
check {$start_utilization == 0.52} "flow starts at 52% utilization ($start_utilization)"
check {$aspect_ratio == 2.0} "flow outline is 2:1 ($aspect_ratio)"
check {$top_signal_layer eq "M7" && [lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"} \
  "flow routes signals and clocks up to M7 ($signal_layers, $clock_layers)"
check {$power_layers eq {M8 M9} && $supply_pin_layer eq "M9"} "flow keeps M8 and M9 for power with the supply pins on M9"
check {$scan_chains == 16 && $fabric_chains == 3} "flow stitches 16 chains, 3 of them fabric"

# outline
check {$die_width > $die_height && abs($die_width / $die_height - 2.0) <= 0.02} \
  [format "outline %.2f x %.2f um is 2:1 with the long side east-west" $die_width $die_height]

# outline fixed at rtl freeze from each block's synthesized area after the scan swap
set outlines {
  melkweg_wc     {295.920 147.960 293.760 145.800 540}
  melkweg_wc_d16 {300.240 150.120 298.080 147.960 548}
}
if {![dict exists $outlines $design]} {
  check 0 "$design has a recorded outline"
} else {
  lassign [dict get $outlines $design] fixed_die_width fixed_die_height fixed_core_width fixed_core_height fixed_rows
  check {abs($die_width - $fixed_die_width) < 0.001 && abs($die_height - $fixed_die_height) < 0.001} \
    [format "die %.3f x %.3f um is the fixed %.3f x %.3f um" $die_width $die_height $fixed_die_width $fixed_die_height]
  check {abs($core_width - $fixed_core_width) < 0.001 && abs($core_height - $fixed_core_height) < 0.001} \
    [format "core %.3f x %.3f um is the fixed %.3f x %.3f um" $core_width $core_height $fixed_core_width $fixed_core_height]
  check {abs($core_height / 0.27 - $fixed_rows) < 0.001} \
    [format "core holds %.0f rows of 0.27 um, the fixed %d" [expr {$core_height / 0.27}] $fixed_rows]
}

# starting utilization, from the floorplan database: cells and macros over the core, taps aside
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_DB)
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set start_core [$start_block getCoreArea]
set start_utilization_found [expr {100.0 * $used / (double([$start_core dx]) * [$start_core dy])}]
check {abs($start_utilization_found - 52.0) <= 2.0} [format "starting utilization %.1f%% is within 2 points of 52%%" $start_utilization_found]

# macros by group
set regions {
  tags    fakeram_256x128 u_lookup_pipeline.* west north 4
  dirty   fakeram_256x64  u_lookup_pipeline.* west south 4
  flight  fakeram7_256x32 u_lookup_pipeline.* west south 2
  staging fakeram_256x128 u_destage_engine.*  east south 4
  queues  fakeram_256x64  u_drive_queues.*    east north {1 2 3}
}
set west_limit [expr {[um [$core xMin]] + 125.0 / 300.0 * $core_width}]
set east_limit [expr {[um [$core xMax]] - 95.0 / 300.0 * $core_width}]
set macros {}
set group_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict set group_of [$inst getName] none
  }
}
foreach {group master pattern side edge count} $regions {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  check {[llength $found] in $count} "$group: [join $count { or }] x $master ([llength $found])"
  foreach inst $found {
    dict set group_of [$inst getName] $group
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$side eq "west"} {
      check {[um [$box xMax]] <= $west_limit} [format "%s %s lies in the west region (east side %.1f um)" $group $name [um [$box xMax]]]
    } else {
      check {[um [$box xMin]] >= $east_limit} [format "%s %s lies in the east region (west side %.1f um)" $group $name [um [$box xMin]]]
    }
    if {$edge eq "north"} {
      check {[$box yMax] == [$core yMax]} "$group $name is flush with the north core edge"
      check {$orient in {R0 MY}} "$group $name faces its read port down ($orient)"
    } else {
      check {[$box yMin] == [$core yMin]} "$group $name is flush with the south core edge"
      check {$orient in {MX R180}} "$group $name faces its read port up ($orient)"
    }
  }
}

# each macro's pin edge faces a partner's pin edge across a channel, or open core, with room for five buffers
# per input of the macros there at half density
set buffer [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
proc inputs {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr count
    }
  }
  return $count
}
foreach inst $macros {
  set box [$inst getBBox]
  set east_pins [expr {[$inst getOrient] in {MY R180}}]
  set facing ""
  set gap 1e9
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$east_pins ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$distance >= 0 && $distance < $gap && $distance < 30 * $dbu} {
      set gap $distance
      set facing $other
    }
  }
  set name [$inst getName]
  set inputs [inputs $inst]
  if {$facing eq "" && [dict get $group_of $name] ne "queues"} {
    check 0 "$name has no macro across its pin edge"
    continue
  } elseif {$facing eq ""} {
    set gap [expr {$east_pins ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    check {$gap >= 20 * $dbu} [format "%s faces open core across its pin edge (%.1f um)" $name [um $gap]]
  } else {
    set facing_east [expr {[$facing getOrient] in {MY R180}}]
    check {$facing_east != $east_pins} "$name faces the pin edge of [$facing getName]"
    incr inputs [inputs $facing]
  }
  set needed [expr {5 * $inputs * $buffer_area / 0.5}]
  set room [expr {([um $gap] - 2 * $macro_halo) * [um [$box getDY]]}]
  check {$room >= $needed} [format "%s channel %.2f um holds %.0f um2 for %.0f um2 of hold buffers" $name [um $gap] $room $needed]
}

# keep-out: no row and no standard cell within the halo of a macro
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {int(round($macro_halo * $dbu))}]
  set low_x [expr {[$box xMin] - $halo}]
  set low_y [expr {[$box yMin] - $halo}]
  set high_x [expr {[$box xMax] + $halo}]
  set high_y [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $high_x && [$row_box xMax] > $low_x && [$row_box yMin] < $high_y && [$row_box yMax] > $low_y} {
      incr intruders
    }
  }
  check {$intruders == 0} "[$inst getName] keeps rows $macro_halo um away ($intruders rows inside)"
}
# the keep-out as a hard placement blockage over each macro and its halo
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {int(round($macro_halo * $dbu))}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  check {$covered} "[$inst getName] has a hard placement blockage over its halo"
}

# cells in a keep-out are judged once placement is legal, since global placement lets cells overlap edges
set row_heights [dict create]
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set legal 1
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_heights [$box yMin]]} {
    set legal 0
    break
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set halo [expr {int(round($macro_halo * $dbu))}]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
        [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      incr intruders
    }
  }
}
if {$legal} {
  check {$intruders == 0} "no standard cell within a macro's keep-out ($intruders)"
} else {
  puts "NOTE placement is not legalized yet; cells in keep-outs are judged by the rows and blockages above"
}

# pins by interface and edge
set sides {
  cmd_* west rsp_* west fab_in* west
  egr_* east cpl_* east fab_out* east
  ddr_* south
  lite_* north scan_* north core_clk north fab_clk north core_rst_n north lite_rst_n north fab_rst_n north
}
set positions [dict create]
set misplaced {}
set high_pins {}
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend high_pins $name
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq "" || [llength $pins] != 1} {
    lappend unmatched $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > [[$tech findLayer M7] getRoutingLevel]} {
    lappend high_pins $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set positions $name [list $x $y]
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
    [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    lappend misplaced "$name ($found)"
  }
}
check {[llength $unmatched] == 0} "every port belongs to an interface and has one pin ([lrange $unmatched 0 5])"
check {[llength $misplaced] == 0} "every port is on its interface's edge ([llength $misplaced]: [lrange $misplaced 0 5])"
check {[llength $high_pins] == 0} "signal pins are on M7 or below and supply pins on $supply_pin_layer ([lrange $high_pins 0 5])"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set fab_clk_x [lindex [dict get $positions fab_clk] 0]
check {abs($fab_clk_x - $middle) <= 0.01 * [$die dx]} [format "fab_clk is at the middle of the north edge (%.2f um off)" [um [expr {$fab_clk_x - $middle}]]]

# the fabric bus: bit i in and out at one height, spread over the edge, in bit order
set same 1
set low 1e12
set high -1e12
set previous -1e12
set ordered 1
for {set bit 0} {[dict exists $positions "fab_in\[$bit\]"]} {incr bit} {
  set y [lindex [dict get $positions "fab_in\[$bit\]"] 1]
  if {![dict exists $positions "fab_out\[$bit\]"] || [lindex [dict get $positions "fab_out\[$bit\]"] 1] != $y} {
    set same 0
  }
  set low [expr {min($low, $y)}]
  set high [expr {max($high, $y)}]
  if {$y <= $previous} {
    set ordered 0
  }
  set previous $y
}
check {$bit == 576 && $same} "fab_in\[i\] and fab_out\[i\] share a height for all $bit bits"
check {$high - $low >= 0.9 * [$core dy]} [format "the fabric bus spans %.0f%% of the edge" [expr {100.0 * ($high - $low) / [$core dy]}]]
check {$ordered} "the fabric bus is in bit order"

# bit order within every other bus
set disordered {}
set buses [dict create]
dict for {name position} $positions {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus $bit $position
  }
}
dict for {bus bits} $buses {
  set sequence {}
  foreach bit [lsort -integer [dict keys $bits]] {
    lassign [dict get $bits $bit] x y
    lappend sequence [expr {$x == [$die xMin] || $x == [$die xMax] ? $y : $x}]
  }
  if {$sequence ne [lsort -real $sequence] && $sequence ne [lsort -real -decreasing $sequence]} {
    lappend disordered $bus
  }
}
check {[llength $disordered] == 0} "every bus is in bit order along its edge ($disordered)"

# ddr_ pins where rows reach the south edge, west of the staging banks and under no macro
set staging_low 1e12
set south_spans {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match u_destage_engine.* [$inst getName]]} {
    set staging_low [expr {min($staging_low, [$box xMin])}]
  }
  if {[$box yMin] == [$core yMin]} {
    lappend south_spans [list [$box xMin] [$box xMax]]
  }
}
set misplaced 0
dict for {name position} $positions {
  if {![string match ddr_* $name]} {
    continue
  }
  set x [lindex $position 0]
  set under 0
  foreach span $south_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set under 1
    }
  }
  if {$under || $x > $staging_low || [lindex $position 1] > [$core yMin]} {
    incr misplaced
  }
}
check {$misplaced == 0} "ddr_ pins lie on the south edge west of the staging banks and under no macro ($misplaced not)"

# layers: signal wiring up to M7 only, power straps on M8 and M9
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # the decoder gives the layer of every path, point and patch, and a via's upper layer
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set high 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      set high 1
    }
  }
  incr high_wires $high
}
check {$high_wires == 0} "no signal net has a wire above M7 ($high_wires)"
set strap_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend strap_layers [[$box getTechLayer] getName]
      }
    }
  }
}
check {"M8" in $strap_layers && "M9" in $strap_layers} "the supply mesh has straps on M8 and M9"

# scan chains, when stitched: traced from scan_in through SI and QN, through buffers, to scan_out
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
      set stitched 1
    }
  }
}
if {!$stitched} {
  puts "NOTE scan chains are not stitched yet; [llength $scan_flops] scan flops"
} else {
  set lengths {}
  set on_chain 0
  set broken {}
  set mixed {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots {}
    while {1} {
      set next [loads_through_buffers $net]
      if {[llength $next] != 1} {
        lappend broken "$chain after $length ([llength $next] successors)"
        break
      }
      set next [lindex $next 0]
      if {[string match "*dbBTerm*" $next]} {
        if {[$next getName] ne "scan_out\[$chain\]"} {
          lappend broken "$chain ends at [$next getName]"
        }
        break
      }
      set inst [$next getInst]
      incr length
      dict set roots [clock_root $inst] 1
      set net [[$inst findITerm QN] getNet]
      if {$length > [llength $scan_flops]} {
        lappend broken "$chain loops"
        break
      }
    }
    lappend lengths $length
    incr on_chain $length
    set expected [expr {$chain < 3 ? "fab_clk" : "core_clk"}]
    if {[dict keys $roots] ne $expected} {
      lappend mixed "$chain: [dict keys $roots]"
    }
  }
  check {[llength $broken] == 0} "16 chains run from scan_in to scan_out ($broken)"
  check {$on_chain == [llength $scan_flops]} "every scan flop is on a chain ($on_chain of [llength $scan_flops])"
  check {[lrange $lengths 0 2] eq {384 384 384}} "chains 0 to 2 hold 384 fabric flops each ([lrange $lengths 0 2])"
  set core_lengths [lrange $lengths 3 end]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  check {$longest - $shortest <= 0.1 * $longest} "core chains 3 to 15 within 10% of the longest ($shortest to $longest)"
  check {[llength $mixed] == 0} "chains 0 to 2 on fab_clk and 3 to 15 on core_clk only ($mixed)"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
