# Top placement: global placement, scan chains, repair, legal placement

source flow/pcf_top/setup.tcl

# Signal nets whose pins span more than $span um (half the perimeter of
# their box), leaving out clock nets and the ties' nets, which the repairs
# split by place
proc long_nets {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set skip 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [string match "TIE*" [[$mterm getMaster] getName]]} {
        set skip 1
        break
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {tex_clk fab_clk tck}} {
        set skip 1
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {$skip || [llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$hpwl > $span} {
      lappend names [$net getName]
    }
  }
  return $names
}

# A region of w x h um centred on (x, y) for the cells of partition p's
# result queue
proc queue_region {p x y w h} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block queue_$p]
  odb::dbBox_create $region [expr {round(($x - $w / 2.0) * $dbu)}] [expr {round(($y - $h / 2.0) * $dbu)}] \
    [expr {round(($x + $w / 2.0) * $dbu)}] [expr {round(($y + $h / 2.0) * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region queue_$p]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "g_part*$p*.u_queue.*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "queue region $p at $x $y: $count cells"
}

read_db $level_dir/2_floorplan.odb
wire_values
read_constraints 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each partition's result queue stands in the hub strip between its
# partition's pins and the reorder buffer, 45% of the way from the
# partition's middle: the partition's outputs come in at its pins with
# 55% of the period left for the wire and the queue's logic, and the
# queue's head has its own cycle to the reorder buffer. The partitions'
# middles lie at x = 78.6, 226.1, 469.2 and 616.6 um, and the reorder
# buffer's logic was placed about x = 366 um; the queues had stood beside
# it, up to 290 um from their partition's pins.
set queue_x {208 289 423 504}
for {set p 0} {$p < 4} {incr p} {
  queue_region $p [lindex $queue_x $p] 45 36 24
}

global_placement -timing_driven -routability_driven -density $place_density

source flow/pcf_top/scan.tcl

# A buffer on every port that switches, the scan ports included, so that no
# port meets logic directly
buffer_ports -inputs -outputs

# The repairs later took trst_n's input buffer out and drove the TAP's
# resets from the port again (run 18), so the port's net is kept as it is
# from here, with a buffer of its own if buffer_ports gave it none
foreach port {trst_n} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$port_net getName] -buffer_name port_buffer_$port
    puts "input buffer on $port"
  }
  set_dont_touch [get_nets [$port_net getName]]
}

# Nets that span more than 150 um keep to M4 to M7, which have half the
# resistance of M2 and M3 or less
set ::long_nets [long_nets 150]
set ::long_net_layers M4-M7
flow_hook long_nets

# Repair on placement wires; the new scan nets get their buffers here too
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density $place_density
detailed_placement

# Setup repair on placement wires, so that the placement is judged with the
# sizes it will have
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage 3_place
write_gate 3_place {unconstrained macros supplies setup}

# Congestion as the global router sees it
global_route -verbose -congestion_report_file $level_dir/reports/3_place_congestion.rpt -allow_congestion
save_stage 3_place 1
