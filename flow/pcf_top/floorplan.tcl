# Top floorplan: partitions, cache column, hub strip, pins, taps and grid

source flow/pcf_top/setup.tcl

foreach file [concat [tech_lef] [cell_lefs] [macro_lefs $top_macros] [list $part_views/pcf_part.lef]] {
  read_lef $file
}
read_verilog $level_dir/synth.v
link_design pcf_top
wire_values
read_constraints 0

# Die size
#
# Four partitions of W x H stand in a row along the north edge, two on each
# side of the cache column, 10 um apart and 10 um from the west, north and
# east edges. Below them a 10 um channel and the hub strip run along the
# south edge. The die is W_die = 4 W + Wc + 60 wide and W_die / 1.7 high, and
# the strip takes what is left under the partitions: H_die - H - 20. The
# partition's outline was chosen at freeze so that the strip is about 60 um;
# both outlines are now fixed (plan, Floorplan).
source flow/lib/plan.tcl
set partitions [macro_instances pcf_part]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set data_width $plan_data_width
set data_height $plan_data_height
set pin_channel $plan_pin_channel
set pair_width [expr {2 * $data_width + $pin_channel}]
set column_width $plan_column_width
set spacing $plan_spacing
# The outline is fixed at the RTL freeze (plan, Floorplan); the partition's
# view and the plan's rule must still give the same die
if {abs($part_width - $plan_part_width) > 0.001 || abs($part_height - $plan_part_height) > 0.001} {
  error "partition view is $part_width x $part_height um, the plan fixes $plan_part_width x $plan_part_height um"
}
set die_width $plan_top_width
set die_height $plan_top_height
lassign [top_die $part_width $part_height] rule_width rule_height strip_height
if {abs($rule_width - $die_width) > 0.001 || abs($rule_height - $die_height) > 0.001} {
  error "the plan's rule gives a $rule_width x $rule_height um top, the fixed outline is $die_width x $die_height um"
}
puts [format "die %.3f x %.3f um (fixed), partitions %.3f x %.3f um, column %.1f um, hub strip %.1f um" \
  $die_width $die_height $part_width $part_height $column_width $strip_height]
if {$strip_height < $plan_least_strip} {
  error "hub strip of $strip_height um is too low for the bus cut"
}

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions, on the 0.576 um grid that keeps their pins on the top's tracks
set part_y [snap [expr {$die_height - $spacing - $part_height}] 0.576 down]
set part_x {}
set x $spacing
foreach index {0 1 2 3} {
  lappend part_x [snap $x 0.576 down]
  set x [expr {$x + $part_width + $spacing}]
  if {$index == 1} {
    set column_x $x
    set x [expr {$x + $column_width + $spacing}]
  }
}
foreach inst $partitions x $part_x {
  put_macro $inst $x $part_y R0
}

# Cache column
#
# The data macros of sector s are 2s and 2s+1 and stand as facing pairs, pins
# to a shared channel. The north row holds sectors 0 and 1, the south row 2
# and 3. Under them the four tag macros stack in a column beside the
# reorder buffer's register file, and the cache control fills the rest.
set data [macro_instances fakeram_256x128]
set tags [macro_instances fakeram7_64x28]
set rob [macro_instances fakeregfile_64x64]
if {[llength $data] != 8 || [llength $tags] != 4 || [llength $rob] != 1} {
  error "expected 8 data, 4 tag and 1 register file macros"
}
set column_left [expr {$column_x + 2.0}]
set north_row [snap [expr {$part_y + $part_height - $data_height}] 2.16 down]
set south_row [snap [expr {$north_row - $data_height - 4.32}] 2.16 down]
set index 0
foreach inst $data {
  set pair [expr {$index / 2}]
  set y [expr {$pair < 2 ? $north_row : $south_row}]
  set x [expr {$column_left + ($pair % 2) * ($pair_width + 2.0)}]
  if {$index % 2 == 0} {
    put_macro $inst [snap $x 0.432 down] $y MY
  } else {
    put_macro $inst [snap [expr {$x + $data_width + $pin_channel}] 0.432 down] $y R0
  }
  incr index
}

# The tags stand as a block of two by two at the column's west side, pins
# facing east, and the register file at its east side, pins facing west.
# Neither may reach into the hub strip.
set tag_top [snap [expr {$south_row - 4.32}] 2.16 down]
set tag_y [expr {$tag_top - 2 * 6.0 - 2.16}]
set rob_y [snap [expr {$south_row - 4.32 - 28.0}] 2.16 down]
if {min($tag_y, $rob_y) < $strip_height + 2.0} {
  error "cache macros reach into the hub strip"
}
set index 0
foreach inst $tags {
  set x [expr {$column_left + ($index % 2) * (14.63 + 2.0)}]
  set y [expr {$tag_y + ($index / 2) * 8.16}]
  put_macro $inst [snap $x 0.432 down] [snap $y 0.048 down] MY
  incr index
}
put_macro [lindex $rob 0] [snap [expr {$column_x + $column_width - 2.0 - 8.36}] 0.432 down] $rob_y R0

# Pins
#
# South: request under the west half, L2 under the cache column, result
# under the east half. West: clocks, test and AHB-Lite within the strip.
suppress_message PPL 70
set request_end [expr {$column_x - 4.0}]
set l2_end [expr {$column_x + $column_width + 4.0}]
place_pins_from_file doc/pins/pcf_top.csv [dict create \
  south [list req_ 4.0 $request_end l2_ $request_end $l2_end res_ $l2_end [expr {$die_width - 4.0}]] \
  west [list {} 2.0 [expr {$strip_height - 2.0}]]]

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# The partitions take no rows or cells around them, beyond the cut rows
foreach inst $partitions x $part_x {
  create_blockage -region [list [expr {$x - 1.08}] [expr {$part_y - 1.08}] \
    [expr {$x + $part_width + 1.08}] [expr {$part_y + $part_height + 1.08}]]
}

source flow/pcf_top/pdn.tcl
source flow/pcf_top/bumps.tcl

scan_swap $scan_exclude {tex_clk fab_clk}
global_connect
write_gate 2_floorplan {macros supplies}
save_stage 2_floorplan 1
