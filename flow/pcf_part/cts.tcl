# Partition clock tree and timing repair behind it

source flow/pcf_part/setup.tcl

read_db $level_dir/3_place.odb
wire_values
read_constraints 0
set_routing_layers -signal $signal_layers -clock $clock_layers

set srams [detach_macro_clocks fakeram7_256x32 clk]
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
attach_macro_clocks $srams
flow_hook clock_balance

read_constraints 1
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage 4_cts
write_gate 4_cts {unconstrained macros supplies setup hold}
report_clock_skew > $level_dir/reports/4_cts_skew.txt
save_stage 4_cts 1
