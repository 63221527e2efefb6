# bump map and the M9 straps under it, read by the grid script, the grid check and the generator
# of the drop analysis's feed points

set bump_pitch 50.0
set bump_first 25.0
set bump_pad 16.0

# M9: 1.5 um straps 1.0 um apart, VDD and VSS in turn; the 5 um pattern divides the bump pitch, so
# every pad covers the same six straps, three of each net
set m9_width 1.5
set m9_gap 1.0
set m9_first_centre 1.25

proc bump_net {column row} {
  if {($column + $row) % 2 == 0} {
    return VDD
  }
  return VSS
}

# bumps of a die: {column row x y net}
proc bump_list {die_width die_height} {
  global bump_pitch bump_first
  set bumps {}
  for {set column 0} {$bump_first + $column * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {$bump_first + $row * $bump_pitch < $die_height} {incr row} {
      lappend bumps [list $column $row [expr {$bump_first + $column * $bump_pitch}] \
        [expr {$bump_first + $row * $bump_pitch}] [bump_net $column $row]]
    }
  }
  return $bumps
}

# M9 straps of a die: {centre net}, VDD first
proc m9_straps {die_width} {
  global m9_width m9_gap m9_first_centre
  set straps {}
  set step [expr {$m9_width + $m9_gap}]
  for {set index 0} {$m9_first_centre + $index * $step + $m9_width / 2 <= $die_width} {incr index} {
    lappend straps [list [expr {$m9_first_centre + $index * $step}] [expr {$index % 2 == 0 ? "VDD" : "VSS"}]]
  }
  return $straps
}

# centres of a net's straps that lie wholly under the pad of a bump at x
proc straps_under_pad {die_width x net} {
  global bump_pad m9_width
  set centres {}
  foreach strap [m9_straps $die_width] {
    lassign $strap centre strap_net
    if {$strap_net eq $net && $centre - $m9_width / 2 >= $x - $bump_pad / 2 - 1e-6 \
        && $centre + $m9_width / 2 <= $x + $bump_pad / 2 + 1e-6} {
      lappend centres $centre
    }
  }
  return $centres
}
