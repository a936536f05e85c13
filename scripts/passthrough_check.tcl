set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/melkweg_wc/final.odb"}]
set width 576
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {![file exists $database]} {
  fail "no database $database"
  puts "PASS-THROUGH FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# cell functions from the slow libraries
suppress_message STA 1212
set libraries [glob -nocomplain build/platform/lib/asap7sc7p5t_*_\[RL\]VT_SS_*.lib]
if {[llength $libraries] != 10} {
  fail "expected 10 slow RVT and LVT libraries in build/platform/lib, found [llength $libraries]"
  puts "PASS-THROUGH FAIL"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}

proc inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc evaluate {output levels} {
  set cell [sta::find_liberty_cell [[[$output getInst] getMaster] getName]]
  set function [[$cell find_liberty_port [[$output getMTerm] getName]] function]
  array set level $levels
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + ||} $function] {$level(&)} expression
  return [expr $expression]
}

# the driver of a net: {port NAME}, {cell OUTPUT_ITERM} or {none}
proc driver {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return none
}

# back from a net through buffers and inverters: {kind object inversions}
proc trace_back {net} {
  set inversions 0
  while 1 {
    lassign [driver $net] kind object
    if {$kind ne "cell"} {
      return [list $kind $object $inversions]
    }
    set pins [inputs [$object getInst]]
    if {[llength $pins] != 1} {
      return [list cell $object $inversions]
    }
    set name [[[lindex $pins 0] getMTerm] getName]
    set low [evaluate $object [list $name 0]]
    set high [evaluate $object [list $name 1]]
    if {$low == $high} {
      return [list cell $object $inversions]
    }
    incr inversions $low
    set net [[lindex $pins 0] getNet]
  }
}

proc describe {kind object} {
  if {$kind eq "cell"} {
    set inst [$object getInst]
    return "[[$inst getMaster] getName] [$inst getName]"
  }
  return "$kind $object"
}

# a rising-edge flop on fab_clk reached at its output, else the reason it is not one
proc fabric_flop {kind object} {
  if {$kind ne "cell" || ![regexp {^(SDFH|DFFHQN)x} [[[$object getInst] getMaster] getName]]} {
    return "[describe $kind $object], which is not a flop"
  }
  lassign [trace_back [[[$object getInst] findITerm CLK] getNet]] clock_kind clock inversions
  if {$clock_kind ne "port" || $clock ne "fab_clk" || $inversions % 2} {
    return "[describe cell $object], which is not clocked by the rising edge of fab_clk"
  }
  return ""
}

# the synchronous clear of a stage: a gate that passes the data at one level of the fabric reset
# and gives a constant at the other
proc reset_gate {output} {
  set pins [inputs [$output getInst]]
  if {[llength $pins] != 2} {
    return {}
  }
  foreach reset $pins data [lreverse $pins] {
    lassign [trace_back [$reset getNet]] kind object
    if {$kind ne "cell" || ![string match {u_clocking.u_fab_reset_sync*} [[$object getInst] getName]]} {
      continue
    }
    set reset_pin [[$reset getMTerm] getName]
    set data_pin [[$data getMTerm] getName]
    foreach active {0 1} {
      set cleared {}
      set passed {}
      foreach value {0 1} {
        lappend cleared [evaluate $output [list $reset_pin $active $data_pin $value]]
        lappend passed [evaluate $output [list $reset_pin [expr {1 - $active}] $data_pin $value]]
      }
      if {[lindex $cleared 0] == [lindex $cleared 1] && [lindex $passed 0] != [lindex $passed 1]} {
        return [list $data [lindex $passed 0]]
      }
    }
  }
  return {}
}

# back from a flop's D through buffers, inverters and at most one clear gate
proc trace_input {flop} {
  lassign [trace_back [[[$flop getInst] findITerm D] getNet]] kind source inversions
  if {$kind eq "cell"} {
    set gate [reset_gate $source]
    if {$gate ne {}} {
      lassign $gate data inverted
      lassign [trace_back [$data getNet]] kind source count
      incr inversions [expr {$inverted + $count}]
    }
  }
  return [list $kind $source $inversions]
}

proc check_bit {index} {
  global block
  set port [$block findBTerm "fab_out\[$index\]"]
  if {$port eq "NULL"} {
    return "no port"
  }

  lassign [trace_back [$port getNet]] kind east inversions
  set problem [fabric_flop $kind $east]
  if {$problem ne ""} {
    return "driven by $problem"
  }

  lassign [trace_input $east] kind west count
  set problem [fabric_flop $kind $west]
  if {$problem ne ""} {
    return "the output flop's D is fed by $problem"
  }
  incr inversions [expr {$count + 1}]

  lassign [trace_input $west] kind source count
  if {$kind ne "port" || $source ne "fab_in\[$index\]"} {
    return "the first flop's D is fed by [describe $kind $source], not by fab_in\[$index\]"
  }
  incr inversions [expr {$count + 1}]

  # every SDFH inverts at QN, so the inverters must make up an even total
  if {$inversions % 2} {
    return "the path inverts the data"
  }
  return ""
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {fab_out\[*\]} [$bterm getName]]} {
    incr ports
  }
}
if {$ports != $width} {
  fail "$ports fab_out ports, not $width"
}
for {set index 0} {$index < $width} {incr index} {
  set problem [check_bit $index]
  if {$problem ne ""} {
    fail "fab_out\[$index\]: $problem"
  }
}

if {$failures == 0} {
  puts "PASS $width bits: fab_in, flop, flop, fab_out, both flops on the rising edge of fab_clk, with only buffers, inverters and the fabric reset's clear gate between them"
  puts "PASS-THROUGH PASS"
} else {
  puts "PASS-THROUGH FAIL ($failures)"
  exit 1
}
