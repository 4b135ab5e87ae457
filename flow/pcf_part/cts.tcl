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

# The top's tree and port budgets are balanced to the insertion delay that
# this partition's view gives. A buffer beside the clock pin, ahead of the
# tree's root, keeps that delay where the smaller cells of the partition's
# netlist left the tree about 16 ps shorter at SS; with the shorter tree the
# top's global route began 103.8 ps short, against 25.3 ps with the buffer
# (run record "The partition's small cells").
set clock_box [[[ord::get_db_block] findBTerm tex_clk] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -net [get_nets tex_clk] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clkroot \
  -location [list [expr {double([$clock_box xCenter]) / $dbu}] 2.0]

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
