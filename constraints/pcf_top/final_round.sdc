# Final round of the flow only: hold of the tex_clk input ports with more in hand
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
