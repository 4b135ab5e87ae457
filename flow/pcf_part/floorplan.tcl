# Partition floorplan: die, banks, pins, taps, grid and the scan swap

source flow/pcf_part/setup.tcl

foreach file [concat [tech_lef] [cell_lefs] [macro_lefs $part_macros]] {
  read_lef $file
}
read_verilog $level_dir/synth.v
link_design pcf_part
wire_values
read_constraints 0

# Die size
#
# The core holds the placed cells (flip-flops counted as their scan twins),
# taps and the sixteen banks at 62% utilization, so its area is
# A = (1.07 cells + macros) / 0.62.
# The four partitions stand in a row under the top's north edge with the cache
# column between the second and third, 10 um apart and from the edges, over a
# 10 um channel and a 60 um hub strip. For the top to be 1.7:1 with that strip,
# (4 W + Wc + 60) / 1.7 = H + 80, where H = A / (W - 2 m) + 2 m for a core
# margin m. We solve for W by bisection, with the snapping to the routing grid
# included. The scan netlist of 20,314 um2 with the banks' 5,618 um2 gives
# A = 44,119 um2, W = 138 um and H = 328 um.
source flow/lib/plan.tcl
set utilization 0.62
set margin 1.08
set cell_area [cell_area_with_scan]
set bank_area [macro_area]
# Placement's repair adds about 7% to the scan netlist's cell area (20,314 to
# 21,793 um2 on the first full-size run), so the core is sized for the placed
# cells, not the synthesized ones.
set placement_growth 1.07
set core_area [expr {($cell_area * $placement_growth + $bank_area) / $utilization}]

proc part_height {width core_area margin} {
  return [snap [expr {$core_area / ($width - 2 * $margin) + 2 * $margin}] 0.576 up]
}
set low 40.0
set high 400.0
for {set step 0} {$step < 40} {incr step} {
  set middle [expr {($low + $high) / 2.0}]
  set width [snap $middle 0.576 up]
  lassign [top_die $width [part_height $width $core_area $margin]] - - strip
  if {$strip < $plan_strip} {
    set low $middle
  } else {
    set high $middle
  }
}
set width [snap $high 0.576 up]

# Four facing pairs must fit across the core
set bank_width 8.36
set bank_height 42.0
set pin_channel 6.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set least_width [expr {4 * $pair_width + 5 * 1.0 + 2 * $margin}]
if {$width < $least_width} {
  set width [snap $least_width 0.576 up]
}
set height [part_height $width $core_area $margin]
lassign [top_die $width $height] top_width top_height strip
puts [format "die %.3f x %.3f um: cells %.0f um2, banks %.0f um2, core %.0f um2; top %.1f x %.1f um, strip %.1f um" \
  $width $height $cell_area $bank_area $core_area $top_width $top_height $strip]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Banks
#
# Two rows of four facing pairs fill the north half, around the crossbar and
# compare array that sit between the rows. Each pair turns its pin edges
# (M4, all on one side of a fakeram) to a shared 6 um channel: the west bank
# is mirrored (MY), the east bank is not. Rows sit on a 2.16 um grid so that
# the banks' M4 pins land on M4 tracks and the rows stay whole.
set banks [macro_instances fakeram7_256x32]
if {[llength $banks] != 16} {
  error "expected 16 banks, found [llength $banks]"
}
set core_width [expr {$width - 2 * $margin}]
set pair_gap [expr {($core_width - 4 * $pair_width) / 5.0}]
set row_a [snap [expr {$height - $margin - 1.08 - $bank_height}] 2.16 down]
set row_b [snap [expr {$height / 2.0}] 2.16 up]
if {$row_b + $bank_height > $row_a - 10.0} {
  error "bank rows overlap: row a at $row_a, row b at $row_b"
}
set index 0
foreach inst $banks {
  set pair [expr {$index / 2}]
  set column [expr {$pair % 4}]
  set y [expr {$pair < 4 ? $row_a : $row_b}]
  set x [expr {$margin + $pair_gap + $column * ($pair_width + $pair_gap)}]
  if {$index % 2 == 0} {
    put_macro $inst [snap $x 0.432 down] $y MY
  } else {
    put_macro $inst [snap [expr {$x + $bank_width + $pin_channel}] 0.432 down] $y R0
  }
  incr index
}

# Pins: every signal on the south edge, on M3 and M5, in the pin file's order
suppress_message PPL 70
place_pins_from_file doc/pins/pcf_part.csv [dict create south [list {} 2.0 [expr {$width - 2.0}]]]

# Taps
#
# Rows stop 1.08 um short of a bank on the pin side too, which leaves about
# 3.8 um of rows in each pin channel for the hold buffers of the bank inputs.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

source flow/pcf_part/pdn.tcl

scan_swap $scan_exclude tex_clk
global_connect
write_gate 2_floorplan {macros supplies}
save_stage 2_floorplan 1

