# pcf_top functional mode
set mode func
source [file join [file dirname [info script]] names.sdc]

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

# Mode
# Scan shift is off in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# MBIST_CTRL bit 0 is clear in functional mode, so every macro belongs to the datapath.
set_mbist_mode 0

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# Scan paths
# With scan_en at 0 every scan flop's multiplexer selects D, so nothing that enters at a partition's
# scan_in reaches a register, and scan_out is read only by the tester in the shift mode, which times the
# chains. The equivalence checks hold scan_en at 0 as well and prove both levels' netlists equal to the
# RTL, which has no scan path. The top's own SI pins stay timed here, because a false path to them would
# also lift the bound that crossings.sdc puts on the chain hops between tex_clk and fab_clk.
set_false_path -to [get_pins {u_part*/scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
# A chain's first flop takes scan_in only through SI, which scan_en at 0 never selects, so the scan inputs
# are read in the shift mode alone, where the tester drives them at the 4 ns shift period. Their paths
# keep that period as a bound in this mode, into either clock's registers, so that scan_in stays an input
# timed against a clock and each chain that starts in fab_clk keeps a crossing bound.
set_max_delay 4000.0 -from [get_ports {scan_in[*]}] -to [get_clocks tex_clk]
set_max_delay -ignore_clock_latency 4000.0 -from [get_ports {scan_in[*]}] -to [get_clocks fab_clk]
# The same holds where a chain leaves a partition for the top's flops: the partition's last flop drives
# scan_out through its lockup latch, and the top's SI pin behind it is never selected in this mode.
set_max_delay 4000.0 -through [get_pins {u_part*/scan_out[*]}] -to [get_clocks tex_clk]
