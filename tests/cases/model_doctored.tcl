# a copy of the views in which the ss model has every delay and constraint of the cmd_ and rsp_ pins
# 25 ps later, as if the clock port's driving cell had been counted into them; model_check.tcl must fail
# on the sampled cmd_ and rsp_ ports at ss and on nothing else
set views $::env(VIEWS)
set faulty $::env(FAULTY)
set model melkweg_wc_ss.lib

file mkdir $faulty
foreach file [glob $views/*] {
  set target $faulty/[file tail $file]
  file delete $target
  if {[file tail $file] ne $model} {
    file link -symbolic $target [file normalize $file]
  }
}

set in [open $views/$model]
set out [open $faulty/$model w]
set pin ""
set table ""
while {[gets $in line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table
  if {[regexp {^(cmd_|rsp_)} $pin] && $table in {cell_rise cell_fall rise_constraint fall_constraint}
      && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    set later [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + 25.0}]}]
    set line $head[join $later ,]$tail
  }
  puts $out $line
}
close $in
close $out
