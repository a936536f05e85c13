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

# each memory takes a buffer of its own beside the nearest leaf buffer of its clock, driven from the net
# above that leaf, so that it sits on the register tree at leaf depth without lengthening the upper net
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
  set name "clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] hangs on [$source getName] beside [$nearest getName]"
}
detailed_placement
global_connect

# port budgets now count from the propagated clock arrivals
set ::clock_tree_built 1
source flow/timing.tcl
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

estimate_parasitics -placement
set stage cts
source flow/reports.tcl
