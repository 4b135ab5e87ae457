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

# scan_en and the MBIST mode bit are left free here, unlike in the sign-off modes, so that one pass of the
# flow sees the functional, shift and MBIST paths together.

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# Scan paths
# scan_en is held low in the functional and MBIST modes, where no scan input (SI) is selected and scan_out
# is not observed, so the scan ports and the chains move only while the tester runs both roots in phase at
# 250 MHz. Their setup is bounded by the 4 ns shift period, also where they pass between tex_clk and
# fab_clk, and their hold checks stay as they are. The shift mode times the same paths in sign-off.
set shift_period 4000.0
set_max_delay $shift_period -from [get_ports {scan_en scan_in[*]}]
set_max_delay $shift_period -to [get_ports {scan_out[*]}]

# The chain hops exist from the scan swap on; synthesis sees plain flip-flops and no SI pins.
set scan_hops [get_pins -quiet */SI]
if {[llength $scan_hops] > 0} {
    set_max_delay $shift_period -to $scan_hops
}
