# pcf_part constraints for every stage of the flow
set tex_period 694.4

# tex_clk
create_clock -name tex_clk -period $tex_period [get_ports tex_clk]
set_clock_uncertainty -setup [expr {0.03 * $tex_period}] [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]

# scan_en and the MBIST mode bit are left free, so that the shift paths get hold repair and the MBIST paths
# into the banks are closed at speed along with the datapath.

set port_driver BUFx2_ASAP7_75t_R
source [file join [file dirname [info script]] boundary.sdc]
