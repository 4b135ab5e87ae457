# Partition placement: global placement, scan chains, repair, legal placement

source flow/pcf_part/setup.tcl

read_db $level_dir/2_floorplan.odb
wire_values
read_constraints 0
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

source flow/pcf_part/scan.tcl

# A buffer on every port that switches, the scan ports included, so that no
# port meets logic directly
buffer_ports -inputs -outputs

# Setup repair rebuffered an input's net and left logic on the port itself
# (cmd_data[145], run 117), so each port's net keeps its one buffer from here
set kept 0
foreach port_term [[ord::get_db_block] getBTerms] {
  set port_net [$port_term getNet]
  if {$port_net ne "NULL" && [$port_net getSigType] eq "SIGNAL" && [llength [$port_net getITerms]] == 1} {
    set_dont_touch [get_nets [$port_net getName]]
    incr kept
  }
}
puts "port nets kept: $kept"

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
