# Threshold recovery after the last repair
#
# The repairs after the tree and on routed wires pick SLVT cells, which leak
# most. Each round swaps every SLVT cell whose worst setup slack exceeds the
# round's threshold to its LVT twin, which has the same layout but for the
# implant, so no wire changes. A swapped cell that leaves a path through it
# under the margin is swapped back. Clock-tree cells keep their flavour, so
# that the trees' insertion delays stay as balanced.

proc worst_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [get_full_name_of_iterm $iterm]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc get_full_name_of_iterm {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc slvt_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![on_clock_net $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc recover_lvt {margin thresholds} {
  set db [ord::get_db]
  set before [llength [slvt_cells]]
  set kept 0
  foreach threshold $thresholds {
    set round {}
    foreach inst [slvt_cells] {
      set name [[$inst getMaster] getName]
      set lvt [$db findMaster "[string range $name 0 end-2]L"]
      if {$lvt eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      if {[worst_setup_slack $inst] > $threshold} {
        lappend round [list $inst [$inst getMaster]]
        $inst swapMaster $lvt
      }
    }
    set back {}
    foreach swap $round {
      if {[worst_setup_slack [lindex $swap 0]] < $margin} {
        lappend back $swap
      }
    }
    foreach swap $back {
      lassign $swap inst master
      $inst swapMaster $master
    }
    set undone [llength $back]
    set kept [expr {$kept + [llength $round] - $undone}]
    puts [format "threshold recovery above %.0f: %d cells to LVT, %d taken back" \
      $threshold [llength $round] $undone]
  }
  puts [format "threshold recovery: %d of %d SLVT cells now LVT" $kept $before]
}

# Setup touch-up after the recovery
#
# Where an end still has less setup slack than the margin, which sign-off
# can read a little worse than the flow, cells on its worst path move one
# flavour faster (RVT to LVT, LVT to SLVT) while their fast-corner hold slack
# stays above the hold margin. Port paths padded for hold reach the margin so.
proc worst_hold_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [get_full_name_of_iterm $iterm]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
    }
  }
  return NULL
}

proc speed_up_paths {setup_margin hold_margin rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set swapped 0
    set undone 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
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
    puts [format "setup touch-up round %d: %d ends under %.1f, %d cells faster, %d taken back" \
      $round [llength $paths] $setup_margin $swapped $undone]
    if {$swapped == 0} {
      break
    }
  }
}
