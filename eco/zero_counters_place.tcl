source flow/config.tcl
set input_db $results/cones.odb
source flow/load.tcl
source eco/zero_counters_common.tcl

set block [ord::get_db_block]

read_parasitics $::env(RELEASE_SPEF)
set ::clock_tree_built 1
source flow/timing.tcl

# new cells from the cone stage; those in the places of removed cells are already legal
set added {}
set changes [open $reports/eco_cones_changes.txt]
foreach line [split [string trim [read $changes]] "\n"] {
  if {[lindex $line 0] eq "added" && [lindex $line 3] eq "new_place"} {
    lappend added [lindex $line 1]
  }
}
close $changes

# the fillers give their room to the new cells and are placed again at the end of the ECO
remove_fillers

# Every other cell is locked, so that the placer moves only the new ones, and gets its own status
# back afterwards.
foreach name $added {
  set new($name) 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists new([$inst getName])]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $added {
  set start($name) [[$block findInst $name] getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
set distance 0
foreach name [array names start] {
  set location [[$block findInst $name] getLocation]
  set step [expr {abs([lindex $location 0] - [lindex $start($name) 0]) + abs([lindex $location 1] - [lindex $start($name) 1])}]
  if {$step > 0} {
    incr moved
    incr distance $step
  }
}
puts [format "place: %d of %d new cells moved by the legalizer, %.1f um in all" $moved [llength $added] \
  [expr {$distance / 1000.0}]]

# nets to route: those whose pins are not where they were at the release
set routed {}
set kept 0
set in [open $results/eco_nets.txt]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line name places
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {$places ne "new" && [pin_places $net] eq $places} {
    incr kept
    continue
  }
  lappend routed $name
}
close $in
set out [open $results/eco_route_nets.txt w]
puts $out [join $routed "\n"]
close $out
puts [format "place: %d nets to route, %d touched nets keep their pins in place" [llength $routed] $kept]

stage_report eco_placed

write_db $results/placed.odb
