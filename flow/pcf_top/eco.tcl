# Top final round: repair on extracted wires, fill, netlist, DEF and timing

source flow/pcf_top/setup.tcl

read_db $level_dir/5_route.odb
wire_values
read_constraints 1
read_sdc constraints/pcf_top/final_round.sdc
# The final round pads hold with buffers, not the HB delay cells, which
# on the L2 return pins cost about 2.7 ps at SS for each ps at FF (run
# record Runs 64 to 84)
set_dont_use {HB*_ASAP7_75t_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The L2 return registers take the SLVT flavour of their scan flop. The L2
# return pins reach them with no logic between, so their window is the port
# budget alone, and the SLVT flop's setup at SS is about 15 ps shorter for
# the same hold at FF (run record Runs 64 to 84). The flavours share one
# layout, so the routed wires stand.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match {u_cache.p_*} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} {
    $inst swapMaster [[ord::get_db] findMaster $fast]
  }
}

# Timing as routed, before the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_route.spef
read_spef $level_dir/5_route.spef
report_stage 5_route_extracted

# The L2 return paths lose their delay cells and are padded again for hold
# with SLVT buffers alone, which cost about 2 ps at SS for each ps at FF;
# the rest of the final round may use LVT and RVT again. The new cells and
# every net they touch are routed again. The partitions' clock pins take no
# delay: one clock buffer on u_part3's put its registers 39 to 42 ps after
# the top's at FF, against the 30 ps that the budgets allow (runs 119 and
# 121).
source flow/pcf_top/skew.tcl
source flow/lib/recovery.tcl
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
strip_return_hold_cells {u_cache.p_*}
set tex_inputs [get_ports {req_valid req_quad[*] res_ready l2_req_ready l2_rsp_valid l2_rsp_id[*]
  l2_rsp_data[*] l2_rsp_error l2_rsp_last}]
strip_port_hold_cells $tex_inputs
global_route -start_incremental
# Delay cells that early repairs used as buffers on late paths become
# buffers, registers whose outputs are late while their inputs have slack
# launch one clock buffer earlier (run record Runs 85 to 91), and registers
# whose inputs are late while their outputs have slack capture one buffer
# later. The port registers keep their clocks.
set widened [delay_cells_to_buffers $touchup_setup_margin [expr {$eco_hold_margin + 30}]]
set wide [dict create]
foreach inst $widened {
  dict set wide [$inst getName] 1
}
set ports [port_registers]
set widened [concat $widened [speed_up_port_clocks $ports 28.0 25.0]]
# A partition whose inputs are short takes its clock a little later, up to
# 4 ps at SS, from another drive of its own leaf buffer
set widened [concat $widened [balance_partition_clocks $touchup_setup_margin 4.0]]
foreach inst $widened {
  dict set wide [$inst getName] 1
}
set early_nets [launch_earlier $touchup_setup_margin $eco_hold_margin 6 $ports]
set delays [capture_later $touchup_setup_margin $eco_hold_margin 15.0 BUFx2_ASAP7_75t_L $ports]
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}
set_dont_use {HB*_ASAP7_75t_*}
# Only the new cells move: the others stay where they were routed
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $wide [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set clock_cells {}
foreach inst $delays {
  lappend clock_cells [$block findInst [get_full_name $inst]]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
set nets [concat [return_path_nets {u_cache.p_*}] $early_nets]
foreach db_inst [concat $new_cells $widened] {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
# The capture buffers belong to the clock tree from now on
foreach db_inst $clock_cells {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setSigType CLOCK
    }
  }
  $db_inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$db_inst getName]]
}
puts "final round: [llength $new_cells] new cells, [llength [lsort -unique $nets]] nets routed again"
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_route.spef
read_spef $level_dir/5_route.spef
report_stage 5_route_skewed

# The hook reroutes what it changes, at the slow and fast corners together
set ::setup_margin $eco_setup_margin
set ::hold_margin $eco_hold_margin
flow_hook routed_repair_top

# SLVT cells back to LVT where setup slack allows, on freshly extracted wires
source flow/lib/recovery.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
recover_lvt $eco_setup_margin {150 100 60 40 25 15}
speed_up_paths $touchup_setup_margin $eco_hold_margin 3
# The result, request-ready and L2 outputs keep 55 ps in hand for the whole
# block's reference register, which flat timing of run 88 read up to 52 ps
# later than the flow's; where faster flavours leave an output short, its
# gates take larger drives, and only they move and are routed again (run
# record Runs 92 to 99). req_ready and l2_rsp_ready joined them once the
# texture reset's gates put them on paths across the die (run 123).
set outputs [get_ports {res_valid res_data[*] req_ready l2_req_valid l2_req_addr[*] l2_req_id[*] l2_rsp_ready}]
speed_up_outputs $outputs 55 $eco_hold_margin 3
set grown [size_up_outputs $outputs 55 $eco_hold_margin $touchup_setup_margin]
# The texture clock's inputs keep 20 ps in hand, by faster flavours and
# then larger drives, with 5 ps of hold above the mode files (the final
# round's file asks 8 more): sign-off's reference register for their
# budgets was clocked about 9 ps after the flow's on run 100, and sign-off
# read the request and L2 inputs up to 7.6 ps short where the flow read
# them met (run record Runs 100 to 113)
speed_up_inputs $tex_inputs 20 [expr {$eco_hold_margin - 8}] 3
set grown [concat $grown [size_up_inputs $tex_inputs 20 [expr {$eco_hold_margin - 8}] $touchup_setup_margin]]
# The paths into the partitions that the flow reads under 3 ps take larger
# drives too (sign-off read the fill bus into u_part3 0.9 ps worse than the
# flow, runs 143 and 146), and so do those to any other endpoint still short
set grown [concat $grown [size_up_port_paths -to [get_pins {u_part*/fill_data[*] u_part*/cmd_data[*]
  u_part*/cmd_valid u_part*/mbist_cmd[*]}] 3.0 $eco_hold_margin $touchup_setup_margin]]
set short [lsort -unique [lmap path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100] {
  get_full_name [get_property $path endpoint]}]]
if {[llength $short] > 0} {
  set grown [concat $grown [size_up_port_paths -to [get_pins $short] 0.0 $eco_hold_margin $touchup_setup_margin]]
}
if {[llength $grown] > 0} {
  global_route -start_incremental
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $grown {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $grown {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route
}

# The L2 return paths give back hold padding that sign-off does not need,
# where the flow reads less setup slack than sign-off's reference register
# leaves them (run record Runs 100 to 113). Then every texture-clock input
# path still under 2 ps against the final round's file takes a buffer where
# it leaves the touch-up's setup margin, since sign-off read four L2 return
# paths 6.8 ps worse than the flow (run 138); the trim stops at the same
# 2 ps. Only the new
# cells move, and only the joined and new nets are routed again.
global_route -start_incremental
set trimmed [trim_return_hold {u_cache.p_*} 20.0 0.0 0.0 -2.0 2]
set pads [pad_input_hold $tex_inputs 2.0 $touchup_setup_margin BUFx2_ASAP7_75t_SL 2]
set pads [concat $pads [buffer_block_outputs BUFx6f_ASAP7_75t_L]]
if {[llength $pads] > 0} {
  set moving [dict create]
  foreach inst $pads {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $pads {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend trimmed $net
      }
    }
  }
}
foreach net [lsort -unique $trimmed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route

filler_placement [fill_cells]
global_connect
check_placement -verbose
file delete -force $level_dir/reports/6_final_drc.rpt
drt::check_drc -output_file $level_dir/reports/6_final_drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage 6_final 1
write_verilog $level_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef
report_stage 6_final
write_gate 6_final {unconstrained macros supplies routes setup hold}
