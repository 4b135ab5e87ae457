create_clock -name tex_clk -period 694 [get_ports tex_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clock]
set_input_delay -clock tex_clk 100 [get_ports data_in]
set_output_delay -clock tex_clk 100 [get_ports data_out]
