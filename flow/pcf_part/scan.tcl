# Partition scan chains, stitched along the placement
#
# The flip-flops are ordered along a snake over 2.16 um bands and cut into
# chains of equal length. Each chain ends in a lockup latch ahead of its
# scan_out, because the top continues it on its own clock tree.

set block [ord::get_db_block]
set flops [snake_order [scan_flops] 2.16]
set chains [split_even $flops $scan_chains]

set index 0
foreach cells $chains {
  thread_chain [[$block findBTerm "scan_in\[$index\]"] getNet] $cells
  set latch [lockup_latch scan_lockup_$index [lindex $cells end] R]
  [$latch findITerm Q] connect [free_output_port "scan_out\[$index\]"]
  puts [format "chain %2d: %d flip-flops" $index [llength $cells]]
  incr index
}
write_chain_file $level_dir/scan_chains.txt $chains
