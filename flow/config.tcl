# the release block, or the 16-drive derivative when its make rules set DESIGN
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "melkweg_wc"}]
set platform build/platform
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/$design"}]
set reports $results/reports
file mkdir $reports
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/melkweg_wc_func.sdc"}]
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/melkweg_wc_shift.sdc"}]

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/$master.lib
}

# corners: slow repairs setup, fast repairs hold
set corners {ss tt ff}
foreach corner $corners {
  set corner_libs($corner) {}
  foreach vt {RVT LVT} {
    lappend corner_libs($corner) {*}[lsort [glob $platform/lib/asap7sc7p5t_*_${vt}_[string toupper $corner]_*.lib]]
  }
  lappend corner_libs($corner) {*}$macro_libs
}

# cells the tools may not use
# DFFHQx4 and DFFLQx4 have no scan twin, and the xp sizes crowd the pins of M1 and M2
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# floorplan targets
set start_utilization 0.52
set aspect_ratio 2.0
set macro_halo 1.0
set hold_buffer BUFx2_ASAP7_75t_R

# power grid
set supply_pin_layer M9
set power_layers {M8 M9}

# scan
set scan_chains 16
set fabric_chains 3

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
