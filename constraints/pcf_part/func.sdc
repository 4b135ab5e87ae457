# pcf_part functional mode
set tex_period 694.4

# tex_clk
create_clock -name tex_clk -period $tex_period [get_ports tex_clk]
set_clock_uncertainty -setup [expr {0.03 * $tex_period}] [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]

# Mode
# Scan shift is off in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# mbist_cmd[12] is the MBIST mode bit of mbist_cmd_t; at 0 the depth banks belong to the datapath.
set_case_analysis 0 [get_ports {mbist_cmd[12]}]

set port_driver BUFx2_ASAP7_75t_R
source [file join [file dirname [info script]] boundary.sdc]

# Scan paths
# With scan_en at 0 every scan flop's multiplexer selects D, so nothing that enters at SI reaches a
# register, and scan_out is read only by the tester in the shift mode, which times the chains. The
# equivalence check holds scan_en at 0 as well and proves the netlist equal to the RTL, which has no SI.
set_false_path -to [get_pins */SI]
set_false_path -to [get_ports {scan_out[*]}]
