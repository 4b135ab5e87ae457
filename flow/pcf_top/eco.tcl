# Top final round: fill, netlist, DEF, and timing on extracted wires

source flow/pcf_top/setup.tcl

read_db $level_dir/5_route.odb
wire_values
read_constraints 1

filler_placement [fill_cells]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage 6_final 1
write_verilog $level_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
report_stage 6_final
write_gate 6_final {unconstrained macros supplies routes setup hold}
