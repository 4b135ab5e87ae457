# Final round of the flow only: the tex_clk inputs' hold with more in hand, and the chain hops at the texture period
#
# Sign-off reads the hold of the top's input pins about 10 ps worse than the flow does: on runs 52 and 55
# the flow read the L2 return pins at +3.8 and +2.6 ps, and sign-off runs 54 and 56 at -5.6 and -7.2 ps
# at FF. The final round therefore repairs the hold of these inputs as if they could change 8 ps before
# the clock's mean arrival; their setup stays as in the mode files. With 12 ps (run 57) sign-off read
# +1.7 ps of hold and -28.0 ps of setup on the L2 return pins; with 8 ps, on SLVT return registers padded
# with SLVT buffers, +1.4 and no setup miss on them (run 82, run record Runs 64 to 84).
source /opt/signoff/sdc.tcl
set tex [at_mean_arrival tex_clk]
set_input_delay {*}$tex -min -8 [get_ports {req_valid req_quad[*] res_ready l2_req_ready l2_rsp_valid l2_rsp_id[*] l2_rsp_data[*] l2_rsp_error l2_rsp_last}]

# The functional and MBIST modes time the chain hops between the top's own flops at the texture period,
# which the earlier stages bound by the shift period alone; the final round repairs them against it (a
# hop into u_cache.fill_data[178] read -13.4 ps in the functional mode on run 126). Hops from the
# partitions' scan_out pins keep the shift period, as those modes give them.
set top_hops [get_pins -quiet */SI]
if {[llength $top_hops] > 0} {
    set_max_delay $tex_period -to $top_hops
    set_max_delay 4000.0 -through [get_pins {u_part*/scan_out[*]}] -to $top_hops
}
