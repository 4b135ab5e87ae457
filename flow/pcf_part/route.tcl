# Partition detailed route

source flow/pcf_part/setup.tcl

read_db $level_dir/5_1_grt.odb
wire_values
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $level_dir/reports/5_route_drc.rpt -verbose 1
global_connect
save_stage 5_route

estimate_parasitics -global_routing
report_stage 5_route
write_gate 5_route {unconstrained macros supplies routes setup hold}
