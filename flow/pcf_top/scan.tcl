# Top scan chains, stitched along the placement
#
# Chain k below 52 enters partition k / 13 at its chain k % 13, leaves it
# through the partition's lockup latch and runs on through a segment of top
# registers to scan_out[k]. Chains 52 to 55 are top registers only, the
# fab_clk registers first, with a lockup latch where they change to tex_clk.
# The segments make every chain as long as the mean, so all 56 stay within
# 2% of each other.

set block [ord::get_db_block]
set part_lengths [chain_lengths build/pcf_part/scan_chains.txt]
if {[llength $part_lengths] != $part_chains} {
  error "partition chain file lists [llength $part_lengths] chains"
}
set partitions [macro_instances pcf_part]

set roots [clock_roots {tex_clk fab_clk}]
set fabric {}
set texture {}
foreach inst [snake_order [scan_flops] 4.32 columns] {
  set name [$inst getName]
  if {![dict exists $roots $name]} {
    error "scan flip-flop $name hangs on no functional clock"
  }
  if {[dict get $roots $name] eq "fab_clk"} {
    lappend fabric $inst
  } else {
    lappend texture $inst
  }
}

set part_total [expr {[llength $partitions] * [tcl::mathop::+ {*}$part_lengths]}]
set total [expr {$part_total + [llength $fabric] + [llength $texture]}]
set mean [expr {double($total) / $scan_chains}]
set segments {}
foreach length $part_lengths {
  lappend segments [expr {max(0, round($mean - $length))}]
}
set segment_total [expr {[llength $partitions] * [tcl::mathop::+ {*}$segments]}]
set top_only [expr {[llength $fabric] + [llength $texture] - $segment_total}]
if {$top_only < 4} {
  error "too few top registers for the top-only chains: $top_only"
}
puts [format "scan: %d registers, mean chain %.1f, %d in top-only chains" $total $mean $top_only]

# Top-only chains take the westmost registers, the fabric ones first
set top_order [concat $fabric $texture]
set top_only_cells [split_even [lrange $top_order 0 [expr {$top_only - 1}]] [expr {$scan_chains - $part_chains * [llength $partitions]}]]
set rest [lrange $top_order $top_only end]
set chains {}

set chain 0
foreach partition $partitions {
  for {set index 0} {$index < $part_chains} {incr index} {
    set length [lindex $segments $index]
    set cells [lrange $rest 0 [expr {$length - 1}]]
    set rest [lrange $rest $length end]

    # scan_in[chain] into the partition's chain
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set part_in [$partition findITerm "scan_in\[$index\]"]
    $part_in disconnect
    $part_in connect $in_net

    # the partition's scan_out through the segment to scan_out[chain]
    set port_net [free_output_port "scan_out\[$chain\]"]
    set part_out [$partition findITerm "scan_out\[$index\]"]
    $part_out disconnect
    if {[llength $cells] == 0} {
      $part_out connect $port_net
    } else {
      set out_net [fresh_net "scan_link_$chain"]
      $part_out connect $out_net
      thread_chain $out_net $cells
      drive_port [lindex $cells end] $port_net R
    }
    lappend chains [concat [list $partition] $cells]
    incr chain
  }
}

foreach cells $top_only_cells {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_net [free_output_port "scan_out\[$chain\]"]
  set ordered {}
  set previous_root ""
  foreach inst $cells {
    set root [dict get $roots [$inst getName]]
    if {$previous_root ne "" && $root ne $previous_root} {
      lappend ordered [lockup_latch scan_lockup_$chain [lindex $ordered end] R]
    }
    lappend ordered $inst
    set previous_root $root
  }
  thread_chain $in_net $ordered
  drive_port [lindex $ordered end] $port_net R
  lappend chains $ordered
  incr chain
}

# The chain file counts each chain's registers, the partition's included
set handle [open $level_dir/scan_chains.txt w]
set chain 0
foreach cells $chains {
  set first [lindex $cells 0]
  set flops [lmap inst $cells {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {[[$first getMaster] isBlock]} {
    set index [expr {$chain % $part_chains}]
    set length [expr {[lindex $part_lengths $index] + [llength $flops]}]
    set first_name "[$first getName]/scan_in\[$index\]"
  } else {
    set length [llength $flops]
    set first_name [$first getName]
  }
  set last_name [expr {[llength $flops] > 0 ? [[lindex $flops end] getName] : "[$first getName]/scan_out\[$index\]"}]
  puts $handle [format "chain %d length %d first %s last %s" $chain $length $first_name $last_name]
  incr chain
}
close $handle
