#!/usr/bin/env tclsh

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "melkweg_wc"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/$design/views"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/$design/model_check"}]
set tolerance 2.0
set sample_size 4
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
}

proc finish {} {
  global problems
  foreach text $problems {
    puts "FAIL $text"
  }
  if {[llength $problems]} {
    puts "MODEL CHECK FAIL"
    exit 1
  }
  puts "MODEL CHECK PASS"
  exit 0
}

# every view
set files {}
foreach suffix {.gds .lef .v _physical.v _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef
    _func.sdc _shift.sdc _pins.txt _vt.txt _scan_chains.txt} {
  lappend files $views/$design$suffix
}
foreach file $files {
  if {![file readable $file] || [file size $file] == 0} {
    problem "$file is missing or empty"
  }
}
if {[llength $problems]} {
  finish
}
file mkdir $work

# pin order
set handle [open $views/${design}_pins.txt]
set header [gets $handle]
if {![regexp {^port\s+dir\s+side\s+layer\s+position_um\s+interface$} $header]} {
  problem "pin order: unparsed header: $header"
}
set ports {}
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+(input|output|inout)\s+(west|north|east|south|area)\s+(M\d)\s+(-?[0-9.]+)\s+(\w+)$} \
      $line -> port direction side layer position interface]} {
    problem "pin order: unparsed line: $line"
    continue
  }
  if {$interface ne "supply"} {
    lappend ports [list $port $direction $interface]
  }
}
close $handle

# the fabric ports, their reset and the fabric chains are on fab_clk, everything else on core_clk
proc port_clock {port interface} {
  if {[string match fabric_* $interface] || $port eq "fab_rst_n" || [regexp {^scan_(in|out)\[[0-2]\]$} $port]} {
    return fab_clk
  }
  return core_clk
}

# sample: ports spread over each interface and direction, in pin order
set groups [dict create]
set handle [open $work/outputs.txt w]
foreach row $ports {
  lassign $row port direction interface
  if {$interface ne "clock"} {
    dict lappend groups "$interface $direction" $port
  }
  if {$direction eq "output"} {
    puts $handle "$port $interface [port_clock $port $interface]"
  }
}
close $handle
set sample {}
dict for {group members} $groups {
  lassign $group interface direction
  set count [llength $members]
  set picks {}
  for {set step 0} {$step < $sample_size} {incr step} {
    lappend picks [expr {$count == 1 ? 0 : round(double($step) * ($count - 1) / ($sample_size - 1))}]
  }
  foreach index [lsort -integer -unique $picks] {
    set port [lindex $members $index]
    lappend sample [list $port $direction [port_clock $port $interface] $interface]
  }
}
set handle [open $work/sample.txt w]
foreach row $sample {
  puts $handle [join [lrange $row 0 2]]
}
close $handle

# wrapper that instantiates the model as a parent would
set widths [dict create]
foreach row $ports {
  lassign $row port direction
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
    dict lappend widths $base $bit
    dict set directions $base $direction
  } else {
    dict set widths $port {}
    dict set directions $port $direction
  }
}
set handle [open $work/model_top.v w]
puts $handle "module model_top ([join [dict keys $widths] {, }]);"
dict for {base bits} $widths {
  set range ""
  if {[llength $bits]} {
    set top [tcl::mathfunc::max {*}$bits]
    if {[llength [lsort -unique $bits]] != $top + 1} {
      problem "pin order: $base has bits missing below $top"
    }
    set range "\[$top:0\] "
  }
  puts $handle "  [dict get $directions $base] $range$base;"
}
puts $handle "  $design block ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
puts $handle "endmodule"
close $handle

# a session's log may hold only the banner, notes and these warnings. The kit's Liberty puts timing
# groups on some output pins, its memory Liberty has no supply pins, and taps, fill and decap have no
# Liberty.
set allowed {
  {(Warning 1212: |\[WARNING STA-1212\] )\S+ line \d+, timing group from output port\.}
  {\[WARNING STA-0201\] \S+ line \d+, instance \S+\.macro +port (VDD|VSS) not found\.}
  {\[WARNING ORD-2011\] LEF master (TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_[RL] has no liberty cell\.}
}
proc session {name tool settings} {
  global views work allowed
  foreach {key value} [concat [list VIEWS $views WORK $work] $settings] {
    set ::env($key) $value
  }
  set log $work/$name.log
  if {[catch {exec $tool -exit -no_init scripts/model_timing.tcl > $log 2>@1} message]} {
    problem "$name: $tool stopped: [lindex [split $message \n] end]"
  }
  set handle [open $log]
  set banner 1
  while {[gets $handle line] >= 0} {
    if {$banner && ![regexp {^\[} $line]} {
      if {[regexp {^(OpenROAD |Features included|This program|Components of this|OpenSTA |License |This is free|under certain|$)} $line]} {
        continue
      }
    }
    set banner 0
    if {[regexp {^\[INFO [A-Z]+-\d+\]} $line]} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[regexp "^$pattern$" $line]} {
        set known 1
      }
    }
    if {!$known} {
      problem "$name: unexpected line in $log: $line"
    }
  }
  close $handle
}

foreach corner {ss ff} {
  session block_$corner sta [list SIDE block CORNER $corner]
  session model_$corner openroad [list SIDE model CORNER $corner]
}
foreach mode {func shift} {
  foreach corner {ss ff} {
    session load_${mode}_$corner sta [list SIDE load CORNER $corner MODE $mode]
  }
}
session layout_shift_ss openroad [list SIDE layout CORNER ss MODE shift]

# slack tables of both sides
proc table {file} {
  set values [dict create]
  if {![file readable $file]} {
    problem "$file was not written"
    return $values
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+) (setup|hold) (-?[0-9.]+|none)$} $line -> port check slack]} {
      dict set values "$port $check" $slack
    } else {
      problem "$file: unparsed line: $line"
    }
  }
  close $handle
  return $values
}

# the models give each output one arc, from its latest path, so hold at an output is not compared
puts [format "%-22s %-11s %-3s %-6s %10s %10s %8s" port interface cor check block model diff]
set worst [dict create]
foreach corner {ss ff} {
  set block [table $work/block_$corner.txt]
  set model [table $work/model_$corner.txt]
  foreach row $sample {
    lassign $row port direction clock interface
    foreach check [expr {$direction eq "input" ? {setup hold} : {setup}}] {
      set key "$port $check"
      if {![dict exists $block $key] || ![dict exists $model $key]} {
        problem "$port $check at $corner has no figure"
        continue
      }
      set expected [dict get $block $key]
      set modelled [dict get $model $key]
      if {$expected eq "none" || $modelled eq "none"} {
        set difference -
        if {$expected ne $modelled} {
          problem "$port $check at $corner: block $expected, model $modelled"
        }
      } else {
        set difference [format %.2f [expr {$modelled - $expected}]]
        if {abs($difference) > $tolerance} {
          problem "$port $check at $corner: model slack $modelled ps against $expected ps, off by more than $tolerance ps"
        }
        set previous [expr {[dict exists $worst $interface] ? [dict get $worst $interface] : 0.0}]
        dict set worst $interface [expr {max($previous, abs($difference))}]
      }
      puts [format "%-22s %-11s %-3s %-6s %10s %10s %8s" $port $interface $corner $check $expected $modelled $difference]
    }
  }
}
puts ""
dict for {interface difference} $worst {
  puts [format "largest difference %-11s %6.2f ps" $interface $difference]
}

# outputs of the block, for the parent's hold checks
puts ""
puts [format "%-11s %-8s %-3s %12s %12s" interface clock cor earliest_ps latest_ps]
foreach corner {ss ff} {
  set file $work/outputs_$corner.txt
  if {![file readable $file]} {
    problem "$file was not written"
    continue
  }
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[regexp {^(\w+) (\w+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> interface clock earliest latest]} {
      puts [format "%-11s %-8s %-3s %12.1f %12.1f" $interface $clock $corner $earliest $latest]
    } else {
      problem "$file: unparsed line: $line"
    }
  }
  close $handle
}

# pins of the abstract
if {[file readable $work/abstract_pins.txt]} {
  set handle [open $work/abstract_pins.txt]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line ne ""} {
      problem "abstract pin differs from the pin order: $line"
    }
  }
  close $handle
} else {
  problem "abstract pins were not compared"
}

# worst slack of the delivered views and constraints in each mode, as a parent loads them. The netlist
# and abstract sessions must both pass: a parent that times the block with them gets these figures.
foreach file [list {*}[lmap name {load_func_ss load_func_ff load_shift_ss load_shift_ff} {set name $work/$name.txt}] \
    $work/layout_shift_ss.txt] {
  if {![file readable $file]} {
    problem "$file was not written"
    continue
  }
  regexp {(load|layout)_(\w+)_(\w+)\.txt$} $file -> reading mode corner
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[regexp {^(setup|hold) (-?[0-9.]+)$} $line -> check slack]} {
      puts "delivered views ($reading), mode $mode at $corner: worst $check slack $slack ps"
      if {$slack < 0} {
        problem "delivered views ($reading), mode $mode at $corner: worst $check slack $slack ps"
      }
    } else {
      problem "$file: unparsed line: $line"
    }
  }
  close $handle
}

# clock insertion delay of the rising edge at each clock port, as the models give it
foreach corner {ss ff} {
  set handle [open $views/${design}_$corner.lib]
  set pin ""
  set type ""
  set insertion [dict create]
  while {[gets $handle line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type : (\w+_clock_tree_path);} $line -> type
    if {$type ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict set insertion "$pin $type" $value
      set type ""
    }
  }
  close $handle
  foreach clock {core_clk fab_clk} {
    if {![dict exists $insertion "$clock min_clock_tree_path"] || ![dict exists $insertion "$clock max_clock_tree_path"]} {
      problem "${design}_$corner.lib has no clock tree paths for $clock"
      continue
    }
    puts [format "clock insertion %-8s %s: %.1f ps shortest, %.1f ps longest" $clock $corner \
      [dict get $insertion "$clock min_clock_tree_path"] [dict get $insertion "$clock max_clock_tree_path"]]
  }
}

# each model at the operating point of its own corner in the kit
foreach corner {ss tt ff} {
  set found {}
  foreach file [list $views/${design}_$corner.lib [lindex [glob build/platform/lib/asap7sc7p5t_SEQ_RVT_[string toupper $corner]_*.lib] 0]] {
    set handle [open $file]
    set text [read $handle 4000]
    close $handle
    set point {}
    foreach key {nom_voltage nom_temperature} {
      if {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
        lappend point [expr {double($value)}]
      }
    }
    lappend found $point
  }
  lassign $found model kit
  if {[llength $model] != 2 || $model ne $kit} {
    problem "${design}_$corner.lib is at voltage and temperature {$model}, the kit's $corner corner at {$kit}"
  }
}

finish
