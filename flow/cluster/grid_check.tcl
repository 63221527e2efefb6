source [file join [file dirname [info script]] .. common supply_pins.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# every pad must lie over the M9 straps of its own net that the bump map gives, at least three,
# which run its whole height, since the drop analysis feeds each bump on them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set required 3

proc m9_boxes {block net_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set boxes [dict create VDD [m9_boxes $block VDD] VSS [m9_boxes $block VSS]]
set half [expr {round($bump_pad / 2 * $dbu)}]
set short 0
foreach bump [bump_list $die_width $die_height] {
  lassign $bump column row x y net
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set counts [dict create VDD 0 VSS 0]
  set centres {}
  foreach count_net {VDD VSS} {
    foreach box [dict get $boxes $count_net] {
      lassign $box x0 y0 x1 y1
      if {$x0 >= $x - $half && $x1 <= $x + $half && $y0 <= $y - $half && $y1 >= $y + $half} {
        dict incr counts $count_net
        if {$count_net eq $net} {
          lappend centres [format %.3f [expr {($x0 + $x1) / 2.0 / $dbu}]]
        }
      }
    }
  }
  set expected [lmap centre [straps_under_pad $die_width [expr {double($x) / $dbu}] $net] {format %.3f $centre}]
  utl::info FLW 831 [format "bump %d,%d %s at (%.1f, %.1f): %d VDD and %d VSS straps under the pad" \
    $column $row $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $counts VDD] [dict get $counts VSS]]
  if {[dict get $counts $net] < $required || [lsort -real $centres] ne [lsort -real $expected]} {
    utl::warn FLW 834 "bump $column,$row $net: straps at {[lsort -real $centres]}, the bump map gives {$expected}"
    incr short
  }
}
if {$short > 0} {
  utl::error FLW 832 "$short bumps do not cover the M9 straps of their own net that the bump map gives"
}
utl::info FLW 833 "every bump covers its own net's $required or more M9 straps where the bump map gives them"
