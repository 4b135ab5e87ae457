# Top placement: global placement, scan chains, repair, legal placement

source flow/pcf_top/setup.tcl

read_db $level_dir/2_floorplan.odb
wire_values
read_constraints 0
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

source flow/pcf_top/scan.tcl

# A buffer on every port that switches, the scan ports included, so that no
# port meets logic directly
buffer_ports -inputs -outputs

# The repairs later took trst_n's input buffer out and drove the TAP's
# resets from the port again (run 18), so the port's net is kept as it is
# from here, with a buffer of its own if buffer_ports gave it none
foreach port {trst_n} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$port_net getName] -buffer_name port_buffer_$port
    puts "input buffer on $port"
  }
  set_dont_touch [get_nets [$port_net getName]]
}

# Repair on placement wires; the new scan nets get their buffers here too
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density $place_density
detailed_placement

# Setup repair on placement wires, so that the placement is judged with the
# sizes it will have
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage 3_place
write_gate 3_place {unconstrained macros supplies setup}

# Congestion as the global router sees it
global_route -verbose -congestion_report_file $level_dir/reports/3_place_congestion.rpt -allow_congestion
save_stage 3_place 1
