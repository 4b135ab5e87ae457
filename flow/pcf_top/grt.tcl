# Top global route, and repair on its wires

source flow/pcf_top/setup.tcl

read_db $level_dir/4_cts.odb
wire_values
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Overflow stops the stage here
global_route -verbose -congestion_report_file $level_dir/reports/5_1_grt_congestion.rpt

# Repair on global-route wires, then legalize and mend the touched routes.
# The trunks to far sinks are slower on these wires than placement
# estimated, so the tree is evened out again first.
estimate_parasitics -global_routing
global_route -start_incremental
flow_hook clock_balance
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_connect
report_stage 5_1_grt
write_gate 5_1_grt {unconstrained macros supplies setup hold}
save_stage 5_1_grt 1
