# Port timing of the hand-off views and of the flat design, at one corner

foreach name {HANDOFF_SESSION HANDOFF_CORNER HANDOFF_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set session $::env(HANDOFF_SESSION)
set corner $::env(HANDOFF_CORNER)
if {$session ni {flat part_model top_model}} {
  error "HANDOFF_SESSION is $session, not flat, part_model or top_model"
}
if {$corner ni {ss ff}} {
  error "HANDOFF_CORNER is $corner, not ss or ff"
}
set side [expr {$corner eq "ss" ? "max" : "min"}]

proc need_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "input $name ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}]) is missing"
  }
  return $::env($name)
}

# Design
# The flat session is the flat timing itself, with its own report set aside.
# The partition model session is the top's netlist on the partition's timing
# view, and the top model session is the top's timing view alone in a
# wrapper of its ports.
if {$session eq "flat"} {
  source scripts/flat_timing.tcl
} else {
  source flow/lib/platform.tcl
  set_thread_count $::env(THREADS)
  define_corners $corner
  if {$session eq "part_model"} {
    foreach file [concat [cell_liberty $corner] [macro_liberty $top_macros]] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner [need_file HANDOFF_PART_LIB]
    read_verilog [need_file HANDOFF_TOP_NETLIST]
    link_design pcf_top
    read_spef [need_file HANDOFF_TOP_SPEF]
    set clock_tree_built 1
    read_sdc [need_file HANDOFF_SDC]
    set_propagated_clock [all_clocks]
  } else {
    foreach file [cell_liberty $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner [need_file HANDOFF_TOP_LIB]
    read_verilog [need_file HANDOFF_WRAPPER]
    link_design pcf_top_wrapper
    read_sdc [need_file HANDOFF_WRAPPER_SDC]
  }
}
if {[sta::unit_scale time] != 1e-12} {
  error "the session's time unit is [sta::unit_scale time] s, and the report is in ps"
}

set report_path $::env(HANDOFF_REPORT)
file mkdir [file dirname $report_path]
file delete $report_path
set report [open $report_path.part w]
puts $report "session $session corner $corner"

# Clocks, with the uncertainty of the worst path within each one
puts $report "clocks"
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  sta::redirect_string_begin
  report_checks -from $clock -to $clock -path_delay $side -format full -digits 3
  set text [sta::redirect_string_end]
  set uncertainty none
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> found]} {
    set uncertainty [format %.3f [expr {abs($found)}]]
  }
  puts $report [format "  clock %s period_ps %.3f uncertainty_ps %s source %s" [get_full_name $clock] \
    [get_property $clock period] $uncertainty [join $sources ,]]
}

proc value {object property} {
  return [number [get_property $object $property]]
}

proc number {time} {
  if {![string is double -strict $time] || abs($time) > 1e9} {
    return none
  }
  return [format %.2f $time]
}

# Worst path through an object: its capture clock, and whether an
# exception (set_max_delay or set_min_delay) bounds it
proc worst_path {object} {
  global side
  set ends [find_timing_paths -through $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "clock none bound none"
  }
  set end [lindex $ends 0]
  set clock [$end target_clk]
  set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
  set bound [expr {[$end is_path_delay] ? "exception" : ([$end is_output_delay] ? "output_delay" : "check")}]
  return "clock $clock_name bound $bound"
}

# Ports of the level: the required time at an input and the arrival at an
# output, from the clock's edge at its source, with slack, slew and load
puts $report "ports"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set load [format %.3f [expr {[sta::port_ext_pin_cap $port $side] * 1e15}]]
  puts $report [format "  port %s %s arrival_ps %s required_ps %s slack_ps %s slew_rise_ps %s slew_fall_ps %s load_ff %s %s" \
    $name $direction [value $port arrival_$side] [value $port required_$side] [value $port slack_$side] \
    [value $port slew_${side}_rise] [value $port slew_${side}_fall] $load [worst_path $port]]
}

# Partition pins
# A pin's slack is the worst of the leaf pins that every path through it
# reaches: the cells inside that an input drives, and the cells and ports
# outside that an output drives. The model's own pins are leaf pins, and its
# outputs are taken the same way as the flat design's.
proc pin_slack {partition pin} {
  global side
  set prefix [get_full_name $partition]/
  set direction [get_property $pin direction]
  if {$direction eq "input" && ![get_property $pin is_hierarchical]} {
    return [value $pin slack_$side]
  }
  set name [get_full_name $pin]
  set inner_net [get_nets -quiet $prefix[string range $name [string length $prefix] end]]
  set nets [get_nets -quiet -of_objects $pin]
  if {$inner_net ne ""} {
    lappend nets $inner_net
  }
  set worst none
  foreach net $nets {
    foreach load [sta::net_load_pins $net] {
      set inside [expr {[string first $prefix [get_full_name $load]] == 0}]
      if {[get_property $load is_hierarchical] || $inside != ($direction eq "input")} {
        continue
      }
      set slack [value $load slack_$side]
      if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

puts $report "partition_pins"
if {$session ne "top_model"} {
  foreach partition [get_cells -quiet -filter "ref_name == pcf_part" *] {
    foreach pin [get_pins -quiet [get_full_name $partition]/*] {
      puts $report [format "  pin %s %s slack_ps %s" [get_full_name $pin] [get_property $pin direction] \
        [pin_slack $partition $pin]]
    }
  }
}

puts $report "end"
close $report
file rename -force $report_path.part $report_path
