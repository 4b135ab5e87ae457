# A period that the nine buffers of the top cannot meet
create_clock -name tex_clk -period 150 [get_ports tex_clk]
set_clock_uncertainty -setup 4.5 [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]
set_input_delay 30 -clock tex_clk [get_ports d_in]
set_output_delay 0 -clock tex_clk [get_ports q_out]
