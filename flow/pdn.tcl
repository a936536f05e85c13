# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid: M1 and M2 rails, M5 and M6 straps, M7, M8 and M9 mesh with the block's pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 12.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 is joined to M8 over M7 straps, never by a stacked via from M5: the stack's M6 landing is as tall
# as the M8 strap (1.6 um) and breaks the deck's 640 nm limit on the height of M6 (M6.W.2)
# the cut pitches keep the V6 to V8 arrays at the spacing of the rule deck, which is wider than the LEF's
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids: two M5 strap pairs across each macro join its M4 supply pins to the core grid's M6
# straps; over the macros M6 carries only the core grid's straps, about 6% of its tracks, and the
# rest is left to the fabric bus
set strap_pair [expr {2 * 0.12 + 0.072}]
foreach master $macro_masters {
  set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$width / 2}] \
    -offset [expr {($width / 2 - $strap_pair) / 2}]
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

# every supply pin joined, every net reaching the block pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
