# Flat timing of pcf_top with the partition's netlist in u_part0 to u_part3, at one corner

source flow/lib/platform.tcl
source flow/lib/common.tcl
set_thread_count $::env(THREADS)

# Inputs
foreach name {FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC} {
  if {![file isfile $::env($name)]} {
    error "input $::env($name) ($name) is missing"
  }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {ss ff}} {
  error "FLAT_CORNER is $corner, not ss or ff"
}

# The report is written under a temporary name and renamed at the end, so
# that a session that stops early leaves no report behind
set report_path $::env(FLAT_REPORT)
file mkdir [file dirname $report_path]
file delete $report_path
set report [open $report_path.part w]
puts $report "corner $corner"
puts $report "inputs"
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC} {
  puts $report "  [string tolower [string range $name 5 end]] $::env($name)"
}

# Libraries
# The partition comes in as its netlist, so its own timing view is not read.
define_corners $corner
foreach file [concat [cell_liberty $corner] [macro_liberty [concat $part_macros $top_macros]]] {
  read_liberty -corner $corner $file
}
if {[sta::unit_scale time] != 1e-12} {
  error "the session's time unit is [sta::unit_scale time] s, and the report is in ps"
}

# Netlists
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# No LEF is read, because with it the partitions would be flattened into the
# top and the instances that their parasitics are read under would be lost.
link_design pcf_top

puts $report "netlist"
set partitions [get_cells -quiet -filter "ref_name == pcf_part" *]
foreach partition $partitions {
  set name [get_full_name $partition]
  puts $report "  partition $name cells [llength [get_cells -quiet $name/*]]"
}

# Instances without a timing model, by master
set masters {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict incr masters [get_property $cell ref_name]
  }
}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    puts $report "  no_model $master $count"
  }
}

# Nets that are read but driven by nothing, such as a partition output that
# the top connects and the partition's netlist lacks
set undriven {}
foreach net [[ord::get_db_block] getNets] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads > 0 && $drivers == 0} {
    lappend undriven [$net getName]
  }
}
puts $report "  undriven_nets [llength $undriven] [lrange $undriven 0 4]"

# Parasitics: the top's at the top, the partition's under each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PART_SPEF)
}

# A driver without parasitics counts only where its net has loads. Unused
# outputs, such as an adder's spare carry, have no wire and no entry.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no driver counts"
}
set unannotated {}
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "report_parasitic_annotation names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend unannotated $name
  }
}
if {$listed != $missing + $partial} {
  error "report_parasitic_annotation counts [expr {$missing + $partial}] drivers and lists $listed"
}
puts $report "parasitics"
puts $report "  unannotated_loaded_drivers [llength $unannotated] [lrange $unannotated 0 4]"

# Constraints
# The top's functional mode alone: the partition's own constraints set port
# budgets on pins that are inner pins here.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The depth banks have a typical view only. The partition's constraints give
# them their 10% derate, and we are not reading those.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
# The partitions' own functional-mode settings, which their timing views
# carry at the top: the MBIST mode bit held at 0, and no scan path timed to
# an SI pin inside a partition or out of its scan_out pins (the partition's
# functional constraints give the reason). The report counts what each
# partition received, so a netlist without these pins shows zeros.
puts $report "partition_constraints"
foreach partition $partitions {
  set name [get_full_name $partition]
  set mode_pin [get_pins -quiet "$name/mbist_cmd\\\[12\\\]"]
  if {[llength $mode_pin] == 1} {
    set_case_analysis 0 $mode_pin
  }
  set si_pins [get_pins -quiet $name/*/SI]
  if {[llength $si_pins] > 0} {
    set_false_path -to $si_pins
  }
  set scan_outs [get_pins -quiet $name/scan_out*]
  if {[llength $scan_outs] > 0} {
    set_false_path -through $scan_outs
  }
  puts $report "  $name mbist_mode_pins [llength $mode_pin] si_pins [llength $si_pins] scan_out_pins [llength $scan_outs]"
}

# Slack: setup at SS, hold at FF
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
puts $report "slack"
puts $report [format "  %s_wns_ps %.1f" $check [sta::worst_slack -$side]]
puts $report [format "  %s_tns_ps %.1f" $check [sta::total_negative_slack -$side]]
puts $report "  ${check}_failing_endpoints [sta::endpoint_violation_count $side]"

set path_report [file rootname $report_path]_paths.txt
report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end > $path_report
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $path_report

# Clock arrival at the registers of tex_clk, midway between early and late,
# for the top's own registers and for each partition's. Latches and the
# SRAMs' clock pins are left out, as they are from the port budgets' mean.
# Without LEF no cell counts as a macro, so the SRAMs are known by name.
set arrivals {}
set srams [concat $part_macros $top_macros]
foreach pin [all_registers -rise_clock tex_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $srams} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach partition $partitions {
    if {[string first [get_full_name $partition]/ $name] == 0} {
      set group [get_full_name $partition]
    }
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict lappend arrivals $group [expr {($early + $late) / 2.0}]
}
puts $report "clock tex_clk"
dict for {group times} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "  arrival %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" $group [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Arrival at each partition's clock pin, taken at the first cells inside it
foreach partition $partitions {
  set name [get_full_name $partition]
  set sinks [get_pins -quiet -of_objects [get_nets -quiet $name/tex_clk] -filter "direction == input"]
  set sinks [lmap pin $sinks {expr {[get_property $pin is_hierarchical] ? [continue] : $pin}}]
  if {[llength $sinks] == 0} {
    error "no cell inside $name takes tex_clk"
  }
  set pin [lindex $sinks 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $report [format "  clock_pin %s arrival_ps %.1f" $name [expr {($early + $late) / 2.0}]]
}

# Resets to the neighbours' handshakes
# Each path from a reset's register, which clears its synchronizer, through
# a port's reset gate must be timed against the reset's own clock.
puts $report "reset_paths"
foreach {reset source outputs} {
  tex_rst_n {u_reset.tex_rst_q*} {l2_req_valid l2_rsp_ready req_ready res_valid}
  fab_rst_n {u_reset.fab_rst_q*} {ahb_hreadyout ahb_hresp}
} {
  set from [get_cells -quiet $source]
  foreach output $outputs {
    set ends {}
    if {[llength $from] == 1} {
      set ends [find_timing_paths -from $from -to [get_ports $output] -path_delay $side]
    }
    if {[llength $ends] == 0} {
      puts $report "  $reset $output none"
      continue
    }
    set end [lindex $ends 0]
    set from_clock [get_property $end startpoint_clock]
    set to_clock [get_property $end endpoint_clock]
    set kind [expr {[$end is_path_delay] ? "max_delay" : ([$end is_output_delay] ? "output_delay" : "other")}]
    puts $report [format "  %s %s from %s to %s %s slack_ps %.1f" $reset $output \
      [expr {$from_clock eq "" ? "none" : [get_name $from_clock]}] \
      [expr {$to_clock eq "" ? "none" : [get_name $to_clock]}] $kind [get_property $end slack]]
  }
}

puts $report "end"
close $report
file rename -force $report_path.part $report_path
