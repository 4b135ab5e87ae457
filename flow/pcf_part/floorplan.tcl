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
# The outline is fixed at the RTL freeze (plan, Floorplan): 137.664 x
# 328.320 um, so that a closure change that grows the cells moves neither
# level's outline. It was derived once from the scan netlist at freeze: the
# core holds the placed cells (flip-flops counted as their scan twins, 1.07
# times the synthesized area for placement's repair), taps and the sixteen
# banks at 62% utilization, A = (1.07 cells + macros) / 0.62 = 44,119 um2.
# The four partitions stand in a row under the top's north edge with the
# cache column between the second and third, 10 um apart and from the edges,
# over a 10 um channel and a 60 um hub strip; for the top to be 1.7:1 with
# that strip, (4 W + Wc + 60) / 1.7 = H + 80 with H = A / (W - 2 m) + 2 m,
# which gave W = 137.664 um and H = 328.320 um on the 0.576 um grid. The
# utilization that this netlist gives in that outline is printed here and
# judged by the floorplan check against its 62% target.
source flow/lib/plan.tcl
set utilization 0.62
set margin 1.08
set cell_area [cell_area_with_scan]
set bank_area [macro_area]
set placement_growth 1.07
set width $plan_part_width
set height $plan_part_height
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set planned_utilization [expr {($cell_area * $placement_growth + $bank_area) / $core_area}]

# Four facing pairs must fit across the core
set bank_width 8.36
set bank_height 42.0
set pin_channel 6.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set least_width [expr {4 * $pair_width + 5 * 1.0 + 2 * $margin}]
if {$width < $least_width} {
  error "die width $width um holds no four facing bank pairs ($least_width um)"
}
lassign [top_die $width $height] top_width top_height strip
puts [format "die %.3f x %.3f um (fixed): cells %.0f um2, banks %.0f um2, core %.0f um2, %.1f%% planned utilization; top %.1f x %.1f um, strip %.1f um" \
  $width $height $cell_area $bank_area $core_area [expr {100.0 * $planned_utilization}] $top_width $top_height $strip]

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

