yosys -import
source flow/config.tcl

set synth_libs [lsort [glob $platform/lib/asap7sc7p5t_*_RVT_SS_*.lib]]
set synth_period_ps 1111

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}

# cells and memories as black boxes
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib $lib
}

# elaborate
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
synth -flatten -top $design -run :fine
synth -top $design -run fine:check -extra-map +/choices/kogge-stone.v
chformal -remove
delete {t:$print}

# flops take the name of the register they hold, so that equivalence can match them
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# map flops, then logic for delay at the core period
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
abc -D $synth_period_ps {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# reports and netlist
tee -o $reports/synth_check.txt check -assert -mapped
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $results/synth.v
