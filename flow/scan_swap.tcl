# every plain rising-edge flop becomes its scan twin, DFFHQNxN to SDFHxN, except the reset synchronizers

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_exclude {*reset_sync*}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # the new cell takes the old name, so equivalence still matches the register
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # each flop scans its own output until the chains are stitched after placement
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "scan swap: $swapped flops to SDFH, [llength $kept] kept off the chains"
foreach name [lsort $kept] {
  puts "  off chain: $name"
}
if {$swapped == 0} {
  error "scan swap: no flop was swapped"
}
