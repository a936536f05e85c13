# run-time copy of the kit without any SLVT view, so that no SLVT cell can be read or mapped

set kit $::env(FLOW_HOME)/platforms/asap7
set platform build/platform

file delete -force $platform
file mkdir $platform/lef $platform/lib $platform/gds $platform/klayout

# technology, standard cells and the three memories in use
set lefs [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef]
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
  lappend lefs $macro.lef
}
foreach lef $lefs {
  file copy $kit/lef/$lef $platform/lef/$lef
}

foreach gds {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds} {
  file copy $kit/gds/$gds $platform/gds/$gds
}

# liberty, unpacked, for RVT and LVT at the three corners
set groups {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123}
foreach vt {RVT LVT} {
  foreach corner {SS TT FF} {
    foreach group $groups {
      set name asap7sc7p5t_[format $group $vt $corner]
      if {[file exists $kit/lib/NLDM/$name.lib.gz]} {
        exec gzip -dc $kit/lib/NLDM/$name.lib.gz > $platform/lib/$name.lib
      } else {
        file copy $kit/lib/NLDM/$name.lib $platform/lib/$name.lib
      }
    }
  }
}
foreach macro $macros {
  file copy $kit/lib/NLDM/$macro.lib $platform/lib/$macro.lib
}

# routing and layout data
file copy $kit/setRC.tcl $platform/set_rc.tcl
file copy $kit/rcx_patterns.rules $platform/rcx_patterns.rules
file copy $kit/openRoad/make_tracks.tcl $platform/make_tracks.tcl
file copy $kit/KLayout/asap7.lyp $platform/klayout/asap7.lyp
file copy $kit/KLayout/asap7.lyt $platform/klayout/asap7.lyt

# no SLVT name or cell may remain
set found {}
foreach file [glob $platform/*/*] {
  if {[regexp {SLVT|_SL_} [file tail $file]]} {
    lappend found $file
  }
  if {[regexp {\.(lef|lib)$} $file]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp {_ASAP7_75t_SL\M} $text]} {
      lappend found $file
    }
  }
}
if {[llength $found]} {
  puts stderr "setup: SLVT views in $platform: $found"
  exit 1
}

set count [llength [glob $platform/*/*]]
puts "setup: $count files in $platform, RVT and LVT only"
