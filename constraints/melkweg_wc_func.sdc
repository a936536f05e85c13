# core_clk
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lite_clk is core_clk through the lite clock gate, which the divider opens on alternate core cycles.
# it rises on every other core edge and stays high for half a core period.
set lite_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
create_generated_clock -name lite_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins -of_objects $lite_gate -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks lite_clk] -to [get_clocks core_clk]

# fab_clk
set fabric_period 1250
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# fab_clk gets no clock group. no path joins it to core_clk or lite_clk, and a group would hide
# one that appeared, which the timer now reports against the common period.

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan is inserted after synthesis and held off in functional mode
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]
set fabric [at_mean_arrival fab_clk]

# commands and responses, west
set west_in [get_ports -filter "direction == input" {cmd_* rsp_*}]
set west_out [get_ports -filter "direction == output" {cmd_* rsp_*}]
set_input_delay {*}$core -max 445 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 445 $west_out
set_output_delay {*}$core -min 0 $west_out

# egress and completions, east
set east_in [get_ports -filter "direction == input" {egr_* cpl_*}]
set east_out [get_ports -filter "direction == output" {egr_* cpl_*}]
set_input_delay {*}$core -max 555 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 555 $east_out
set_output_delay {*}$core -min 0 $east_out

# axi4 read, south
set ddr_in [get_ports -filter "direction == input" ddr_*]
set ddr_out [get_ports -filter "direction == output" ddr_*]
set_input_delay {*}$core -max 610 $ddr_in
set_input_delay {*}$core -min 0 $ddr_in
set_output_delay {*}$core -max 610 $ddr_out
set_output_delay {*}$core -min 0 $ddr_out

# axi4-lite, north
set lite_in [get_ports -filter "direction == input" {lite_aw* lite_w* lite_b* lite_ar* lite_rvalid lite_rready lite_rdata* lite_rresp*}]
set lite_out [get_ports -filter "direction == output" {lite_aw* lite_w* lite_b* lite_ar* lite_rvalid lite_rready lite_rdata* lite_rresp*}]
set_input_delay {*}$lite -max 780 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 780 $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# lite phase, north, sampled on core_clk
set_input_delay {*}$core -max 780 [get_ports lite_phase]
set_input_delay {*}$core -min 0 [get_ports lite_phase]

# fabric pass-through, west in and east out
set_input_delay {*}$fabric -max 565 [get_ports fab_in*]
set_input_delay {*}$fabric -min 0 [get_ports fab_in*]
set_output_delay {*}$fabric -max 565 [get_ports fab_out*]
set_output_delay {*}$fabric -min 0 [get_ports fab_out*]

# scan, north: chains 0 to 2 hold the fabric flops, chains 3 to 15 the core and lite flops
set core_scan [expr {0.4 * $core_period}]
set fabric_scan [expr {0.4 * $fabric_period}]
set_input_delay {*}$core -max $core_scan [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_scan [get_ports {scan_in[0:2]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0:2]}]
set_output_delay {*}$fabric -max $fabric_scan [get_ports {scan_out[0:2]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0:2]}]
set_input_delay {*}$core -max $core_scan [get_ports {scan_in[3:15]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[3:15]}]
set_output_delay {*}$core -max $core_scan [get_ports {scan_out[3:15]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[3:15]}]

# resets
set resets [get_ports {core_rst_n lite_rst_n fab_rst_n}]
# the resets are asynchronous and reach only the first two flops of their synchronizers. their delay
# is bounded to one core period so that assertion arrives promptly, and hold is cut because the
# synchronizer's second stage absorbs a release close to the clock edge.
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets
