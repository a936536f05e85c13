source flow/config.tcl
set input_db $::env(RELEASE_DB)
source flow/load.tcl
source eco/zero_counters_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# release timing
read_parasitics $::env(RELEASE_SPEF)
set ::clock_tree_built 1
source flow/timing.tcl
stage_report eco_release

# registers by the name before the yosys cell type
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
    set register([lindex [split [$inst getName] {$}] 0]) $inst
  }
}

proc leaf_net {signal} {
  global block register
  set fields [split $signal :]
  switch [lindex $fields 0] {
    reg {
      set inst $register([odb_name [lindex $fields 1]])
      return [root_net [[$inst findITerm [lindex $fields 2]] getNet]]
    }
    port {
      return [root_net [[$block findBTerm [lindex $fields 1]] getNet]]
    }
    macro {
      set inst [$block findInst [odb_name [lindex $fields 1]]]
      return [root_net [[$inst findITerm [lindex $fields 2]] getNet]]
    }
  }
  error "cones: no database net for $signal"
}

proc mapped_net {signal} {
  global mapped block
  if {[string match net:* $signal]} {
    return $mapped([string range $signal 4 end])
  }
  if {[string match old:* $signal]} {
    set net [$block findNet [odb_name [string range $signal 4 end]]]
    if {$net eq "NULL"} {
      error "cones: no database net for $signal"
    }
    return $net
  }
  return [leaf_net $signal]
}

# a database gate of the same family whose inputs carry the same signals, and its output net; the
# inputs of and, or and xor gates may come in any order
proc existing_output {family inputs output_pin} {
  set symmetric [regexp {^(N?AND[2-5]|N?OR[2-5]|XN?OR2|MAJ)$} $family]
  set wanted {}
  foreach pair $inputs {
    lappend wanted [lindex $pair 1]
  }
  set wanted [lsort $wanted]
  set first [lindex $inputs 0]
  foreach net [equivalent_nets [lindex $first 1]] {
    foreach iterm [$net getITerms] {
      if {!$symmetric && [[$iterm getMTerm] getName] ne [lindex $first 0]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_family [[$inst getMaster] getName]] ne $family} {
        continue
      }
      set same 1
      if {$symmetric} {
        set roots {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend roots [root_net [$other getNet]]
          }
        }
        set same [expr {[lsort $roots] eq $wanted}]
      } else {
        foreach pair [lrange $inputs 1 end] {
          set other [[$inst findITerm [lindex $pair 0]] getNet]
          if {$other eq "NULL" || [root_net $other] ne [lindex $pair 1]} {
            set same 0
            break
          }
        }
      }
      if {$same} {
        set out [[$inst findITerm $output_pin] getNet]
        if {$out ne "NULL"} {
          return $out
        }
      }
    }
  }
  return ""
}


proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_branch {net x y} {
  set best $net
  set best_distance ""
  foreach branch [equivalent_nets $net] {
    set driver [driver_of $branch]
    if {$driver eq "" || [[$driver getInst] getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [cell_centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  return $best
}

proc remember {net} {
  global before created
  if {$net ne "NULL" && ![info exists before([$net getName])] && ![info exists created([$net getName])]} {
    set before([$net getName]) [pin_places $net]
  }
}

proc new_net {} {
  global block eco_prefix net_count created
  incr net_count
  set created(${eco_prefix}net_$net_count) 1
  return [odb::dbNet_create $block ${eco_prefix}net_$net_count]
}

proc new_inst {master} {
  global block db eco_prefix inst_count added
  incr inst_count
  set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}$inst_count]
  lappend added $inst
  return $inst
}

set net_count 0
set inst_count 0
set added {}
set touched {}
set reused 0
set cones [open $results/cones.txt]
set lines [split [string trim [read $cones]] "\n"]
close $cones

# new registers, clocked later from the tree leaf nearest their place
set new_registers {}
foreach line $lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line - name cell master clock
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $cell]]
  lappend added $inst
  set net [odb::dbNet_create $block [odb_name $name]]
  set created([$net getName]) 1
  [$inst findITerm QN] connect $net
  lappend touched [$net getName]
  set register([odb_name $name]) $inst
  lappend new_registers [list $inst $clock]
}

# cone gates in order from the leaves, reusing a database gate wherever one computes the same signal
foreach line $lines {
  if {[lindex $line 0] ne "gate"} {
    continue
  }
  set master [lindex $line 2]
  set family [lindex $line 3]
  set inputs {}
  set outputs {}
  foreach pair [lrange $line 4 end] {
    lassign [split $pair =] pin signal
    if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
      lappend outputs [list $pin [string range $signal 4 end]]
    } else {
      lappend inputs [list $pin [mapped_net $signal]]
    }
  }
  if {$family eq "BUF"} {
    set mapped([lindex $outputs 0 1]) [lindex $inputs 0 1]
    continue
  }
  set found 1
  foreach output $outputs {
    set net [existing_output $family $inputs [lindex $output 0]]
    if {$net eq ""} {
      set found 0
      break
    }
    set candidate([lindex $output 1]) $net
  }
  if {$found} {
    foreach output $outputs {
      set mapped([lindex $output 1]) [root_net $candidate([lindex $output 1])]
    }
    incr reused
    continue
  }
  set inst [new_inst $master]
  foreach input $inputs {
    remember [lindex $input 1]
    [$inst findITerm [lindex $input 0]] connect [lindex $input 1]
    lappend touched [[lindex $input 1] getName]
  }
  foreach output $outputs {
    set net [new_net]
    [$inst findITerm [lindex $output 0]] connect $net
    set mapped([lindex $output 1]) $net
    lappend touched [$net getName]
  }
}

# changed registers onto their new data cones
set rewired 0
set dead_candidates {}
foreach line $lines {
  if {[lindex $line 0] ne "endpoint"} {
    continue
  }
  lassign $line - name pin signal
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst $register([odb_name $name])
  }
  set iterm [$inst findITerm $pin]
  set net [mapped_net $signal]
  set old [$iterm getNet]
  if {$old ne "NULL" && [root_net $old] eq $net} {
    continue
  }
  remember $old
  remember $net
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched [$old getName]
    lappend dead_candidates [$old getName]
  }
  $iterm connect $net
  lappend touched [$net getName]
  incr rewired
}

# Pins of release gates that serve only a changed register, moved to the new signals: on the nearest
# branch of a release net's buffer tree, or on the new net itself.
set moved_pins 0
foreach line $lines {
  if {[lindex $line 0] ne "rewire"} {
    continue
  }
  lassign $line - name pin signal
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "cones: no database instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [mapped_net $signal]
  if {[string match old:* $signal]} {
    lassign [cell_centre $inst] x y
    set net [nearest_branch [root_net $net] $x $y]
  }
  set old [$iterm getNet]
  remember $old
  remember $net
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched [$old getName]
    lappend dead_candidates [$old getName]
  }
  $iterm connect $net
  lappend touched [$net getName]
  incr moved_pins
}
puts [format "cones: %d gates reused, %d cells added, %d register inputs rewired, %d gate pins moved" $reused [llength $added] $rewired $moved_pins]

# gates left without a load, and then the gates that fed only them
proc live {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set removed_places {}
while {[llength $dead_candidates] > 0} {
  set net [$block findNet [lindex $dead_candidates 0]]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {$net eq "NULL" || [live $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set outputs_live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [is_supply $iterm]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[live $other]} {
        set outputs_live 1
      }
    } else {
      lappend inputs $other
    }
  }
  if {$outputs_live} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isInputSignal]} {
      remember $other
      lappend pins [[$iterm getMTerm] getName] [[root_net $other] getName] [$other getName]
    }
  }
  lappend removed_places [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] $pins]
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $other
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach other $inputs {
    lappend touched [$other getName]
    lappend dead_candidates [$other getName]
  }
}
puts [format "cones: %d dead cells removed" [llength $removed]]
array unset root_of

# A new gate of the same cell as a removed one, on the same signals, takes its place and its nets, so
# that the wires to those pins stay valid and only the pins that really changed need routing.
set index [dict create]
foreach place $removed_places {
  lassign $place name master x y orient pins
  foreach {pin root net} $pins {
    dict lappend index "$master $pin $root" $name
  }
  set removed_place($name) $place
}
set in_place 0
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set hits [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set key "$master [[$iterm getMTerm] getName] [[root_net [$iterm getNet]] getName]"
    if {[dict exists $index $key]} {
      foreach name [dict get $index $key] {
        if {![info exists taken($name)]} {
          dict incr hits $name
        }
      }
    }
  }
  if {[dict size $hits] == 0} {
    continue
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $hits] 0]
  set taken($best) 1
  lassign $removed_place($best) - - x y orient pins
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin root net} $pins {
    set iterm [$inst findITerm $pin]
    set current [$iterm getNet]
    set old [$block findNet $net]
    if {$old ne "NULL" && $current ne "NULL" && [[root_net $current] getName] eq $root && $old ne $current} {
      $iterm disconnect
      $iterm connect $old
    }
  }
  incr in_place
}
puts [format "cones: %d new gates in the places of removed ones" $in_place]

# first places of the other new cells: each at the mean of the placed cells on its nets, in a few
# passes, so that cells fed only by new cells follow their drivers
set free {}
foreach inst $added {
  set fixed($inst) [expr {[$inst getPlacementStatus] eq "PLACED"}]
  set placed($inst) $fixed($inst)
  if {!$fixed($inst)} {
    lappend free $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $free {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [is_supply $iterm] || [$iterm isClocked]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([info exists placed($neighbour)] && !$placed($neighbour))} {
          continue
        }
        lassign [cell_centre $neighbour] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      set placed($inst) 1
    }
  }
}

# inputs of the other new gates on the nearest branch of their signal's buffer tree
foreach inst $free {
  lassign [cell_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$iterm isClocked]} {
      continue
    }
    set branch [nearest_branch $net $x $y]
    if {$branch ne $net} {
      remember $branch
      $iterm disconnect
      $iterm connect $branch
      lappend touched [$branch getName]
    }
  }
}

# A new register takes the clock net of the nearest register on the same tree, so that it hangs on
# a leaf buffer that already serves its neighbourhood and the tree itself is not changed.
proc clock_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [input_net [$driver getInst]]
  }
}
foreach pair $new_registers {
  lassign $pair inst clock
  set root [leaf_net $clock]
  lassign [cell_centre $inst] x y
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![regexp {^(SDF|DFF)} [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [cell_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      if {[clock_root $net] ne $root} {
        continue
      }
      set best $net
      set best_distance $distance
    }
  }
  remember $best
  [$inst findITerm CLK] connect $best
  lappend touched [$best getName]
  puts [format "cones: %s clocked from %s, %.1f um from the nearest register on it" [$inst getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# New nets with more loads than the repair's fanout limit get a tree of buffers, each serving a group
# of nearby loads; the limit is kept below the flow's 32 so that the tree needs no repair later.
set fanout_limit 24
set tree_buffer BUFx4_ASAP7_75t_R
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [cell_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [cell_centre [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}
# The first level groups the gate loads by 24; higher levels group the tree's own buffers by 6, so
# that no driver has to carry many buffers and their wires across the counters' area (16 on one
# INVx1 broke the slew limit at sign-off, 431 ps against 320).
set tree_fanout 6
proc buffer_tree {net} {
  global fanout_limit tree_fanout tree_buffer touched buffers
  set limit $fanout_limit
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      return
    }
    foreach group [split_loads $loads $limit] {
      set buffer [new_inst $tree_buffer]
      incr buffers
      set out [new_net]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [cell_centre [$iterm getInst]] lx ly
        incr x $lx
        incr y $ly
        $iterm disconnect
        $iterm connect $out
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      lappend touched [$out getName]
    }
    set limit $tree_fanout
  }
}
set buffers 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [info exists created($name)]} {
    buffer_tree $net
  }
}
puts [format "cones: %d buffers on new nets of more than %d loads" $buffers $fanout_limit]

# A new gate that drives more than four loads takes the strongest drive of its cell up to x4, which
# has the same function and pins; synthesis mapped it for a netlist without wires.
set upsized 0
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*?)x([0-9p]+)(f?_ASAP7_75t_[A-Z]+)$} $master -> family drive suffix] || [regexp {^(SDF|DFF)} $master]} {
    continue
  }
  # a gate in a removed gate's place keeps its footprint
  if {[info exists fixed($inst)] && $fixed($inst)} {
    continue
  }
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out [$iterm getNet]
    }
  }
  if {$out eq ""} {
    continue
  }
  set loads 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= 4} {
    continue
  }
  foreach stronger {4 3 2} {
    set candidate [$db findMaster ${family}x$stronger$suffix]
    if {$candidate ne "NULL" && $stronger > [string map {p .} $drive]} {
      $inst swapMaster $candidate
      incr upsized
      break
    }
  }
}
puts [format "cones: %d new gates with more than four loads given a stronger drive" $upsized]

# the supplies of the new cells
global_connect

set changes [open $reports/eco_cones_changes.txt w]
foreach inst $added {
  puts $changes [list added [$inst getName] [[$inst getMaster] getName] [expr {[info exists fixed($inst)] && $fixed($inst) ? "in_place" : "new_place"}]]
}
foreach name $removed {
  puts $changes "removed $name"
}
close $changes

# nets whose pins changed, with their pins before the change; placement decides which of them move
set out [open $results/eco_nets.txt w]
set alive 0
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  incr alive
  if {[info exists before($name)]} {
    puts $out [list $name $before($name)]
  } else {
    puts $out [list $name new]
  }
}
close $out
puts [format "cones: %d cells added, %d removed, %d nets touched" [llength $added] [llength $removed] $alive]

# timing on the release parasitics; the new nets have none yet
stage_report eco_cones

write_db $results/cones.odb
