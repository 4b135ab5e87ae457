# Derates, drivers, loads and port budgets, shared by the mode files

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The depth banks have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Drivers and loads
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every port is registered at the pin, so a boundary path runs from register to register through the
# top's wiring. The top takes 55% of the period, which covers 310 um of fill bus with 101 ps to spare,
# and we keep 45%. The hold bounds allow 30 ps of residual skew between the top's registers and ours.
source /opt/signoff/sdc.tcl
set tex [at_mean_arrival tex_clk]
set outside [expr {0.55 * $tex_period}]
set input_hold 0
set output_hold -45

# Commands
set_input_delay {*}$tex -max $outside [get_ports {tex_rst_n cmd_valid cmd_data[*]}]
set_input_delay {*}$tex -min $input_hold [get_ports {tex_rst_n cmd_valid cmd_data[*]}]
set_output_delay {*}$tex -max $outside [get_ports cmd_ready]
set_output_delay {*}$tex -min $output_hold [get_ports cmd_ready]

# Tile window requests
set_input_delay {*}$tex -max $outside [get_ports win_ready]
set_input_delay {*}$tex -min $input_hold [get_ports win_ready]
set_output_delay {*}$tex -max $outside [get_ports {win_valid win_tile[*]}]
set_output_delay {*}$tex -min $output_hold [get_ports {win_valid win_tile[*]}]

# Fill sectors
set fill_inputs [get_ports {fill_valid fill_sector[*] fill_data[*] fill_error fill_last}]
set_input_delay {*}$tex -max $outside $fill_inputs
set_input_delay {*}$tex -min $input_hold $fill_inputs

# Results
set cov_outputs [get_ports {cov_valid cov_slot[*] cov_data[*] cov_status[*] cov_replay cov_probes[*]}]
set_input_delay {*}$tex -max $outside [get_ports cov_ready]
set_input_delay {*}$tex -min $input_hold [get_ports cov_ready]
set_output_delay {*}$tex -max $outside $cov_outputs
set_output_delay {*}$tex -min $output_hold $cov_outputs

# MBIST
set_input_delay {*}$tex -max $outside [get_ports {mbist_cmd[*]}]
set_input_delay {*}$tex -min $input_hold [get_ports {mbist_cmd[*]}]
set_output_delay {*}$tex -max $outside [get_ports {mbist_fail[*]}]
set_output_delay {*}$tex -min $output_hold [get_ports {mbist_fail[*]}]

# Scan
set_input_delay {*}$tex -max $outside [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tex -min $input_hold [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$tex -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$tex -min $output_hold [get_ports {scan_out[*]}]
