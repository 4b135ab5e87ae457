# A period that the nine buffers of the top cannot meet
create_clock -name tex_clk -period 150 [get_ports tex_clk]
set_clock_uncertainty -setup 4.5 [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]
set_input_delay 30 -clock tex_clk [get_ports d_in]
set_output_delay 0 -clock tex_clk [get_ports q_out]

# Resets and the handshakes that they guard
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_input_delay 30 -clock tex_clk [get_ports tex_rst_n]
set_input_delay 30 -clock fab_clk [get_ports {d_in fab_rst_n}] -add_delay
set_output_delay 0 -clock tex_clk [get_ports {l2_req_valid l2_rsp_ready req_ready res_valid}]
set_output_delay 0 -clock fab_clk [get_ports {ahb_hreadyout ahb_hresp}]
