# pcf_part scan shift mode
set tex_period 4000.0

# tex_clk, from the tester
create_clock -name tex_clk -period $tex_period [get_ports tex_clk]
set_clock_uncertainty -setup [expr {0.03 * $tex_period}] [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]

# Mode
# Shift mode holds scan_en high, so only the chains are timed into the flops.
set_case_analysis 1 [get_ports scan_en]

set port_driver BUFx2_ASAP7_75t_R
source [file join [file dirname [info script]] boundary.sdc]

# Scan outputs
# Each chain leaves through a lockup latch, which passes its bit at the falling edge so that the next
# chain can take it at the following rising edge. That takes half the period and the latch before the pin,
# so the top gets 30% of the period here, which covers its wire to the next chain many times over.
set_output_delay {*}$tex -max [expr {0.30 * $tex_period}] [get_ports {scan_out[*]}]
