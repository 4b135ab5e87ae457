# Partition routing: global route, repair on its wires, detailed route

source flow/pcf_part/setup.tcl

read_db $level_dir/4_cts.odb
wire_values
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -verbose -congestion_report_file $level_dir/reports/5_route_congestion.rpt

# Repair on global-route wires, then legalize and mend the touched routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_route

detailed_route -output_drc $level_dir/reports/5_route_drc.rpt -verbose 1
global_connect
save_stage 5_route
estimate_parasitics -global_routing
write_gate 5_route {setup hold} 1
