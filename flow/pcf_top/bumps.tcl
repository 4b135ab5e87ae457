# Supply bumps over the top's M9 straps, for the IR-drop analysis
#
# Each rail has a bump every 50 um in both directions, the two rails offset
# by half a pitch. We take a bump as a 16 um square pad that joins every M9
# strap of its rail beneath it, so it feeds each such strap at four points
# 4 um apart along the strap.

proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no upright M9 straps on $net_name"
  }
  return $straps
}

proc bump_points {net_name x_start y_start pitch} {
  set straps [m9_straps $net_name]
  set die [[ord::get_db_block] getDieArea]
  set half_pad 8.0
  set bumps 0
  set points {}
  for {set y $y_start} {$y + $half_pad < [microns [$die yMax]]} {set y [expr {$y + $pitch}]} {
    for {set x $x_start} {$x < [microns [$die xMax]]} {set x [expr {$x + $pitch}]} {
      set under {}
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) <= $half_pad && $y - $half_pad >= $low && $y + $half_pad <= $high} {
          lappend under $strap_x
        }
      }
      if {[llength $under] == 0} {
        continue
      }
      incr bumps
      foreach strap_x $under {
        foreach offset {-6.0 -2.0 2.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
        }
      }
    }
  }
  return [list $bumps $points]
}

set bump_pitch 50.0
set handle [open $level_dir/bumps.toml w]
puts $handle "# Supply bumps of pcf_top on its M9 straps, written by flow/pcf_top/bumps.tcl"
puts $handle "\[power\]"
foreach {net x_start y_start} [list VDD 5.0 25.0 VSS [expr {5.0 + $bump_pitch / 2}] [expr {25.0 + $bump_pitch / 2}]] {
  lassign [bump_points $net $x_start $y_start $bump_pitch] bumps points
  puts $handle "sources.$net = \["
  foreach point $points {
    puts $handle "  $point,"
  }
  puts $handle "\]"
  puts "bumps: $bumps on $net, [llength $points] feed points"
}
close $handle
