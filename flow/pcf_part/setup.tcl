# Partition settings, read by every stage

source flow/lib/platform.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl

set level pcf_part
set level_dir build/pcf_part
file mkdir $level_dir/reports
set_thread_count $::env(THREADS)

read_corner_views $part_macros
set_dont_use [dont_use_cells pcf_part]

# Routing: signals on M2 to M6, the grid on M1, M2, M5 and M6
set signal_layers M2-M6
set clock_layers M4-M6

# Place and route settings by stage
set place_density 0.68
set cts_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 30
set hold_margin 10
set eco_setup_margin 5
set eco_hold_margin 5
# Sign-off picks its own reference register for the port budgets, which on
# run 33's partition was clocked 8 ps after the flow's, so the touch-up after
# the threshold recovery keeps more in hand than the repair
set touchup_setup_margin 12

# Scan: flip-flops left out of the chains (synchronizers)
set scan_chains 13
set scan_exclude {*_sync.meta* *_sync.q*}

