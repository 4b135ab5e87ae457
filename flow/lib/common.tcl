# Procedures shared by the stage scripts of both levels

# Liberty of every corner the flow times: SS for setup, FF for hold
proc read_corner_views {macros {blocks {}}} {
  # a session that writes views loads its one corner alone
  set corners {ss ff}
  if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_liberty $corner] [macro_liberty $macros]] {
      read_liberty -corner $corner $file
    }
    foreach {block prefix} $blocks {
      if {[file exists ${prefix}_$corner.lib]} {
        read_liberty -corner $corner ${prefix}_$corner.lib
      }
    }
  }
}

proc wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets are routed on M5 and up, not at the platform's averaged value
  set_wire_rc -clock -layer M5
  # The platform gives the power layers no resistance; these are the
  # extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Step of the tool in use, kept apart from the flow in a hook of its own
proc flow_hook {name} {
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {![file exists $hook]} {
    error "hook $hook is missing"
  }
  source $hook
}

proc save_stage {name {def 0}} {
  global level_dir
  write_db $level_dir/$name.odb
  if {$def} {
    write_def $level_dir/$name.def
  }
  # CI may end at either route stage, and proves the netlist it ends with
  if {$name in {5_1_grt 5_route}} {
    write_verilog $level_dir/$name.v
  }
}

proc snap {value grid {direction nearest}} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-9)}] }
    down { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps) * $grid}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard-cell area with every flip-flop counted as its scan twin
proc cell_area_with_scan {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
      set twin [$db findMaster SDF${edge}x${drive}_$suffix]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $total
}

proc macro_instances {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc macro_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $total
}

# Fixed macro at a lower-left corner in microns
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Pins in the order of a pin file (edge, order, port, layer), spread evenly
# over a span of each edge and put on the nearest free track of their layer.
proc place_pins_from_file {path spans} {
  set block [ord::get_db_block]
  set handle [open $path]
  set rows {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} {
      continue
    }
    lappend rows [split $line ,]
  }
  close $handle

  # every port of the netlist must stand in the file exactly once
  set listed {}
  foreach row $rows {
    set port [lindex $row 2]
    if {[dict exists $listed $port]} {
      error "pin file $path lists $port twice"
    }
    dict set listed $port 1
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $listed [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
    dict unset listed [$bterm getName]
  }
  if {[llength $missing] > 0} {
    error "pin file $path lacks [llength $missing] ports, first [lrange $missing 0 4]"
  }
  if {[dict size $listed] > 0} {
    error "pin file $path names [dict size $listed] ports the netlist lacks, first [lrange [dict keys $listed] 0 4]"
  }

  # spans: for each edge, segments of {prefix low high}; the pins of the
  # edge that start with a segment's prefix are spread over it
  set die [$block getDieArea]
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
  set used {}
  foreach edge {south north west east} {
    set edge_rows [lsort -integer -index 1 [lmap row $rows {expr {[lindex $row 0] eq $edge ? $row : [continue]}}]]
    if {[llength $edge_rows] == 0} {
      continue
    }
    if {![dict exists $spans $edge]} {
      error "pin file places pins on the $edge edge, which has no span"
    }
    set left $edge_rows
    foreach {prefix low high} [dict get $spans $edge] {
      set segment [lmap row $left {expr {[string match $prefix* [lindex $row 2]] ? $row : [continue]}}]
      set left [lmap row $left {expr {[string match $prefix* [lindex $row 2]] ? [continue] : $row}}]
      set step [expr {($high - $low) / max(1, [llength $segment])}]
      set position [expr {$low + $step / 2.0}]
      foreach row $segment {
        lassign $row - - port layer
        set track [track_near $layer $position $used]
        dict set used $layer,$track 1
        switch $edge {
          south { set location [list $track 0] }
          north { set location [list $track $die_height] }
          west { set location [list 0 $track] }
          east { set location [list $die_width $track] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
      }
    }
    if {[llength $left] > 0} {
      error "[llength $left] pins of the $edge edge fall in no span, first [lindex $left 0 2]"
    }
  }
}

# Nearest track of a layer's grid that no pin holds yet
proc track_near {layer position used} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  if {$direction eq "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count pitch
  set origin [microns $origin]
  set pitch [microns $pitch]
  set index [expr {round(($position - $origin) / $pitch)}]
  for {set offset 0} {$offset < 50} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      set track [expr {$origin + $candidate * $pitch}]
      if {![dict exists $used $layer,$track]} {
        return $track
      }
    }
  }
  error "no free $layer track near $position"
}

proc report_stage {name} {
  global level_dir
  file mkdir $level_dir/reports
  set report $level_dir/reports/$name.txt
  report_tns > $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $level_dir/reports/${name}_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $level_dir/reports/${name}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/${name}_electrical.txt
}

# Constraints of the flow; behind a built tree the SDC counts from the
# propagated clocks, as sign-off reads it
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# SRAM clock pins come off the clock net before the tree is built, so that
# the builder does not give them a macro tree of their own
proc detach_macro_clocks {pattern pin} {
  set detached {}
  foreach inst [macro_instances $pattern] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend detached $inst $pin
    }
  }
  return $detached
}

# After the tree, each SRAM clock pin gets a buffer of its own beside it,
# driven from the net that feeds the leaf buffer of the nearest register, so
# the SRAM is clocked with the registers around it and not behind a leaf's
# long wire
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[string match BUF* [[[[$clock_net getFirstOutput] getInst] getMaster] getName]]} {
      lappend registers $inst
    }
  }
  foreach {inst pin} $detached {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach register $registers {
      lassign [[$register findITerm CLK] getAvgXY] - x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    set leaf_net [[$best findITerm CLK] getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set parent_net [[$leaf findITerm A] getNet]
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_$pin
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set into_channel [expr {$pin_x > [lindex [$inst getLocation] 0] ? 1000 : -3000}]
    $buffer setLocation [expr {$pin_x + $into_channel}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s beside the leaf of %s, %.1f um away" [$inst getName] $pin [$best getName] [microns $best_distance]]
  }
}

# Figures of a stage that CI holds to zero (counts) or to non-negative slack,
# one "level:flow:item value" line each. Items: unconstrained, macros,
# supplies, routes (unrouted nets, wiring faults and router DRC markers),
# setup and hold.
proc write_gate {stage items} {
  global level level_dir
  set block [ord::get_db_block]
  set figures {}

  if {"unconstrained" in $items} {
    dict set figures unconstrained [unconstrained_endpoints $level_dir/reports/${stage}_unconstrained.txt]
  }

  if {"macros" in $items} {
    dict set figures macros [llength [illegal_macros]]
  }

  if {"supplies" in $items} {
    set open_supplies 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          incr open_supplies
        }
      }
    }
    dict set figures supplies $open_supplies
  }

  if {"routes" in $items} {
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    dict set figures unrouted $unrouted
    flow_hook wiring
    dict set figures wiring $::wiring_faults
    # the final stage's own check, after the repair's reroutes, else the router's
    set report $level_dir/reports/${stage}_drc.rpt
    if {![file exists $report]} {
      set report $level_dir/reports/5_route_drc.rpt
    }
    if {![file exists $report]} {
      error "no router DRC report $report"
    }
    set handle [open $report]
    dict set figures drc [regexp -all {violation type} [read $handle]]
    close $handle
  }

  if {"setup" in $items} {
    dict set figures setup [format %.1f [sta::worst_slack -max]]
  }
  if {"hold" in $items} {
    dict set figures hold [format %.1f [sta::worst_slack -min]]
  }

  set handle [open $level_dir/reports/${stage}_gate.txt w]
  dict for {item value} $figures {
    puts $handle "$level:flow:$item $value"
  }
  close $handle
}

# Unconstrained endpoints that a path can end at: input pins of registers,
# latches, clock gates and macros, and output ports. The timer also lists
# input ports and cell outputs that drive nothing, and those go to the
# report uncounted.
proc unconstrained_endpoints {report} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]

  set listed 0
  set names {}
  foreach line [split $text \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.?$} $line -> listed]} {
      continue
    }
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } elseif {[regexp {^\[(WARNING|INFO) [A-Z]+-\d+\]} $line]} {
      puts $line
    } elseif {[string trim $line] ne ""} {
      error "unconstrained endpoints: unparsed line '$line'"
    }
  }
  if {[llength $names] != $listed} {
    error "unconstrained endpoints: $listed counted, [llength $names] listed"
  }

  set counted 0
  set handle [open $report w]
  foreach name $names {
    set slash [string last / $name]
    if {$slash < 0} {
      set term [$block findBTerm $name]
      if {$term eq "NULL"} {
        error "unconstrained endpoints: no port $name"
      }
      set net [$term getNet]
      set read [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
      set endpoint [expr {[$term getIoType] ne "INPUT" || $read}]
      set kind "port [string tolower [$term getIoType]]"
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      if {$term eq "NULL"} {
        error "unconstrained endpoints: no pin $name"
      }
      set endpoint [expr {[$term getIoType] ne "OUTPUT"}]
      set kind "pin [string tolower [$term getIoType]] of [[$inst getMaster] getName]"
    }
    puts $handle "[expr {$endpoint ? {endpoint} : {drives nothing}}] $name ($kind)"
    incr counted $endpoint
  }
  close $handle
  return $counted
}

# Macros that are unfixed, outside the die, off the grid or overlapping
proc illegal_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "$name not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend bad "$name outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % 1 != 0 || $y % 1 != 0} {
      lappend bad "$name off the grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend bad "$name turned"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend bad "[$first getName] overlaps [$second getName]"
      }
    }
  }
  foreach item $bad {
    puts "illegal macro: $item"
  }
  return $bad
}

# Views of a level at the one corner loaded, from the level's view
# constraints, which set no driving cell: its delay would enter every arc
proc write_views {source view_dir} {
  global level level_dir platform_dir
  set corner $::env(VIEW_CORNER)
  set view_sdc constraints/$level/views.sdc
  if {![file exists $view_sdc]} {
    error "no view constraints $view_sdc"
  }
  file mkdir $view_dir
  set ::clock_tree_built [expr {$source ne "3_place"}]
  read_sdc $view_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$source eq "6_final"} {
    read_spef $::level_dir/6_final.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -corner $corner -library_name ${level}_$corner $view_dir/${level}_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  }
}
