set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# timing views, one corner each
# the kit's liberty puts timing groups on some output pins, which the reader warns about on every corner
suppress_message STA 1212

# the kit's fast RVT library is a later release whose XOR, XNOR and half adder cells carry an extra
# non-unate arc beside the unate arcs of the other corners; the timer keeps the common arcs
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# the design: the netlist for the floorplan, the last stage's database after it
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_verilog $results/synth.v
  link_design $design
}
