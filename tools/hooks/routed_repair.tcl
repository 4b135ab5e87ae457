# Repair on extracted wires of the routed design, by the layout tool's own
# command, which reroutes and extracts again after each round and undoes a
# round that makes timing worse
repair_routed_timing -rounds 4 -more_rounds \
  -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
