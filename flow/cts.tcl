source flow/config.tcl
set input_db $results/detailed.odb
source flow/load.tcl
source flow/timing.tcl

set block [ord::get_db_block]

# The memories' clock pins leave the tree builder, which would otherwise give them a tree of their own
# clocked well apart from their registers. Each is hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# RVT buffers, as for the flops
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R -sink_clustering_enable -apply_ndr none

# A register that the tree builder leaves on a branch net moves to the nearest leaf buffer of that
# branch. Global routing treats a clock net with a register pin as a leaf and routes it on M2 and M3,
# which leaves the long branch net and its loads several times slower than the tree was built for.
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    } elseif {[string match clkbuf* [$inst getName]]} {
      incr buffers
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  if {$registers eq {} || $buffers == 0} {
    continue
  }
  if {[llength $leaves] == 0} {
    error "cts: [$net getName] drives registers and branch buffers but no leaf buffer"
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set target [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target
    incr stray
    puts "cts: [[$iterm getInst] getName] moves from [$net getName] to [$target getName]"
  }
}
puts "cts: $stray registers moved off branch nets"

# Each memory takes a buffer of its own at its clock pin, driven from the net that feeds the driver of the
# nearest leaf buffer of its clock. One level up makes up for the memory's 25 fF pin: beside the leaf, at
# leaf depth, the memories were clocked 75 ps after the mean register arrival and hold failed after routing.
proc root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc leaf_buffers {root} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set drives_flops 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {$drives_flops && [root_net [[$inst findITerm A] getNet]] eq $root} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set leaves_of [dict create]
foreach {inst net} $macro_clocks {
  if {![dict exists $leaves_of $net]} {
    dict set leaves_of $net [leaf_buffers $net]
  }
  set leaves [dict get $leaves_of $net]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer for [$inst getName]"
  }
  set source [[$nearest findITerm A] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set name "clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] hangs on [$source getName], above [$nearest getName]"
}
detailed_placement
global_connect

# port budgets now count from the propagated clock arrivals
set ::clock_tree_built 1
source flow/timing.tcl
source flow/memory_hold.tcl
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# setup at the slow corner, then hold at the fast one
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_iterations $repair_moves
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# some of the ~3,000 hold buffers find no legal site within the default displacement (DPL-0036)
detailed_placement -max_displacement {500 100}
check_placement -verbose
global_connect

write_db $results/cts.odb

unset_clock_uncertainty -hold $memory_clock_pins
estimate_parasitics -placement
set stage cts
source flow/reports.tcl
