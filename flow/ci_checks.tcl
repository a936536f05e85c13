source flow/config.tcl
set input_db $results/placed.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# constraints of one mode: every object that they name must exist
tee -variable sdc_log -quiet [list read_sdc $::env(SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    fail "constraints: $line"
  }
}

# every endpoint constrained, every register clocked, no loop; an input without a delay passes only when
# a maximum delay bounds every path from it, as for the asynchronous resets
tee -variable setup_log -quiet {check_setup -verbose}
set missing_delay 0
foreach line [split [string trim $setup_log] "\n"] {
  if {[regexp {input ports missing set_input_delay} $line]} {
    set missing_delay 1
    continue
  }
  if {$missing_delay && [regexp {^\s+(\S+)$} $line -> port]} {
    if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
      fail "check_setup: input $port has neither an input delay nor a bound"
    }
    continue
  }
  set missing_delay 0
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# macros inside the core, on the grid, on their pins' tracks, apart from each other
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set tracks [$track_grid getGridY]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      fail "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# every supply pin on its net, and each net a connected grid that reaches the block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "ci checks: [llength $failures] failures with [file tail $::env(SDC)]"
  exit 1
}
puts "ci checks: pass with [file tail $::env(SDC)]"
