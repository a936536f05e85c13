# a copy of the views whose shift constraints hold scan_en at 1 on the port, as release 1.0 delivered them;
# OpenSTA then drops the lite clock gate's rising arc and starts lite_clk at the gate, and model_check.tcl
# must fail on the shift-mode hold of the delivered views
set views $::env(VIEWS)
set faulty $::env(FAULTY)
set constraints melkweg_wc_shift.sdc

file mkdir $faulty
foreach file [glob $views/*] {
  set target $faulty/[file tail $file]
  file delete $target
  if {[file tail $file] ne $constraints} {
    file link -symbolic $target [file normalize $file]
  }
}

set in [open $views/$constraints]
set out [open $faulty/$constraints w]
set written 0
while {[gets $in line] >= 0} {
  if {[regexp {^set_case_analysis 1 \[get_pins \{[^\}]+/SE\}\]$} $line]} {
    if {!$written} {
      puts $out {set_case_analysis 1 [get_ports {scan_en}]}
      set written 1
    }
    continue
  }
  puts $out $line
}
close $in
close $out
if {!$written} {
  error "shift_port_case: no case analysis on SE pins in $views/$constraints"
}
