# Repair on extracted wires of the routed design, by the layout tool's own
# command; at the top, a narrow miss also gets its late nets shortened and
# its late registers' clocks moved, with the top's cell area priced low
set_opt_config -area_per_period 20
repair_routed_timing -rounds 4 -more_rounds -all_gains \
  -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
