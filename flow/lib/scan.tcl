# Scan insertion by database edits

# Swap every flip-flop on a functional clock for its scan twin, keeping its
# name and place. SE goes to scan_en now, SI is left open until the chains
# are stitched. Registers on other clocks (the TAP) and those that match an
# exclusion (synchronizers) stay as they are.
proc scan_swap {exclude clocks} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set roots [clock_roots $clocks]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
      continue
    }
    set name [$inst getName]
    set skip [expr {![dict exists $roots $name]}]
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend kept $name
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flip-flops swapped, [llength $kept] kept off the chains"
  foreach name $kept {
    puts "  off chain: $name"
  }
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Order cells along a snake over horizontal bands, west to east in even bands
# and back in odd ones, so that each hop of a chain is short. With columns
# the bands stand upright and run west to east.
proc snake_order {insts band {bands rows}} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$bands eq "columns"} {
      lassign [list $y $x] x y
    }
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Split a list into parts whose lengths differ by one at most
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $count / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A scan output port is driven by the chain alone: ties or buffers that the
# netlist put there are removed.
proc free_output_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        $iterm disconnect
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|HB)} $master]} {
        error "$port is driven by $master [$inst getName]"
      }
      foreach other [$inst getITerms] {
        $other disconnect
      }
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

# Lockup latch at the end of a chain: transparent while the clock of the last
# flip-flop is low, so the next register, on another tree, gets half a cycle
proc lockup_latch {name after vt} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect [output_net $after QN]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  $latch setLocation {*}[$after getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

# Thread a chain: input net, cells in order, then the net it ends on
proc thread_chain {input_net cells} {
  set previous $input_net
  foreach inst $cells {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      [$inst findITerm D] disconnect
      [$inst findITerm D] connect $previous
      set previous [output_net $inst Q]
    } else {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
  }
  return $previous
}

# A chain that ends on a register drives its port through a buffer, since
# the register's output also feeds its own logic
proc drive_port {inst port_net vt} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
  set buffer [odb::dbInst_create [ord::get_db_block] $master "scan_out_buf_[string map {[ _ ] {}} [$port_net getName]]"]
  [$buffer findITerm A] connect [output_net $inst QN]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

proc write_chain_file {path chains} {
  set handle [open $path w]
  set index 0
  foreach cells $chains {
    set flops [lmap inst $cells {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    puts $handle [format "chain %d length %d first %s last %s" $index [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
  }
  close $handle
}

# Clock port that each register hangs on, found forward from the clock ports
# through buffers, inverters, gates and clock gates
proc clock_roots {ports} {
  set block [ord::get_db_block]
  set roots {}
  foreach port $ports {
    set start [[$block findBTerm $port] getNet]
    set queue [list $start]
    set visited [dict create [$start getName] 1]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set name [$master getName]
        if {[regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $name]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set roots [$inst getName] $port
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
            if {![dict exists $visited [$next getName]]} {
              dict set visited [$next getName] 1
              lappend queue $next
            }
          }
        }
      }
    }
  }
  return $roots
}

# Chain lengths of a placed level, from its chain description
proc chain_lengths {path} {
  set lengths {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
      lappend lengths $length
    }
  }
  close $handle
  return $lengths
}

# Net that joins two pins, taken off whatever else was on them
proc fresh_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
