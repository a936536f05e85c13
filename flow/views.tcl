source flow/config.tcl
set input_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/final.spef"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$results/views"}]
set view $::env(VIEW)
file mkdir $views

# one corner a session, so that no view takes another corner's delays; constraints are written at ss
set corners [expr {$view eq "liberty" ? [list $::env(CORNER)] : {ss}}]
source flow/load.tcl
set ::clock_tree_built 1

switch $view {
  liberty {
    read_spef $spef

    # functional constraints without the boundary: drivers, loads, port budgets and the reset exceptions.
    # write_timing_model would count the clock port's driving cell and the output load into every arc,
    # which the parent then counts again with its own.
    set constraints [open $sdc_func]
    set model_sdc [file tempfile model_sdc_path .sdc]
    foreach line [split [read $constraints] \n] {
      if {![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_max_delay|set_false_path)\M} $line]} {
        puts $model_sdc $line
      }
    }
    close $constraints
    close $model_sdc
    read_sdc $model_sdc_path
    file delete $model_sdc_path

    # the model relates a port only to a clock port, so the lite interface would get no arc at all; with
    # lite_clk deleted, core_clk reaches its registers through the lite clock gate instead
    delete_generated_clock [get_clocks lite_clk]

    write_timing_model -library_name ${design}_$corners $views/${design}_$corners.lib

    # the kit's extraction rules hold one RC corner, so every corner gets the same parasitics
    file copy -force $spef $views/${design}_$corners.spef
  }

  sdc {
    read_spef $spef
    set mode $::env(MODE)
    read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
    write_sdc -no_timestamp $views/${design}_$mode.sdc
  }

  layout {
    # netlists with and without the cells that have no signal pin (taps, fill, decap)
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
        if {"SIGNAL" ni $types} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v

    # abstract with M1 to M8 obstructed over the whole block and M9 open between the supply pins. M8 is
    # obstructed too because it holds the block's own mesh under those pins.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set handle [open $views/$design.lef]
    set text [read $handle]
    close $handle
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
      append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
    }
    append obstruction "  END\n"
    if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
      error "views: the abstract has no obstruction section"
    }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle $text
    close $handle
  }
}
