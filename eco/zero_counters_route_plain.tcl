source flow/config.tcl
set input_db $::env(DB)
source flow/load.tcl
source eco/zero_counters_common.tcl
set block [ord::get_db_block]

# The router takes a held wire for fixed metal and does not judge corner spacing or end-of-line rules
# against it, so the wires that it laid beside one broke those rules (197 markers at the first ECO
# sign-off, and routing the nets of those markers again with the rest held left as many). A plain
# detailed route of the whole block, with every wire attached, mends them: it starts from the wires
# in place and reroutes only where it finds a violation. It runs in a session of its own, since the
# routing session still holds the held wires as special in the router's memory.
set access_points 0
foreach ap [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $ap
  incr access_points
}
puts "route: $access_points stored access points removed"
detailed_route -output_drc $reports/eco_route_plain_drc.rpt -verbose 1 -droute_end_iter 20

write_db $::env(OUT)
