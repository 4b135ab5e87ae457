# pcf_top constraints for every stage of the flow
set mode flow

# tex_clk
set tex_period 694.4
create_clock -name tex_clk -period $tex_period [get_ports tex_clk]
set_clock_uncertainty -setup [expr {0.03 * $tex_period}] [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]

# fab_clk
set fab_period 1250.0
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# tck
set tck_period 20000.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# scan_en and the MBIST mode bit are left free, so that the shift paths get hold repair and the MBIST paths
# into the macros are closed at speed along with the datapath.

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] crossings.sdc]
