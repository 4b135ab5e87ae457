# Top views for the hand-off

source flow/pcf_top/setup.tcl

read_db $level_dir/$::env(VIEW_SOURCE).odb
wire_values
write_views $::env(VIEW_SOURCE) $::env(VIEW_DIR)
