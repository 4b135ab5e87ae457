# pcf_top scan shift mode
set mode shift
source [file join [file dirname [info script]] names.sdc]

# tex_clk and fab_clk, both from the tester at 250 MHz and in phase
set tex_period 4000.0
create_clock -name tex_clk -period $tex_period [get_ports tex_clk]
set_clock_uncertainty -setup [expr {0.03 * $tex_period}] [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]
set fab_period 4000.0
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# tck
set tck_period 20000.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Mode
# Shift mode holds scan_en high, so only the chains are timed into the scan flops.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] crossings.sdc]
