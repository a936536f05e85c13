# Repair only: 30 ps more hold uncertainty at the memories' clock pins than the constraints' 8 ps. In run
# r06 the paths into the memories (whose pins all sit on one edge, on M4) came out of detailed routing up
# to 45 ps worse on hold than global routing had estimated, so their repair needs the margin. The stage
# reports drop it again (unset_clock_uncertainty) before they are written, and sign-off never sees it.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == true || ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 38 $memory_clock_pins
