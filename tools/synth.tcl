# Synthesis of one level at the SS corner (gatesyn)

source flow/lib/platform.tcl

set top $::env(LEVEL)
set out $::env(LEVEL_DIR)
file mkdir $out/reports

set_thread_count $::env(THREADS)

# Libraries, the macros' last
read_liberty {*}[cell_liberty ss]
if {$top eq "pcf_part"} {
  read_liberty {*}[macro_liberty $part_macros]
  read_lef {*}[tech_lef] {*}[cell_lefs] {*}[macro_lefs $part_macros]
} else {
  read_liberty {*}[macro_liberty $top_macros]
  read_lef {*}[tech_lef] {*}[cell_lefs] {*}[macro_lefs $top_macros]
}
set_dont_use [dont_use_cells $top]

# The partition is a black box at the top, timed by its own view once that exists
set box_lib [expr {[info exists ::env(BOX_LIB)] ? $::env(BOX_LIB) : ""}]
if {$top eq "pcf_top"} {
  if {$box_lib ne "" && [file exists $box_lib]} {
    read_liberty $box_lib
  }
  read_rtl -blackbox pcf_part -top $top {*}[read_file_list $::env(FILE_LIST)]
} else {
  read_rtl -top $top {*}[read_file_list $::env(FILE_LIST)]
}

# Registers keep their names and polarity for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the registers' mean clock arrival, with which the
# tree at the level above lines up the ports. A zero latency keeps the
# estimate from charging its own tree to every port path.
foreach clock [all_clocks] {
  set_clock_latency 0 $clock
}

# SLVT is held to 28% of instances: at the default leakage price of 0.04 half
# of the cells came out SLVT, at 0.15 about one in seven.
set_layout_estimate -figures {leak_price 0.15}

# At the fixed period the partition counted as out of reach, and the clock was
# relaxed for every path (-226 ps by the estimate, 127,000 cells). With the
# period free at a trade-off of 3 the estimate reaches 660 ps for 136,600
# cells, which leaves layout about 5% of the period.
synthesize -stages $out/synth_stages -tradeoff 3
report_results > $out/reports/synth.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
write_netlist $out/synth.v
