# functional constraints; scan_en is left free in the flow so that the shift paths through SI get hold repair
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

# scan_en itself changes only between shift and capture, with the clocks stopped, and sign-off holds
# it by case analysis in both modes; its setup here would only chain buffers into its tree
set_false_path -setup -from [get_ports scan_en]

# buffer trees, not chains, for the reset and scan enable nets
set_max_fanout 32 [current_design]

# parasitics estimates, with the upper power layers that the kit leaves without resistance
source $platform/set_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock wires are estimated on M5, where the tree is routed, not at the kit's 51 ohm/um
set_wire_rc -clock -layer M5

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair margins; setup repair works on a share of the failing endpoints (the worst path is always
# repaired) and stops after a number of moves, which bounds its run time while the RTL misses the period
set setup_margin 0
set hold_margin 10
set repair_tns_percent 5
set repair_moves 600
