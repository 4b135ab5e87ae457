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
