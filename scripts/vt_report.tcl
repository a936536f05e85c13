#!/usr/bin/env tclsh

set min_rvt_share 25.0
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
}

# class of a cell master
proc classify {master} {
  if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(R|L|SL|SRAM)$} $master]} {
    return physical
  }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
    return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $vt]
  }
  if {[regexp {^fakeram} $master]} {
    return macro
  }
  if {[regexp {^VIA_} $master]} {
    return via
  }
  return unknown
}

# footprint in um2 of each master, by name without its Vt suffix, from the kit's LEF
proc read_sizes {file} {
  global sizes
  set handle [open $file]
  set master ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes [base_name $master] [expr {$width * $height}]
      set master ""
    }
  }
  close $handle
}

# library family (AO, OA, INVBUF, SEQ, SIMPLE) of each master, from the kit's Liberty file names
proc read_families {file} {
  global families
  if {![regexp {asap7sc7p5t_([A-Z]+)_[A-Z]+_} [file tail $file] -> family]} {
    problem "$file is not a library of a known family"
    return
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> master]} {
      dict set families [base_name $master] $family
    }
  }
  close $handle
}

proc base_name {master} {
  regsub {_ASAP7_75t_(R|L|SL|SRAM)$} $master {} base
  return $base
}

proc count_netlist {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\(\*.*?\*\)} $text {} text
  regsub -all -line {//.*$} $text {} text
  regsub -all {\mendmodule\M} $text {;} text

  set masters {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    set word [lindex [regexp -inline {^\S+} $statement] 0]
    if {$word in {module input output inout wire reg assign supply0 supply1 tri}} {
      continue
    }
    if {[regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master]} {
      lappend masters $master
    } else {
      problem "unparsed statement in $file: [string range $statement 0 60]"
    }
  }
  return $masters
}

proc count_def {file} {
  set handle [open $file]
  set masters {}
  set expected -1
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> expected]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend masters $master
    }
  }
  close $handle
  if {$expected < 0} {
    problem "$file has no COMPONENTS section"
  } elseif {$expected != [llength $masters]} {
    problem "$file declares $expected components but lists [llength $masters]"
  }
  return $masters
}

# GDS records: a two-byte length, a record type and a data type
proc count_gds {file} {
  global design
  set handle [open $file rb]
  set data [read $handle]
  close $handle
  set size [string length $data]
  set position 0
  set structure ""
  set references [dict create]
  set defined {}
  set reference ""
  set repeat 1
  while {$position + 4 <= $size} {
    binary scan $data @${position}Sucu length type
    if {$length < 4} {
      problem "$file: bad record length at byte $position"
      break
    }
    set body [string range $data [expr {$position + 4}] [expr {$position + $length - 1}]]
    switch $type {
      6 {
        set structure [string trimright $body "\0"]
        lappend defined $structure
        dict set references $structure {}
      }
      10 - 11 {
        set repeat 1
      }
      18 {
        set reference [string trimright $body "\0"]
      }
      19 {
        binary scan $body SuSu columns rows
        set repeat [expr {$columns * $rows}]
      }
      17 {
        if {$reference ne ""} {
          for {set index 0} {$index < $repeat} {incr index} {
            dict lappend references $structure $reference
          }
          set reference ""
        }
      }
    }
    incr position $length
    if {$type == 4} {
      break
    }
  }

  # the top is the design's own structure, or else the one that nothing references
  set used {}
  dict for {name children} $references {
    lappend used {*}$children
  }
  set top ""
  foreach name $defined {
    if {$name ni $used} {
      set top $name
    }
  }
  if {$design in $defined} {
    set top $design
  }
  if {$top eq ""} {
    problem "$file has no top structure"
    return {}
  }
  foreach name $defined {
    if {[classify $name] eq "SLVT"} {
      problem "$file defines the SLVT structure $name"
    }
  }
  return [dict get $references $top]
}

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "melkweg_wc"}]
if {$argc == 0} {
  puts stderr "usage: vt_report.tcl FILE.v|FILE.def|FILE.gds ... \[CELLS.lef ... CELLS.lib ...\]"
  exit 2
}

# kit views give the area and family tables; without them only the counts are reported
set sizes [dict create]
set families [dict create]
set designs {}
foreach file $argv {
  if {![file readable $file]} {
    problem "$file cannot be read"
    continue
  }
  switch -glob $file {
    *.lef {read_sizes $file}
    *.lib {read_families $file}
    default {lappend designs $file}
  }
}

foreach file $designs {
  switch -glob $file {
    *.v {set masters [count_netlist $file]}
    *.def {set masters [count_def $file]}
    *.gds {set masters [count_gds $file]}
    default {
      problem "$file is not a netlist, DEF or GDS"
      continue
    }
  }

  set counts [dict create RVT 0 LVT 0 SLVT 0 SRAM 0 macro 0 physical 0 via 0 unknown 0]
  foreach master $masters {
    set class [classify $master]
    dict incr counts $class
    if {$class eq "unknown"} {
      dict lappend unknown $file $master
    }
  }
  set standard [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts SRAM]}]

  puts "$file"
  puts [format "  %-10s %8s %8s" class cells share]
  foreach class {RVT LVT SLVT SRAM} {
    set share [expr {$standard ? 100.0 * [dict get $counts $class] / $standard : 0.0}]
    puts [format "  %-10s %8d %7.1f%%" $class [dict get $counts $class] $share]
  }
  foreach class {macro physical via unknown} {
    puts [format "  %-10s %8d" $class [dict get $counts $class]]
  }

  if {$standard == 0} {
    problem "$file holds no standard cell"
    continue
  }

  # area by Vt, and cells and area by family
  if {[dict size $sizes] && [dict size $families]} {
    set area [dict create RVT 0.0 LVT 0.0 SLVT 0.0 SRAM 0.0]
    set by_family [dict create]
    foreach master $masters {
      set class [classify $master]
      if {$class ni {RVT LVT SLVT SRAM}} {
        continue
      }
      set base [base_name $master]
      if {![dict exists $sizes $base] || ![dict exists $families $base]} {
        problem "$file: $master has no size or family in the kit's views"
        continue
      }
      set size [dict get $sizes $base]
      dict set area $class [expr {[dict get $area $class] + $size}]
      set family [dict get $families $base]
      dict incr by_family "$family $class cells"
      dict set by_family "$family $class area" [expr {([dict exists $by_family "$family $class area"] ? \
        [dict get $by_family "$family $class area"] : 0.0) + $size}]
    }
    set total [tcl::mathop::+ {*}[dict values $area]]
    puts [format "  %-10s %12s %8s" class area_um2 share]
    foreach class {RVT LVT SLVT SRAM} {
      puts [format "  %-10s %12.2f %7.1f%%" $class [dict get $area $class] \
        [expr {$total > 0 ? 100.0 * [dict get $area $class] / $total : 0.0}]]
    }
    puts [format "  %-10s %8s %8s %8s %12s %12s %12s" family RVT LVT SLVT RVT_um2 LVT_um2 SLVT_um2]
    foreach family [lsort -unique [dict values $families]] {
      set row [list $family]
      foreach class {RVT LVT SLVT} {
        lappend row [expr {[dict exists $by_family "$family $class cells"] ? [dict get $by_family "$family $class cells"] : 0}]
      }
      foreach class {RVT LVT SLVT} {
        lappend row [expr {[dict exists $by_family "$family $class area"] ? [dict get $by_family "$family $class area"] : 0.0}]
      }
      puts [format "  %-10s %8d %8d %8d %12.2f %12.2f %12.2f" {*}$row]
    }
  }
  if {[dict get $counts SLVT] > 0} {
    problem "$file holds [dict get $counts SLVT] SLVT cells"
  }
  set rvt_share [expr {100.0 * [dict get $counts RVT] / $standard}]
  if {$rvt_share < $min_rvt_share} {
    problem [format "%s has %.1f%% RVT, below %.0f%%" $file $rvt_share $min_rvt_share]
  }
  if {[dict get $counts unknown] > 0} {
    problem "$file holds [dict get $counts unknown] cells of no known class: [lsort -unique [dict get $unknown $file]]"
  }
}

if {[llength $problems]} {
  foreach text $problems {
    puts "FAIL $text"
  }
  exit 1
}
puts "PASS no SLVT, RVT at least $min_rvt_share% of standard cells"
