create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_input_delay -clock core_clk 445 [get_ports cmd_descriptor*]
set_false_path -from [get_cells u_no_such_unit*]
