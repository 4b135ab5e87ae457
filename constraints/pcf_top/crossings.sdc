# Clock-domain crossings and asynchronous inputs

# TAP reset
# trst_n is asserted asynchronously and reaches only the TAP. Its bound is one tck period, so that assertion
# lands everywhere within a cycle.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]

# tck and tex_clk
# The MBIST mode and start bits reach tex_clk through synchronizers, and done returns to tck through one.
# The status word is held while done is high. Every path between the clocks is bounded by one texture
# period, so that no bit of a held word lags its qualifier by a cycle, and hold is not checked because
# the clocks are unrelated.
set_max_delay -ignore_clock_latency $tex_period -from [get_clocks tck] -to [get_clocks tex_clk]
set_max_delay -ignore_clock_latency $tex_period -from [get_clocks tex_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks tex_clk]
set_false_path -hold -from [get_clocks tex_clk] -to [get_clocks tck]

# fab_clk and tex_clk
if {$mode ne "shift"} {
    # The register crossing is a four-phase request and acknowledge through synchronizers, with the address,
    # write data and read data held while they cross. Every path between the clocks is bounded by one
    # texture period, the shorter one, so that a held word settles before its synchronized qualifier is
    # seen, and hold is not checked because the clocks are unrelated.
    set_max_delay -ignore_clock_latency $tex_period -from [get_clocks fab_clk] -to [get_clocks tex_clk]
    set_max_delay -ignore_clock_latency $tex_period -from [get_clocks tex_clk] -to [get_clocks fab_clk]
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks tex_clk]
    set_false_path -hold -from [get_clocks tex_clk] -to [get_clocks fab_clk]
} else {
    # While shifting, the tester runs both roots in phase and every chain hop between them passes a lockup
    # latch, so those hops (SI pins and the latch) are timed as between related clocks. The crossing's
    # functional paths keep their asynchronous bound: the synchronizers still sample the other domain, and
    # the held address, write data and read data reach D pins, which no scan flop captures while scan_en
    # is high.
    set_max_delay -ignore_clock_latency $tex_period -from [get_clocks fab_clk] -to $fab_to_tex_data
    set_max_delay -ignore_clock_latency $tex_period -from [get_clocks tex_clk] -to $tex_to_fab_data
    set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_tex_data
    set_false_path -hold -from [get_clocks tex_clk] -to $tex_to_fab_data
}
