# Routing after the repair, in two sessions (flow/repair.sh). ROUTE=held: the changed nets alone, with
# every other wire held as fixed metal (eco/zero_counters_common.tcl, as the counter-zero ECO routes).
# ROUTE=plain: a detailed route of the whole block with every wire attached, which mends the corner
# spacing and end-of-line rules that the router does not judge against held wires; it starts from the
# wires in place and reroutes only where it finds a violation.
source flow/config.tcl
set input_db $::env(DB)
source flow/load.tcl
source eco/zero_counters_common.tcl
set block [ord::get_db_block]

if {$::env(ROUTE) eq "held"} {
  set handle [open $::env(NETS)]
  set changed [split [string trim [read $handle]] "\n"]
  close $handle
  set handle [open $::env(CELLS)]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  route_changed_nets $changed $cells repair_route 20
} else {
  foreach ap [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $ap
  }
  detailed_route -output_drc $reports/repair_route_plain_drc.rpt -verbose 1 -droute_end_iter 20
}
write_db $::env(OUT)
