# Partition final round: repair on extracted wires, fill, netlist, DEF and timing

source flow/pcf_part/setup.tcl

read_db $level_dir/5_route.odb
wire_values
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing as routed, before the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_route.spef
read_spef $level_dir/5_route.spef
report_stage 5_route_extracted

# The hook reroutes what it changes, at the slow and fast corners together
set ::setup_margin $eco_setup_margin
set ::hold_margin $eco_hold_margin
flow_hook routed_repair

# SLVT cells back to LVT where setup slack allows, on freshly extracted wires
source flow/lib/recovery.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
recover_lvt $eco_setup_margin {150 100 60 40 25 15}
speed_up_paths $touchup_setup_margin $eco_hold_margin 3

filler_placement [fill_cells]
global_connect
check_placement -verbose
file delete -force $level_dir/reports/6_final_drc.rpt
drt::check_drc -output_file $level_dir/reports/6_final_drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage 6_final 1
write_verilog $level_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef
report_stage 6_final
write_gate 6_final {unconstrained macros supplies routes setup hold}
