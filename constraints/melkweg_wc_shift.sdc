# core_clk
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en opens the lite clock gate during shift, so lite_clk follows every core edge
set lite_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 1 [get_pins -of_objects $lite_gate -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks lite_clk] -to [get_clocks core_clk]

# fab_clk runs from the tester in phase with core_clk during shift
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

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

# shift mode holds scan enable high for the whole test
# The constant is set on the scan flops' SE pins and not on the port. With SE held at 1, OpenSTA turns
# off the lite clock gate's rising arc, so lite_clk would start at the gate without its latency from
# core_clk. The gate's SE pin stays on the port, whose input delay times it as a gating check.
set scan_select [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_select

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]
set fabric [at_mean_arrival fab_clk]

# the tester side takes 40% of the shift period on every port
set outside [expr {0.4 * $shift_period}]

# core ports
set core_in [get_ports -filter "direction == input" {cmd_* rsp_* egr_* cpl_* ddr_* lite_phase scan_en scan_in[3:15]}]
set core_out [get_ports -filter "direction == output" {cmd_* rsp_* egr_* cpl_* ddr_* scan_out[3:15]}]
set_input_delay {*}$core -max $outside $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $outside $core_out
set_output_delay {*}$core -min 0 $core_out

# axi4-lite ports
set lite_in [get_ports -filter "direction == input" {lite_aw* lite_w* lite_b* lite_ar* lite_rvalid lite_rready lite_rdata* lite_rresp*}]
set lite_out [get_ports -filter "direction == output" {lite_aw* lite_w* lite_b* lite_ar* lite_rvalid lite_rready lite_rdata* lite_rresp*}]
set_input_delay {*}$lite -max $outside $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max $outside $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# fabric ports
set fabric_in [get_ports {fab_in* scan_in[0:2]}]
set fabric_out [get_ports {fab_out* scan_out[0:2]}]
set_input_delay {*}$fabric -max $outside $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $outside $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# resets
set resets [get_ports {core_rst_n lite_rst_n fab_rst_n}]
# the resets are asynchronous and reach only the first two flops of their synchronizers. their delay
# is bounded to one core period of the functional mode so that assertion arrives promptly, and hold is
# cut because the synchronizer's second stage absorbs a release close to the clock edge.
set_max_delay -ignore_clock_latency 1111 -from $resets
set_false_path -hold -from $resets
