source flow/config.tcl
set input_db $::env(DB)

# clocks propagated for a database with its tree
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
source flow/load.tcl
source flow/timing.tcl

# extracted parasitics when given, else placement estimates
if {[info exists ::env(SPEF)]} {
  read_spef -corner ss $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# the drive-indexed selects that grow with NUM_DRIVES, and the mapper's modulo by the member count
set groups {
  "read balancer depth and distance compare"    {-from u_read_balancer.*}
  "queue room and blocked into the W-stage slot" {-from u_drive_queues.* -to u_lookup_pipeline.*}
  "DRIVE_COMMANDS select"                        {-to u_lite_regs.core_read_data_q*}
  "command count of the selected drive"          {-from u_lite_regs.drive_commands* -to u_lite_regs.*}
  "queue macro address"                          {-to_pins u_drive_queues.g_macro*.u_queue.macro/addr_in*}
  "stripe mapper modulo"                         {-to u_mapper.*}
}

set out [open $::env(OUT) w]
puts $out [format "%-46s %10s  %s" "structure" "slack (ps)" "worst path"]
foreach {name selection} $groups {
  set arguments {}
  foreach {option pattern} $selection {
    switch $option {
      -from    {lappend arguments -from [get_cells $pattern]}
      -to      {lappend arguments -to [get_cells $pattern]}
      -to_pins {lappend arguments -to [get_pins $pattern]}
    }
  }
  set paths [find_timing_paths -path_delay max -corner ss {*}$arguments -group_path_count 1]
  if {[llength $paths] == 0} {
    error "select paths: no path for $name"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-46s %10.1f  %s -> %s" $name [expr {1e12 * [$path slack]}] $start $end]
}
close $out
puts [exec cat $::env(OUT)]
