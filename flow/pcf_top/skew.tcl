# Clock and drive adjustments of the top's final round

# The top's registers on paths from or to a texture-clock port, by name
proc port_registers {} {
  set inputs [get_ports {tex_rst_n req_valid req_quad[*] res_ready l2_req_ready l2_rsp_valid l2_rsp_id[*]
    l2_rsp_data[*] l2_rsp_error l2_rsp_last}]
  set outputs [get_ports {req_ready res_valid res_data[*] l2_req_valid l2_req_addr[*] l2_req_id[*] l2_rsp_ready}]
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  puts "port_registers: [dict size $names]"
  return $names
}

# Port registers' clocks against the registers' mean
#
# The port budgets count from the registers' mean clock arrival, and
# sign-off holds every port register within 5% of the period of it, with
# the mean about 9 ps later than the flow reads it (run 100). Where port
# registers are clocked more than late_ps after the mean, the tree's buffers
# on the way to them, from the leaf up, take a larger drive of their own
# flavour (the smallest of up to three sizes up that brings the latest port
# register within late_ps, or else the one that brings it earliest), until
# the latest is within late_ps, and never so that a port register comes
# more than early_ps before the mean. Port registers clocked late give the
# L2 return paths their setup, so they move no further than that. The
# caller legalises the buffers that grew and routes their nets again.
# Returns them.
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock tex_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64 pcf_part}} {
      continue
    }
    dict set arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc port_clock_spread {ports} {
  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late -1e30
  set early 1e30
  foreach name $ports {
    if {[dict exists $arrivals $name]} {
      set offset [expr {[dict get $arrivals $name] - $mean}]
      set late [expr {max($late, $offset)}]
      set early [expr {min($early, $offset)}]
    }
  }
  return [list $late $early $mean $arrivals]
}

proc speed_up_port_clocks {ports late_ps early_ps} {
  set ladder [drive_ladder]
  set names [lmap name [dict keys $ports] {string map {\\ ""} $name}]
  lassign [port_clock_spread $names] late early mean arrivals
  puts [format "speed_up_port_clocks: port registers %+.1f to %+.1f ps about the mean" $late $early]
  # The tree's buffers on the way to each late register, from its leaf up
  set buffers {}
  foreach name $names {
    if {![dict exists $arrivals $name] || [dict get $arrivals $name] - $mean <= $late_ps} {
      continue
    }
    set pin [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    while {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getFirstOutput] ne "NULL"} {
      set driver [[[$pin getNet] getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      if {$driver ni $buffers} {
        lappend buffers $driver
      }
      set pin [$driver findITerm A]
    }
  }
  set grown {}
  foreach buffer $buffers {
    set key [drive_size [[$buffer getMaster] getName]]
    if {$late <= $late_ps || $key eq ""} {
      continue
    }
    lassign $key family drive
    set original [$buffer getMaster]
    set best $original
    set tried 0
    # The smallest size that reaches the target, or else the one that gains most
    foreach candidate [dict get $ladder $family] {
      lassign $candidate size master
      if {$size <= $drive || $tried >= 3 || $late <= $late_ps} {
        continue
      }
      incr tried
      $buffer swapMaster $master
      lassign [port_clock_spread $names] now_late now_early
      if {$now_late < $late - 0.5 && $now_early >= -$early_ps} {
        set best $master
        set late $now_late
      }
    }
    $buffer swapMaster $best
    if {$best ne $original} {
      lappend grown $buffer
      puts [format "speed_up_port_clocks: %s %s to %s, latest port register %+.1f ps" [$buffer getName] \
        [$original getName] [$best getName] $late]
    }
  }
  lassign [port_clock_spread $names] late early
  puts [format "speed_up_port_clocks: %d clock buffers larger, port registers %+.1f to %+.1f ps" [llength $grown] \
    $late $early]
  return $grown
}

# Partitions' clock pins against their boundary paths
#
# Each partition's clock pin hangs on a leaf buffer of its own. Where the
# paths into a partition have less than setup_margin of setup slack, and
# less than the paths out of it, its leaf buffer takes another cell of its
# family, the one that brings the two nearest, so that the partition
# captures a little later and launches a little later. Only drives as
# strong or stronger are tried: a weaker one slows the clock's edge at the
# pin, and the partition's tree path grows with it (on run 164 a BUFx4f put
# the pin 4.1 ps later at SS and u_part3's registers 6.9 ps later at FF).
# The pin's clock moves by no more than max_ps at SS, which keeps the
# partitions' registers within the 30 ps of the top's that flat timing
# allows (u_part3 read +22.1 ps at FF on run 160, where the fill bus into it
# was the worst path). The caller legalises the buffers and routes their
# nets again. Returns the buffers that changed.
proc partition_boundary_slacks {name} {
  set in 1e30
  set out 1e30
  foreach pin [get_pins $name/*] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || [get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set in [expr {min($in, $slack)}]
    } elseif {[get_property $pin direction] eq "output"} {
      set out [expr {min($out, $slack)}]
    }
  }
  return [list $in $out]
}

proc balance_partition_clocks {setup_margin max_ps} {
  set ladder [drive_ladder]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set clock [$inst findITerm tex_clk]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL" ||
        [llength [[$clock getNet] getITerms]] != 2} {
      continue
    }
    set buffer [[[$clock getNet] getFirstOutput] getInst]
    set key [drive_size [[$buffer getMaster] getName]]
    if {![string match BUF* [[$buffer getMaster] getName]] || $key eq ""} {
      continue
    }
    lassign $key family drive
    lassign [partition_boundary_slacks $name] in out
    if {$in >= $setup_margin || $in >= $out} {
      puts [format "balance_partition_clocks: %s inputs %.1f, outputs %.1f ps; clock kept" $name $in $out]
      continue
    }
    set start [get_property [get_pins $name/tex_clk] arrival_max_rise]
    set original [$buffer getMaster]
    set best $original
    set best_in $in
    set best_out $out
    foreach candidate [dict get $ladder $family] {
      lassign $candidate size master
      if {$size < $drive || $master eq $original} {
        continue
      }
      $buffer swapMaster $master
      set moved [expr {[get_property [get_pins $name/tex_clk] arrival_max_rise] - $start}]
      lassign [partition_boundary_slacks $name] now_in now_out
      if {$moved >= 0.0 && $moved <= $max_ps && min($now_in, $now_out) > min($best_in, $best_out) + 0.5} {
        set best $master
        set best_in $now_in
        set best_out $now_out
      }
    }
    $buffer swapMaster $best
    set moved [expr {[get_property [get_pins $name/tex_clk] arrival_max_rise] - $start}]
    puts [format "balance_partition_clocks: %s inputs %.1f, outputs %.1f ps; %s %s to %s, clock %+.1f ps" \
      $name $best_in $best_out [$buffer getName] [$original getName] [$best getName] $moved]
    if {$best ne $original} {
      lappend changed $buffer
    }
  }
  return $changed
}

# The single-fanout buffers between each L2 return register's D pin and its
# port, from the register back; empty where a gate stands between
proc return_path_buffers {inst} {
  set found {}
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(HB|BUF)} $master] || [llength [$net getITerms]] != 2} {
      return {}
    }
    lappend found $cell
    set net [[$cell findITerm A] getNet]
  }
  return $found
}

# Hold delay cells come off the L2 return paths, so that the final round
# pads them again for the clock edges as they now stand, with the cells it
# is allowed. Returns the nets of those paths, whose wires must be routed
# again.
proc strip_return_hold_cells {pattern} {
  set block [ord::get_db_block]
  set registers {}
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend registers $inst
      foreach cell [return_path_buffers $inst] {
        if {[string match HB* [[$cell getMaster] getName]]} {
          lappend names [$cell getName]
        }
      }
    }
  }
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  set nets {}
  foreach inst $registers {
    set net [[$inst findITerm D] getNet]
    lappend nets $net
    foreach cell [return_path_buffers $inst] {
      lappend nets [[$cell findITerm A] getNet]
    }
  }
  puts "strip_return_hold_cells: [llength $names] hold cells removed on [llength $registers] paths"
  return $nets
}

# The nets of the L2 return paths, from each register's D pin to its port
proc return_path_nets {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend nets [[$inst findITerm D] getNet]
      foreach cell [return_path_buffers $inst] {
        lappend nets [[$cell findITerm A] getNet]
      }
    }
  }
  return $nets
}

# Useful skew at the launch: a top register whose outputs miss setup while
# its inputs have slack to spare moves from its leaf clock net to the net
# that drives the leaf buffer, so that it launches one buffer earlier. Its
# inputs lose what its outputs gain, and its outputs' hold loses the same:
# a register moves only where both stay above their margins after the step,
# the hold of the next register in its scan chain included, so that few
# move. At most max_per_net registers join one net, whose driver then
# carries them. The port registers in skip stay, because their clocks must
# stay near the registers' mean for the port budgets. Returns the clock nets
# that changed.
proc launch_earlier {setup_margin hold_margin max_per_net skip} {
  set block [ord::get_db_block]
  set joined [dict create]
  set changed {}
  set moved 0
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] ||
        [string match ICG* [[$inst getMaster] getName]] || [dict exists $skip [$inst getName]]} {
      continue
    }
    set leaf [$clk getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
      continue
    }
    set out [worst_setup_slack $inst]
    if {$out >= $setup_margin} {
      continue
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK"} {
      continue
    }
    set name [$inst getName]
    set step [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - \
      [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    set in 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $in} {
          set in $slack
        }
      }
    }
    set hold [worst_hold_slack $inst]
    if {$in - $step < $setup_margin || $out + $step > $in - $step || $hold - $step < $hold_margin} {
      continue
    }
    set key [$parent getName]
    if {[dict exists $joined $key] && [dict get $joined $key] >= $max_per_net} {
      continue
    }
    dict incr joined $key
    $clk disconnect
    $clk connect $parent
    lappend changed $leaf $parent
    incr moved
    puts [format "launch_earlier: %s by %.1f ps (outputs %.1f ps, inputs %.1f ps)" $name $step $out $in]
  }
  puts "launch_earlier: $moved registers moved to their leaf buffer's input net"
  return [lsort -unique $changed]
}

# Useful skew at the capture: a top register whose inputs miss setup while
# its outputs have slack to spare takes a clock buffer of its own in front
# of its clock pin, so that it captures about step_ps later. Its outputs
# lose what its inputs gain, and its inputs' hold loses the same: a register
# takes the buffer only where both stay above their margins after the step.
# The port registers in skip keep their clocks. Returns the new buffers.
proc capture_later {setup_margin hold_margin step_ps cell skip} {
  set block [ord::get_db_block]
  set inserted {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] ||
        [string match ICG* [[$inst getMaster] getName]] || [dict exists $skip [$inst getName]]} {
      continue
    }
    set in 1e30
    set hold 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        set input [get_pins $name/[[$iterm getMTerm] getName]]
        set slack [get_property $input slack_max]
        if {$slack ne "" && $slack < $in} {
          set in $slack
        }
        set slack [get_property $input slack_min]
        if {$slack ne "" && $slack < $hold} {
          set hold $slack
        }
      }
    }
    set out [worst_setup_slack $inst]
    if {$out - $step_ps < $setup_margin || $in + $step_ps > $out - $step_ps || $hold - $step_ps < $hold_margin} {
      continue
    }
    lassign [$clk getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    set index [llength $inserted]
    lappend inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name capture_delay_$index -net_name capture_delay_$index]
    puts [format "capture_later: %s (inputs %.1f ps, outputs %.1f ps, hold %.1f ps)" $name $in $out $hold]
  }
  puts "capture_later: [llength $inserted] registers capture later"
  return $inserted
}

# Delay cells that repair once used as buffers, where setup is short and
# hold has slack to spare, become buffers of the same flavour and drive.
# HB1xp67 is a site narrower than BUFx2, so the caller legalises them.
# Returns the swapped cells.
proc delay_cells_to_buffers {setup_margin hold_margin} {
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB([1-4])xp67_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
      continue
    }
    if {[on_clock_net $inst] || [$inst isDoNotTouch]} {
      continue
    }
    if {[worst_setup_slack $inst] >= $setup_margin || [worst_hold_slack $inst] < $hold_margin} {
      continue
    }
    set size [expr {$drive == 1 ? 2 : $drive}]
    $inst swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    lappend swapped $inst
  }
  puts "delay_cells_to_buffers: [llength $swapped] delay cells swapped to buffers"
  return $swapped
}

# Output ports against the whole block's clock
#
# The port budgets count from the mean clock arrival at the registers. The
# flow and sign-off take it over the top's registers and the partitions'
# views; over the whole block, with the partitions' own registers, the
# reference register lies inside a partition, on a branch of the tree that
# shares only its first five buffers with the top's registers, and the
# result and L2 request outputs read 39 to 52 ps worse (flat timing of run
# 88). After the threshold recovery, the cells on the eight worst paths to
# each of these ports that have less than the margin move one flavour
# faster while their fast-corner hold stays above the hold margin. The flavours share one
# layout, so no wire changes. Registers keep their flavour: their clock pins
# sit on the tree.
proc speed_up_outputs {ports setup_margin hold_margin rounds} {
  speed_up_port_paths -to $ports $setup_margin $hold_margin $rounds
}

# The same for the paths from input ports
proc speed_up_inputs {ports setup_margin hold_margin rounds} {
  speed_up_port_paths -from $ports $setup_margin $hold_margin $rounds
}

proc speed_up_port_paths {side ports setup_margin hold_margin rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths $side $ports -path_delay max -slack_max $setup_margin \
      -group_path_count [expr {8 * [llength $ports]}] -endpoint_path_count 8 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      break
    }
    set swapped 0
    set undone 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [on_clock_net $inst] || [$inst isDoNotTouch]} {
          continue
        }
        set faster [faster_master $inst]
        if {$faster eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        $inst swapMaster $faster
        if {[worst_hold_slack $inst] < $hold_margin} {
          $inst swapMaster $master
          incr undone
        } else {
          incr swapped
        }
      }
    }
    puts [format "port touch-up (%s) round %d: %d paths under %.1f, %d cells faster, %d taken back" \
      $side $round [llength $paths] $setup_margin $swapped $undone]
    if {$swapped == 0} {
      break
    }
  }
}

# Larger drives on the output paths that flavours cannot close
#
# Where an output's paths still have less than the margin once their
# cells are SLVT, their gates take a larger drive of their own function and
# flavour (up to three sizes up) where that raises the worst slack through
# them by at least a picosecond, keeps their fast-corner hold above the hold
# margin, and leaves no gate that drives them worse than before and under
# the floor. The caller legalises the cells that grew and routes their nets
# again. Returns the cells that changed.
proc drive_size {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_(R|L|SL)$} $name -> base size flavour]} {
    return {}
  }
  if {[string index $size 0] eq "p"} {
    set drive "0.[string range $size 1 end]"
  } else {
    set drive [string map {p .} $size]
  }
  return [list $base/$flavour $drive]
}

proc drive_ladder {} {
  set ladder [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set key [drive_size [$master getName]]
      if {$key ne ""} {
        dict lappend ladder [lindex $key 0] [list [lindex $key 1] $master]
      }
    }
  }
  dict for {key masters} $ladder {
    dict set ladder $key [lsort -real -index 0 $masters]
  }
  return $ladder
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
  return [lsort -unique $drivers]
}

proc size_up_outputs {ports setup_margin hold_margin floor} {
  return [size_up_port_paths -to $ports $setup_margin $hold_margin $floor]
}

# The same for the paths from input ports
proc size_up_inputs {ports setup_margin hold_margin floor} {
  return [size_up_port_paths -from $ports $setup_margin $hold_margin $floor]
}

proc size_up_port_paths {side ports setup_margin hold_margin floor} {
  set block [ord::get_db_block]
  set ladder [drive_ladder]
  set sized {}
  set paths [find_timing_paths $side $ports -path_delay max -slack_max $setup_margin \
    -group_path_count [expr {8 * [llength $ports]}] -endpoint_path_count 8 -unique_paths_to_endpoint]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [on_clock_net $inst] || [$inst isDoNotTouch] || $inst in $sized} {
        continue
      }
      set name [[$inst getMaster] getName]
      set key [drive_size $name]
      if {$key eq "" || [string match HB* $name]} {
        continue
      }
      lassign $key family drive
      set original [$inst getMaster]
      set best $original
      set best_slack [worst_setup_slack $inst]
      set drivers [input_drivers $inst]
      set before [dict create]
      foreach driver $drivers {
        dict set before $driver [worst_setup_slack $driver]
      }
      set tried 0
      foreach candidate [dict get $ladder $family] {
        lassign $candidate size master
        if {$size <= $drive || $tried >= 3} {
          continue
        }
        incr tried
        $inst swapMaster $master
        set slack [worst_setup_slack $inst]
        set fair [expr {[worst_hold_slack $inst] >= $hold_margin}]
        foreach driver $drivers {
          set after [worst_setup_slack $driver]
          if {$after < [dict get $before $driver] && $after < $floor} {
            set fair 0
          }
        }
        if {$fair && $slack > $best_slack + 1.0} {
          set best $master
          set best_slack $slack
        }
      }
      $inst swapMaster $best
      if {$best ne $original} {
        lappend sized $inst
        puts [format "size_up (%s): %s %s to %s (%.1f ps)" $side [$inst getName] $name [$best getName] $best_slack]
      }
    }
  }
  puts "size_up ($side): [llength $paths] paths under $setup_margin ps, [llength $sized] cells larger"
  return $sized
}

# L2 return paths against sign-off's reference register
#
# The final round pads the L2 return paths for hold 8 ps beyond the mode
# files (final_round.sdc). On run 100 sign-off, with its own extraction and
# its own reference register for the port budgets, read these paths 17.6
# ps worse in setup at SS and 7.4 ps better in hold at FF than the flow did
# against the mode files: -14.6 ps of setup on 182 endpoints and 16.7 ps of
# hold or more. Where a path has less than setup_ps of setup slack in the
# flow, the slowest of its hold buffers that its hold against the mode
# files can spare, ff_ps in hand above hold_ps, comes out, once per round:
# one there takes 8.6 to 15 ps at FF, and about twice that at SS. Returns
# the nets that the removals join, whose wires must be routed again.
proc trim_return_hold {pattern setup_ps hold_ps ff_ps extra_hold_ps rounds} {
  set block [ord::get_db_block]
  set nets {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [$inst findITerm D] eq "NULL"} {
        continue
      }
      set pin [get_pins [get_full_name_of_iterm [$inst findITerm D]]]
      set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
      if {$setup eq "" || $setup >= $setup_ps} {
        continue
      }
      set path [find_timing_paths -to $pin -path_delay min]
      set hold [get_property $path slack]
      if {$hold eq ""} {
        continue
      }
      # Each hold buffer's delay on the fast path, from the arrivals at its pins
      set arrival {}
      foreach point [get_property $path points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set best ""
      set best_ps 0.0
      foreach cell [return_path_buffers $inst] {
        set name [$cell getName]
        if {![string match hold* $name] || ![string match BUF* [[$cell getMaster] getName]] ||
            ![dict exists $arrival $name/A] || ![dict exists $arrival $name/Y]} {
          continue
        }
        set delay [expr {[dict get $arrival $name/Y] - [dict get $arrival $name/A]}]
        if {$hold + $extra_hold_ps - $delay - $ff_ps >= $hold_ps && $delay > $best_ps} {
          set best $cell
          set best_ps $delay
        }
      }
      if {$best ne ""} {
        lappend names [$best getName]
        lappend nets [[[$best findITerm A] getNet] getName] [[[$best findITerm Y] getNet] getName]
      }
    }
    puts "trim_return_hold: round $round, [llength $names] hold buffers out"
    if {![llength $names]} {
      break
    }
    remove_buffers {*}[get_cells $names]
  }
  set left {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend left $net
    }
  }
  return $left
}

# Hold cells that an earlier repair put on an input port's own net delay
# every path from that port, the setup-critical ones too (l2_req_ready into
# the L2 request clock gate, run 134). They come off where the chain of single
# loads from the port ends in a net with several loads, so that the final
# round's hold repair pads only the branches that need it. Returns the number
# of cells removed.
proc strip_port_hold_cells {ports} {
  set block [ord::get_db_block]
  set names {}
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set chain {}
    while {[llength [$net getITerms]] == 1} {
      set cell [[lindex [$net getITerms] 0] getInst]
      if {![regexp {(^|[./])hold\d+$} [$cell getName]] && ![string match HB* [[$cell getMaster] getName]]} {
        break
      }
      lappend chain [$cell getName]
      set out [$cell findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        set chain {}
        break
      }
      set net [$out getNet]
    }
    if {[llength $chain] > 0 && [llength [$net getITerms]] > 1} {
      set names [concat $names $chain]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  puts "strip_port_hold_cells: [llength $names] hold cells removed"
  return [llength $names]
}

# A finer hold step where a whole buffer costs too much setup: the cells on
# the register's fastest input path take a slower flavour of the same cell
# (SLVT to LVT, LVT to RVT), one at a time from the register back, which
# adds a few picoseconds at both corners with no change of layout, while
# the register keeps setup_ps of setup and until its hold reaches hold_ps;
# a cell that drives other paths keeps setup_ps on them too. On run 160 a
# BUFx2 took 17 to 22 ps of setup at SS from five L2 return paths that were
# 2.2 to 2.9 ps short of hold in the final round's file.
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

# Buffers and delay cells no wider than BUFx5, every flavour: the cells
# that a buffer on a short input path may become
proc small_path_buffers {} {
  set limit [[[ord::get_db] findMaster BUFx5_ASAP7_75t_L] getWidth]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(BUF|HB)[^_]*_ASAP7_75t_(R|L|SL)$} [$master getName]] && [$master getWidth] <= $limit} {
        lappend masters $master
      }
    }
  }
  return $masters
}

# The finer step: each cell of the register's fastest input path, from the
# register back, takes the master that brings the path's hold nearest
# hold_ps while the path, and every path through the cell and through the
# cells that drive it, keeps setup_ps of setup, and no hold through them
# falls under hold_ps that was not under it before. A gate may take its
# slower flavour only; a buffer or delay cell may take any cell of
# small_path_buffers, since one flavour step moved these paths by 2 to
# 3 ps at FF for 4 to 8 ps at SS, where the last ps of hold was wanted
# (run 170). Among equal gains the narrower cell wins. Returns the cells
# whose width changed, which the caller legalises and routes again.
proc slower_path_cells {inst pin hold_ps setup_ps} {
  set cells {}
  foreach point [lreverse [get_property [find_timing_paths -to $pin -path_delay min] points]] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    set cell [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    if {$cell ne $inst && $cell ni $cells && ![on_clock_net $cell] && ![$cell isDoNotTouch]} {
      lappend cells $cell
    }
  }
  set buffers [small_path_buffers]
  set resized {}
  foreach cell $cells {
    set hold [get_property [find_timing_paths -to $pin -path_delay min] slack]
    if {$hold >= $hold_ps} {
      break
    }
    set master [$cell getMaster]
    set candidates {}
    set slower [slower_master $cell]
    if {$slower ne "NULL"} {
      lappend candidates $slower
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      foreach candidate $buffers {
        if {$candidate ne $master && $candidate ni $candidates} {
          lappend candidates $candidate
        }
      }
    }
    set guarded [concat [list $cell] [input_drivers $cell]]
    set floors {}
    foreach other $guarded {
      lappend floors [expr {min([worst_setup_slack $other], $setup_ps)}] [expr {min([worst_hold_slack $other], $hold_ps)}]
    }
    set best $master
    set best_gain [expr {min($hold, $hold_ps)}]
    set best_width [$master getWidth]
    foreach candidate $candidates {
      $cell swapMaster $candidate
      set now_hold [get_property [find_timing_paths -to $pin -path_delay min] slack]
      set now_setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
      set ok [expr {$now_setup >= $setup_ps && $now_hold >= $hold + 0.3}]
      foreach other $guarded {setup_floor hold_floor} $floors {
        if {!$ok} {
          break
        }
        if {[worst_setup_slack $other] < $setup_floor || [worst_hold_slack $other] < $hold_floor} {
          set ok 0
        }
      }
      set gain [expr {min($now_hold, $hold_ps)}]
      set width [$candidate getWidth]
      if {$ok && ($gain > $best_gain + 0.05 || ($gain > $best_gain - 0.05 && $best ne $master && $width < $best_width))} {
        set best $candidate
        set best_gain $gain
        set best_width $width
      }
    }
    $cell swapMaster $best
    if {$best ne $master} {
      puts [format "pad_input_hold: %s takes %s on %s (hold %.1f, setup %.1f)" [$cell getName] \
        [$best getName] [get_full_name $pin] [get_property [find_timing_paths -to $pin -path_delay min] slack] \
        [get_property [find_timing_paths -to $pin -path_delay max] slack]]
      if {[$best getWidth] != [$master getWidth]} {
        lappend resized $cell
      }
    }
  }
  return $resized
}

# Hold padding on the input ports' own paths
#
# The final round reads the inputs' hold against the reference register it
# chose before its clock changes, and sign-off read four L2 return paths
# 6.8 ps worse than the flow's final figure (run 138), where the steps after
# the hold repair had left them near their floor. So each register that a
# texture-clock input reaches with less than hold_ps of hold, and with at
# least setup_ps of setup, takes one buffer in front of its data pin, which
# stays only if the setup slack is still setup_ps or more. Where it is not,
# the register tries its SLVT flavour, whose shorter setup time may make
# room, as on the L2 return registers, if its own outputs keep hold_ps of
# hold; where neither keeps the buffer, the path takes the finer step above.
# The caller legalises the buffers and the cells whose width the finer step
# changed, and routes their nets. Returns them.
proc pad_input_hold {ports hold_ps setup_ps cell rounds} {
  set block [ord::get_db_block]
  set added {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set count 0
    set undone 0
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell_of_pin [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell_of_pin]
      if {[[$inst getMaster] isBlock] || ![get_property $cell_of_pin is_sequential]} {
        continue
      }
      set hold [get_property [find_timing_paths -to $pin -path_delay min] slack]
      set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
      if {$hold eq "" || $setup eq "" || $hold >= $hold_ps || $setup < $setup_ps} {
        continue
      }
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set pad [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name hold]
      if {[catch {sta::sta_to_db_inst $pad} pad_inst]} {
        set pad_inst $pad
      }
      set name [$pad_inst getName]
      set after [get_property [find_timing_paths -to $pin -path_delay max] slack]
      set master [$inst getMaster]
      set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]]
      if {$after < $setup_ps && $fast ne "NULL" && $fast ne $master} {
        $inst swapMaster $fast
        set after [get_property [find_timing_paths -to $pin -path_delay max] slack]
        if {$after < $setup_ps || [worst_hold_slack $inst] < $hold_ps} {
          $inst swapMaster $master
          set after [get_property [find_timing_paths -to $pin -path_delay max] slack]
        } else {
          puts "pad_input_hold: [$inst getName] takes [$fast getName] to keep its buffer"
        }
      }
      if {$after < $setup_ps} {
        remove_buffers [get_cells $name]
        puts [format "pad_input_hold: %s keeps no buffer (hold %.1f, setup %.1f, with it %.1f)" \
          [get_full_name $pin] $hold $setup $after]
        incr undone
        foreach resized [slower_path_cells $inst $pin $hold_ps $setup_ps] {
          lappend added [$resized getName]
        }
      } else {
        lappend added $name
        incr count
      }
    }
    puts [format "pad_input_hold round %d: %d buffers, %d taken back" $round $count $undone]
    if {$count == 0} {
      break
    }
  }
  set pads {}
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend pads $inst
    }
  }
  return $pads
}

# Buffers at the partitions' output pins
#
# A partition output whose driver stands far inside the partition reaches
# its pin over a long wire, and the top's repairs leave the pin driving the
# whole top net: mbist_fail[9] and [11] of every partition rose in 350 to
# 460 ps at SS against the 320 ps limit (run 139). Each partition output pin
# over its slew limit now drives one buffer placed at the pin, which drives
# the rest of the net. The caller legalises the buffers and routes their
# nets. Returns the buffers.
proc buffer_block_outputs {cell} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set names {}
  foreach line [split $text "\n"] {
    set name [lindex $line 0]
    if {[regexp {^u_part[0-9]+/} $name] && $name ni $names} {
      lappend names $name
    }
  }
  set added {}
  foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [$block findITerm $name]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [[$iterm getNet] getName]
    set buffer [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] -buffer_name block_out]
    if {[catch {sta::sta_to_db_inst $buffer} buffer_inst]} {
      set buffer_inst $buffer
    }
    lappend added $buffer_inst
    puts "buffer_block_outputs: $name drives [$buffer_inst getName]"
  }
  return $added
}
