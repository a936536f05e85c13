set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "melkweg_wc"}]
set views $::env(VIEWS)
set work $::env(WORK)
set corner $::env(CORNER)
set side $::env(SIDE)
set platform build/platform
set kit_libs [lsort [glob $platform/lib/asap7sc7p5t_*_RVT_[string toupper $corner]_*.lib \
  $platform/lib/asap7sc7p5t_*_LVT_[string toupper $corner]_*.lib]]
lappend kit_libs $platform/lib/fakeram_256x128.lib $platform/lib/fakeram_256x64.lib $platform/lib/fakeram7_256x32.lib

# the clocks, case analysis and loads of the delivered functional constraints, without drivers, budgets,
# uncertainty or derates, and without lite_clk, because the models relate the AXI4-Lite pins to core_clk
proc comparison_constraints {} {
  global views design work
  set handle [open $views/${design}_func.sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set kept [open $work/comparison.sdc w]
  foreach line [split $text \n] {
    set command [lindex [regexp -inline {^\S+} $line] 0]
    if {$command in {create_clock set_propagated_clock set_case_analysis set_load}
        && ![string match *lite_clk* $line]} {
      puts $kept $line
    }
  }
  close $kept
  read_sdc $work/comparison.sdc
}

# zero delay at every output and at each sampled input, against the port's clock
proc port_delays {} {
  global work
  set handle [open $work/outputs.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [regexp -inline -all {\S+} $line] port interface clock
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  close $handle
  set handle [open $work/sample.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [regexp -inline -all {\S+} $line] port direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }
  close $handle
}

# setup and hold slack of each sampled port. Each path is read before the next search, which frees it.
proc sample_slacks {table} {
  global work
  set handle [open $work/sample.txt]
  set out [open $table w]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [regexp -inline -all {\S+} $line] port direction clock
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $ends [get_ports $port] -path_delay $delay]
      set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $out "$port $check $slack"
    }
  }
  close $handle
  close $out
}

switch $side {
  block {
    foreach lib $kit_libs {
      read_liberty $lib
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    comparison_constraints
    port_delays
    sample_slacks $work/block_$corner.txt

    # earliest and latest change of every output, by interface, after the clock edge at its port
    set handle [open $work/outputs.txt]
    set groups [dict create]
    foreach line [split [string trim [read $handle]] \n] {
      lassign [regexp -inline -all {\S+} $line] port interface clock
      dict lappend groups "$interface $clock" $port
    }
    close $handle
    set out [open $work/outputs_$corner.txt w]
    dict for {group members} $groups {
      lassign $group interface clock
      set period [get_property [get_clocks $clock] period]
      set early [find_timing_paths -to [get_ports $members] -path_delay min]
      if {[llength $early] == 0} {
        continue
      }
      set earliest [get_property [lindex $early 0] slack]
      set late [find_timing_paths -to [get_ports $members] -path_delay max]
      set latest [expr {$period - [get_property [lindex $late 0] slack]}]
      puts $out [format "%s %s %.2f %.2f" $interface $clock $earliest $latest]
    }
    close $out
  }

  model {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$design.lef
    read_liberty $views/${design}_$corner.lib
    read_verilog $work/model_top.v
    link_design model_top
    comparison_constraints
    port_delays
    sample_slacks $work/model_$corner.txt

    # pins of the abstract against the pin order
    set handle [open $views/${design}_pins.txt]
    gets $handle
    set expected {}
    while {[gets $handle line] >= 0} {
      lassign $line port direction edge layer position
      dict lappend expected $port [list $edge $layer $position]
    }
    close $handle
    set master [[ord::get_db] findMaster $design]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set found {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
          set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
          if {[$box xMin] == 0} {
            set place [list west $y]
          } elseif {[$box xMax] == [$master getWidth]} {
            set place [list east $y]
          } elseif {[$box yMin] == 0} {
            set place [list south $x]
          } elseif {[$box yMax] == [$master getHeight]} {
            set place [list north $x]
          } else {
            set place [list area $x]
          }
          dict lappend found [$mterm getName] [linsert $place 1 [[$box getTechLayer] getName]]
        }
      }
    }
    set out [open $work/abstract_pins.txt w]
    foreach port [lsort -dictionary -unique [concat [dict keys $expected] [dict keys $found]]] {
      set want [expr {[dict exists $expected $port] ? [lsort [dict get $expected $port]] : "none"}]
      set have [expr {[dict exists $found $port] ? [lsort [dict get $found $port]] : "none"}]
      if {$want ne $have} {
        puts $out "$port order $want lef $have"
      }
    }
    close $out
  }

  load {
    # the delivered views as a parent reads them: netlist, parasitics, constraints and every model
    foreach lib $kit_libs {
      read_liberty $lib
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    read_sdc $views/${design}_$::env(MODE).sdc
    foreach model {ss tt ff} {
      read_liberty $views/${design}_$model.lib
    }
    set out [open $work/load_$::env(MODE)_$corner.txt w]
    puts $out [format "setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $out [format "hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $out
  }

  layout {
    # the netlist with physical cells and supply pins, on the kit's abstracts
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_*.lef $platform/lef/fakeram*.lef] {
      read_lef $lef
    }
    foreach lib $kit_libs {
      read_liberty $lib
    }
    read_verilog $views/${design}_physical.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    read_sdc $views/${design}_$::env(MODE).sdc
    set out [open $work/layout_$::env(MODE)_$corner.txt w]
    puts $out [format "setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $out [format "hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $out
  }
}
