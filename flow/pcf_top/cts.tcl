# Top clock tree and timing repair behind it

source flow/pcf_top/setup.tcl

read_db $level_dir/3_place.odb
wire_values
read_constraints 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each partition's clock pin stays a sink, balanced by the insertion delay
# that its timing model gives; the SRAMs hang on the register tree
set srams [concat [detach_macro_clocks fakeram* clk] \
  [detach_macro_clocks fakeregfile_64x64 wclk] [detach_macro_clocks fakeregfile_64x64 rclk]]
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
attach_macro_clocks $srams
flow_hook clock_balance

read_constraints 1
estimate_parasitics -placement

# fab_clk root delay
#
# In the shift mode the tester runs fab_clk and tex_clk in phase, so the
# register crossing's paths between them are timed as between related
# clocks. The fab_clk tree is about 450 ps shorter than the texture
# registers' at SS, which missed hold by up to 401 ps there (run 18). Tree
# buffers go in at the root until the fab_clk registers are clocked with the
# texture side of the crossing. Buffers slow down more than the long texture
# tree from FF to SS, so the two are matched on the mean of both corners
# (at SS alone they left 11 ps of hold misses at FF, run 19).
proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc arrival_gap {early_pins late_pins} {
  set gap 0.0
  foreach property {arrival_max_rise arrival_min_rise} {
    set gap [expr {$gap + [mean_arrival $late_pins $property] - [mean_arrival $early_pins $property]}]
  }
  return [expr {$gap / 2}]
}
set fab_pins [all_registers -clock fab_clk -clock_pins]
set crossing_pins {}
foreach pin [all_registers -clock tex_clk -clock_pins] {
  if {[string match {u_regs.*} [get_full_name $pin]]} {
    lappend crossing_pins $pin
  }
}
set fab_net [[[ord::get_db_block] findBTerm fab_clk] getNet]
set root [[lindex [$fab_net getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
set stages 0
while {[arrival_gap $fab_pins $crossing_pins] > 0} {
  if {$stages == 60} {
    error "fab_clk still early after $stages root stages"
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$fab_net getName] \
    -buffer_name clock_delay_fab -location [list [microns $root_x] [microns $root_y]]
  incr stages
  estimate_parasitics -placement
}
puts [format "fab_clk: %d root stages, %.1f ps after the crossing's texture registers at SS and %.1f ps at FF" \
  $stages [expr {[mean_arrival $fab_pins arrival_max_rise] - [mean_arrival $crossing_pins arrival_max_rise]}] \
  [expr {[mean_arrival $fab_pins arrival_min_rise] - [mean_arrival $crossing_pins arrival_min_rise]}]]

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
