source flow/config.tcl
source flow/load.tcl

# scan flops go in first, so that the core is sized with them
source flow/scan_swap.tcl

# core size from the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]

# die of aspect a and height h around a core inset by m: (a h - 2m)(h - 2m) = core area
set a $aspect_ratio
set m 1.08
set die_height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a + 1) ** 2 - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]

# whole rows and sites
# the north macros are flush with the core edge and need their M4 pins on tracks, so the core top must
# also fall on the M4 pitch: rows are added until it does
set row_height 0.27
set site_width 0.054
set track_pitch 0.048
set rows [expr {int(ceil(($die_height - 2 * $m) / $row_height))}]
while {int(round(($m + $rows * $row_height) * 1000)) % int(round($track_pitch * 1000))} {
  incr rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $m}]
set sites [expr {int(round(($a * $die_height - 2 * $m) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $m}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core at %.0f%% is %.1f um2" \
  $cell_area $macro_area [expr {100 * $start_utilization}] $core_area]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, %d rows" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows]
puts [format "floorplan: starting utilization %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# taps and endcaps, rows around the macros cut by the halo
tapcell -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/fabric_columns.tcl

source flow/pdn.tcl

write_db $results/floorplan.odb
