# Useful skew at the partitions' clock pins, on the routed top
#
# Each partition's ports are timed through its Liberty view. Where the worst
# setup slack into a partition's input pins lies below that out of its output
# pins, its registers are clocked too early for the top's registers around
# it, and the reverse where the outputs are worse. The step moves the
# partition's clock pin later by one clock buffer at a time (about 20 ps at
# SS) while that raises the worse of the two, and keeps the buffers at the
# pin, fixed, so that no later repair takes them out.

proc partition_port_slacks {part} {
  set outputs {}
  set inputs {}
  foreach pin [get_pins $part/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {tex_clk scan_en} || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  set in [get_property [find_timing_paths -to $inputs -path_delay max] slack]
  set out [get_property [find_timing_paths -through $outputs -path_delay max] slack]
  return [list $in $out]
}

proc balance_partition_clocks {cell step_ps} {
  set inserted {}
  set parts {}
  foreach inst [get_cells -filter "ref_name == pcf_part"] {
    lappend parts [get_full_name $inst]
  }
  foreach part [lsort $parts] {
    lassign [partition_port_slacks $part] in out
    # One step moves the inputs' slack up and the outputs' down by about
    # step_ps; take it while the worse of the two gains
    set steps 0
    while {$in < 0 && $in + $step_ps < $out - $step_ps && $steps < 3} {
      incr steps
      set in [expr {$in + $step_ps}]
      set out [expr {$out - $step_ps}]
    }
    puts [format "%s: inputs %.1f ps, outputs %.1f ps: %d clock buffers" $part {*}[partition_port_slacks $part] $steps]
    set pin [[ord::get_db_block] findITerm $part/tex_clk]
    lassign [$pin getAvgXY] ok x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 0} {$i < $steps} {incr i} {
      set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $part/tex_clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 2.0 - 1.5 * $i}]] \
        -buffer_name ${part}_clock_delay -net_name ${part}_clock_delay]
      lappend inserted $inst
    }
  }
  return $inserted
}
