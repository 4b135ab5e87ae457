# Partition views for the top and the hand-off

source flow/pcf_part/setup.tcl

read_db $level_dir/$::env(VIEW_SOURCE).odb
wire_values
write_views $::env(VIEW_SOURCE) $::env(VIEW_DIR)
