source flow/config.tcl
set input_db $::env(DB)
source flow/load.tcl
source eco/zero_counters_common.tcl

# the router's rule check in a session of its own, or the nets of its markers routed again
if {$::env(STEP) eq "check"} {
  drt::check_drc -box $::env(AREA) -output_file $::env(OUT) -marker_name eco_check
} else {
  set in [open $::env(NETS)]
  set names [split [string trim [read $in]] "\n"]
  close $in
  route_changed_nets $names {} $::env(REPORT)
  write_db $::env(DB)
}
