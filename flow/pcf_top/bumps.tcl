# Supply bumps over the top's M9 straps, for the IR-drop analysis
#
# Each rail has a bump every 50 um in both directions, the two rails offset
# by half a pitch. A bump sits on the M9 strap of its rail nearest to its
# place and feeds it at three points 6 um apart along the strap.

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
  set points {}
  for {set y $y_start} {$y + 6.0 < [microns [$die yMax]]} {set y [expr {$y + $pitch}]} {
    for {set x $x_start} {$x < [microns [$die xMax]]} {set x [expr {$x + $pitch}]} {
      set best {}
      foreach strap $straps {
        lassign $strap strap_x low high
        if {$y - 6.0 < $low || $y + 6.0 > $high} {
          continue
        }
        if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
          set best $strap
        }
      }
      if {$best eq ""} {
        continue
      }
      foreach offset {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} [lindex $best 0] [expr {$y + $offset}]]
      }
    }
  }
  return $points
}

set bump_pitch 50.0
set handle [open $level_dir/bumps.toml w]
puts $handle "# Supply bumps of pcf_top on its M9 straps, written by flow/pcf_top/bumps.tcl"
puts $handle "\[power\]"
foreach {net x_start y_start} [list VDD 5.0 25.0 VSS [expr {5.0 + $bump_pitch / 2}] [expr {25.0 + $bump_pitch / 2}]] {
  set points [bump_points $net $x_start $y_start $bump_pitch]
  puts $handle "sources.$net = \["
  foreach point $points {
    puts $handle "  $point,"
  }
  puts $handle "\]"
  puts "bumps: [expr {[llength $points] / 3}] on $net"
}
close $handle
