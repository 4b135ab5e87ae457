# Derates, drivers, loads and port budgets, shared by the mode files

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The cache, tag and reorder-buffer macros have a typical view only, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
# The view file sets port_driver empty, because a view would count the driver into every arc.
if {![info exists port_driver]} {
    set port_driver BUFx2_ASAP7_75t_R
}
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 6 [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*] l2_rsp_ready}]

# Port budgets, as shares of each port's clock period from the mean clock arrival
source /opt/signoff/sdc.tcl
set tex [at_mean_arrival tex_clk]
set fab [at_mean_arrival fab_clk]
set jtag [at_mean_arrival tck]

# Requests
set_input_delay {*}$tex -max [expr {0.35 * $tex_period}] [get_ports {req_valid req_quad[*]}]
set_input_delay {*}$tex -min 0 [get_ports {req_valid req_quad[*]}]
set_output_delay {*}$tex -max [expr {0.35 * $tex_period}] [get_ports req_ready]
set_output_delay {*}$tex -min 0 [get_ports req_ready]

# Results
set_input_delay {*}$tex -max [expr {0.40 * $tex_period}] [get_ports res_ready]
set_input_delay {*}$tex -min 0 [get_ports res_ready]
set_output_delay {*}$tex -max [expr {0.40 * $tex_period}] [get_ports {res_valid res_data[*]}]
set_output_delay {*}$tex -min 0 [get_ports {res_valid res_data[*]}]

# L2 requests and returns
set l2_inputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id[*] l2_rsp_data[*] l2_rsp_error l2_rsp_last}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*] l2_rsp_ready}]
set_input_delay {*}$tex -max [expr {0.55 * $tex_period}] $l2_inputs
set_input_delay {*}$tex -min 0 $l2_inputs
set_output_delay {*}$tex -max [expr {0.55 * $tex_period}] $l2_outputs
set_output_delay {*}$tex -min 0 $l2_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -max [expr {0.50 * $fab_period}] $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max [expr {0.50 * $fab_period}] $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# Resets
# tex_rst_n and fab_rst_n change only just after an edge of their own clock, as any input does, and each
# is registered before it reaches its synchronizer and the handshakes' reset gates.
set_input_delay {*}$tex -max [expr {0.20 * $tex_period}] [get_ports tex_rst_n]
set_input_delay {*}$tex -min 0 [get_ports tex_rst_n]
set_input_delay {*}$fab -max [expr {0.20 * $fab_period}] [get_ports fab_rst_n]
set_input_delay {*}$fab -min 0 [get_ports fab_rst_n]

# TAP
# tap_tdo and tap_tdo_en leave on the falling edge of tck and are taken by the next device on the rising one.
set_input_delay {*}$jtag -max [expr {0.45 * $tck_period}] [get_ports {tap_tdi tap_tms}]
set_input_delay {*}$jtag -min 0 [get_ports {tap_tdi tap_tms}]
set_output_delay {*}$jtag -max [expr {0.45 * $tck_period}] [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$jtag -min 0 [get_ports {tap_tdo tap_tdo_en}]

# Scan
# Each scan input is timed against the clock of its chain's first register. Chain 52 starts with the
# fab_clk registers of the AHB-Lite slave; every other chain starts on tex_clk.
set fab_chain_inputs [get_ports {scan_in[52]}]
set tex_chain_inputs [get_ports scan_en]
for {set chain 0} {$chain < 56} {incr chain} {
    if {$chain != 52} {
        set tex_chain_inputs [concat $tex_chain_inputs [get_ports "scan_in\[$chain\]"]]
    }
}
set_input_delay {*}$tex -max [expr {0.45 * $tex_period}] $tex_chain_inputs
set_input_delay {*}$tex -min 0 $tex_chain_inputs
set_input_delay {*}$fab -max [expr {0.45 * $fab_period}] $fab_chain_inputs
set_input_delay {*}$fab -min 0 $fab_chain_inputs
# A chain can end in either functional domain. Outside shift mode, where the two clocks are unrelated,
# scan_out is timed against both, so that each last flop keeps a same-clock check.
set_output_delay {*}$tex -max [expr {0.45 * $tex_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$tex -min 0 [get_ports {scan_out[*]}]
if {$mode ne "shift"} {
    set_output_delay {*}$fab -max [expr {0.45 * $fab_period}] [get_ports {scan_out[*]}] -add_delay
    set_output_delay {*}$fab -min 0 [get_ports {scan_out[*]}] -add_delay
}
