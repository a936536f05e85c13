# scan chains stitched by placement: chains 0 to 2 hold the fabric flops, chains 3 to 15 the core and
# lite flops; each domain is ordered along a serpentine over vertical strips and cut into equal chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fabric_clock [[$block findBTerm fab_clk] getNet]

set fabric {}
set core {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $fabric_clock} {
    lappend fabric $inst
  } else {
    lappend core $inst
  }
}

proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $x [$inst getName] $inst]
  }
  set keyed [lsort -dictionary -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 4}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return [$bterm getNet]
}

set strip [expr {int(10.0 * $dbu)}]
set chains {}
foreach {domain first count} [list fabric 0 $fabric_chains core $fabric_chains [expr {$scan_chains - $fabric_chains}]] {
  set ordered [serpentine [set $domain] $strip]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$total * $index / $count}]
    set end [expr {$total * ($index + 1) / $count - 1}]
    lappend chains [expr {$first + $index}] [lrange $ordered $start $end]
  }
}

# scan_in drives the first SI, each QN the next SI, the last QN drives scan_out
set report [open $reports/scan_chains.txt w]
foreach {chain members} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  $out disconnect
  $out connect $previous
  puts $report "chain $chain [llength $members] [lmap inst $members {$inst getName}]"
  puts "scan stitch: chain $chain, [llength $members] flops"
}
close $report
