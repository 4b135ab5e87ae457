# pcf_part constraints for every stage of the flow
set tex_period 694.4

# tex_clk
create_clock -name tex_clk -period $tex_period [get_ports tex_clk]
set_clock_uncertainty -setup [expr {0.03 * $tex_period}] [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]

# scan_en and the MBIST mode bit are left free here, unlike in the sign-off modes, so that one pass of the
# flow sees the functional, shift and MBIST paths together.

set port_driver BUFx2_ASAP7_75t_R
source [file join [file dirname [info script]] boundary.sdc]

# Scan paths
# scan_en is held low in the functional and MBIST modes, where no scan input (SI) is selected and scan_out
# is not observed, so the scan ports and the chains move only while the tester runs tex_clk at 250 MHz.
# Their setup is checked over the five texture cycles that fit in the 4 ns shift period (3,472 ps), and
# their hold stays at the launch edge. The shift mode times the same paths at 4 ns in sign-off.
set shift_period 4000.0
set shift_cycles [expr {int($shift_period / $tex_period)}]
set scan_ports_in [get_ports {scan_en scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]
set_multicycle_path -setup $shift_cycles -from $scan_ports_in
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $scan_ports_in
set_multicycle_path -setup $shift_cycles -to $scan_ports_out
set_multicycle_path -hold [expr {$shift_cycles - 1}] -to $scan_ports_out

# The chain hops exist from the scan swap on; synthesis sees plain flip-flops and no SI pins.
set scan_hops [get_pins -quiet */SI]
if {[llength $scan_hops] > 0} {
    set_multicycle_path -setup $shift_cycles -to $scan_hops
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -to $scan_hops
}
