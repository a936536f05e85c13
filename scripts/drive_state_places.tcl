source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# per-drive registers by drive, from their flattened names
proc drive_of {name} {
  set name [string map {\\ ""} $name]
  # synthesis splits the queue state and last positions into arrays whose order by drive is not kept
  if {[regexp {^u_drive_queues\.(depth|next_slot|blocked)\[} $name]} {
    return [list queues all]
  }
  if {[regexp {^u_drive_queues\.free_map\[} $name]} {
    return [list free_maps all]
  }
  if {[regexp {^u_read_balancer\.last_lba\[} $name]} {
    return [list balancer all]
  }
  if {[regexp {^u_lite_regs\.drive_commands\[(\d+)\]} $name -> bit]} {
    return [list commands [expr {$bit / 32}]]
  }
  return {}
}

foreach inst [$block getInsts] {
  set found [drive_of [$inst getName]]
  if {$found eq {}} {
    continue
  }
  lassign $found group drive
  set part [expr {$drive eq "all" ? "all" : $drive < 12 ? "0-11" : "12-15"}]
  lassign [$inst getLocation] x y
  lappend xs($group,$part) [expr {double($x) / $dbu}]
  lappend ys($group,$part) [expr {double($y) / $dbu}]
}

# each group's users: the queue macros, the balancer's other registers, the register block's other flops
proc centre {pattern} {
  global block dbu
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [drive_of [$inst getName]] eq {}} {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

set out [open $::env(OUT) w]
puts $out [format "%-9s %-6s %6s %9s %9s %19s %19s" group drives flops "x mean" "y mean" "x 10-90%" "y 10-90%"]
foreach {group parts} {queues all free_maps all balancer all commands {0-11 12-15}} {
  foreach part $parts {
    if {![info exists xs($group,$part)]} {
      puts $out [format "%-9s %-6s %6d" $group $part 0]
      continue
    }
    set x $xs($group,$part)
    set y $ys($group,$part)
    set mean_x [expr {[tcl::mathop::+ {*}$x] / [llength $x]}]
    set mean_y [expr {[tcl::mathop::+ {*}$y] / [llength $y]}]
    puts $out [format "%-9s %-6s %6d %9.1f %9.1f %9.1f to %6.1f %9.1f to %6.1f" $group $part [llength $x] $mean_x $mean_y \
      [percentile $x 0.1] [percentile $x 0.9] [percentile $y 0.1] [percentile $y 0.9]]
  }
}
foreach {name pattern} {
  "queue macros"        u_drive_queues.g_macro*.u_queue.macro
  "other queue logic"   u_drive_queues.*
  "other balancer"      u_read_balancer.*
  "other lite_regs"     u_lite_regs.*
} {
  lassign [centre $pattern] x y count
  puts $out [format "%-20s %6d cells, centre %6.1f %6.1f" $name $count $x $y]
}
set die [$block getDieArea]
puts $out [format "die %.2f x %.2f um" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $out
puts [exec cat $::env(OUT)]
