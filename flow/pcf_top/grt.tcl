# Top global route, and repair on its wires

source flow/pcf_top/setup.tcl

read_db $level_dir/4_cts.odb
wire_values
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# The hub strip carries the buses between the partitions, the cache and the
# pins. With the full capacity given, global routing filled 4.4% of the die
# beyond what the detailed router can take, which began with 40,000
# violations and took 30 minutes. These reserves bring that to 0.3% and the
# detailed route to 2 minutes.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# Overflow stops the stage here
global_route -verbose -congestion_report_file $level_dir/reports/5_1_grt_congestion.rpt

# Repair on global-route wires, then legalize and mend the touched routes.
# The tree stays as it was built: evened out again on these wires, it left
# the L2 return registers 46 ps after the registers' mean once routed, where
# the tree as built leaves them within 20 ps (runs 119 and 121).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_connect
report_stage 5_1_grt
write_gate 5_1_grt {unconstrained macros supplies setup hold}
save_stage 5_1_grt 1
