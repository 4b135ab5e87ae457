# Sizes of the block plan that both levels' floorplans follow

# Partition outline, fixed at the RTL freeze (plan, Floorplan): derived then
# from the scan netlist at 62% utilization and a 1.7:1 top, on the 0.576 um
# placement grid. Both levels' outlines follow from these two figures.
set plan_part_width 137.664
set plan_part_height 328.320

# Partitions stand 10 um apart and from the top's west, north and east edges
set plan_spacing 10.0

# The hub strip needs about 55 um for the bus cut; the plan gives it 60
set plan_strip 60.0
set plan_least_strip 55.0
set plan_aspect 1.7

# Cache column: two facing pairs of fakeram_256x128 (16.72 um wide) side by
# side, 6 um pin channels, 2 um between the pairs and at the sides
set plan_data_width 16.72
set plan_data_height 84.0
set plan_pin_channel 6.0
set plan_column_width [expr {ceil((2 * (2 * $plan_data_width + $plan_pin_channel) + 3 * 2.0) / 0.576) * 0.576}]

# Top die for partitions of the given size
proc top_die {part_width part_height} {
  global plan_spacing plan_column_width plan_aspect
  set width [snap [expr {4 * $part_width + $plan_column_width + 6 * $plan_spacing}] 0.576 up]
  set height [snap [expr {$width / $plan_aspect}] 0.576 up]
  set strip [expr {$height - $part_height - 2 * $plan_spacing}]
  return [list $width $height $strip]
}

# The top's outline, fixed with the partition's: 696.384 x 410.112 um
set plan_top_width 696.384
set plan_top_height 410.112
