read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc interface {port} {
  foreach {pattern name} {
    *_clk clock *_rst_n reset cmd_* command rsp_* response fab_in* fabric_in fab_out* fabric_out
    egr_* egress cpl_* completion ddr_* ddr lite_* lite scan_* scan
  } {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  error "pin order: $port belongs to no interface"
}

# edge of a pin box, and its centre along that edge in um
proc edge {box} {
  global die dbu
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    return [list west $y]
  }
  if {[$box xMax] == [$die xMax]} {
    return [list east $y]
  }
  if {[$box yMin] == [$die yMin]} {
    return [list south $x]
  }
  if {[$box yMax] == [$die yMax]} {
    return [list north $x]
  }
  return [list area $x]
}

set rows {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "pin order: $port is not placed"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [edge $box] side position
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set name supply
      } else {
        set name [interface $port]
        if {$side eq "area"} {
          error "pin order: $port is on no edge of the die"
        }
      }
      lappend rows [list [lsearch {west north east south area} $side] $position $port \
        [string tolower [$bterm getIoType]] $side $layer $name]
    }
  }
}

# west and east from south to north, north and south from west to east, supply straps last
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set out [open $::env(OUT) w]
puts $out [format "%-20s %-6s %-6s %-5s %12s  %s" port dir side layer position_um interface]
foreach row $rows {
  lassign $row order position port direction side layer name
  puts $out [format "%-20s %-6s %-6s %-5s %12.3f  %s" $port $direction $side $layer $position $name]
}
close $out
puts "pin order: [llength $rows] pins written to $::env(OUT)"
