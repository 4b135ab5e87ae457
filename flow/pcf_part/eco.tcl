# Partition final round: repair on extracted wires, fill, netlist, DEF and timing

source flow/pcf_part/setup.tcl

read_db $level_dir/5_route.odb
wire_values
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing as routed, before the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_route.spef
read_spef $level_dir/5_route.spef
report_stage 5_route_extracted

# Hold buffers on the input ports' own paths that the repairs before
# routing put in against the clocks as they stood then come out where the
# path keeps its hold margin at FF without them, longest first, so that the
# inputs hand the top back their setup: run 159 kept fill-bus paths 17 to 36
# ps above the margin with up to four such buffers, and the top read the
# fill bus into u_part3 0.3 ps short (run record "The partition's small
# cells"). The joined nets are routed again.
proc input_hold_chain {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $cells
}

proc trim_input_hold {hold_margin rounds} {
  set block [ord::get_db_block]
  set nets {}
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set port [get_ports [$bterm getName]]
      if {[get_property $port is_clock]} {
        continue
      }
      set chain [input_hold_chain $bterm]
      set holds [lmap cell $chain {expr {[regexp {^hold\d+$} [$cell getName]] ? $cell : [continue]}}]
      if {![llength $holds]} {
        continue
      }
      set path [find_timing_paths -from $port -path_delay min]
      set hold [get_property $path slack]
      if {$hold eq "" || $hold - $hold_margin < 1.0} {
        continue
      }
      set arrival {}
      foreach point [get_property $path points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set best ""
      set best_ps 0.0
      foreach cell $holds {
        set name [$cell getName]
        if {![dict exists $arrival $name/A] || ![dict exists $arrival $name/Y]} {
          continue
        }
        set delay [expr {[dict get $arrival $name/Y] - [dict get $arrival $name/A]}]
        if {$hold - $delay >= $hold_margin && $delay > $best_ps} {
          set best $cell
          set best_ps $delay
        }
      }
      if {$best ne ""} {
        lappend names [$best getName]
        lappend nets [[[$best findITerm A] getNet] getName]
      }
    }
    puts "trim_input_hold: round $round, [llength $names] hold buffers out"
    if {![llength $names]} {
      break
    }
    incr total [llength $names]
    remove_buffers {*}[get_cells $names]
  }
  set left {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend left $net
    }
  }
  puts "trim_input_hold: $total hold buffers out, [llength $left] nets routed again"
  return $left
}

# The hook reroutes what it changes, at the slow and fast corners together
set ::setup_margin $eco_setup_margin
set ::hold_margin $eco_hold_margin
flow_hook routed_repair

# SLVT cells back to LVT where setup slack allows, on freshly extracted wires
source flow/lib/recovery.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
recover_lvt $eco_setup_margin {150 100 60 40 25 15}
speed_up_paths $touchup_setup_margin $eco_hold_margin 3

# After the repair, which pads endpoints that meet hold narrowly for
# coupling and variation, the input ports' paths give back what their hold
# margin at FF does not need
global_route -start_incremental
foreach net [trim_input_hold $eco_hold_margin 4] {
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
