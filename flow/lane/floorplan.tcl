set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# input registers west of the FIFOs in tapped rows, gather logic between the x buffers
set input_column 16.5
set gather_column 17.5

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# macros by role
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]]
set x_buffers [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]}}]
set value_fifo [lsearch -inline -glob -all [lmap inst $macros {$inst getName}] *value_fifo*]
set column_fifo [lsearch -inline -glob -all [lmap inst $macros {$inst getName}] *column_fifo*]
set partial_sums [lsearch -inline -glob -all [lmap inst $macros {$inst getName}] *psum*]
if {[llength $x_buffers] != 2 || [llength $value_fifo] != 1 || [llength $column_fifo] != 1 || [llength $partial_sums] != 1} {
  utl::error FLW 801 "lane macros not found: [lmap inst $macros {$inst getName}]"
}
set value_fifo [$block findInst $value_fifo]
set column_fifo [$block findInst $column_fifo]
set partial_sums [$block findInst $partial_sums]
lassign [macro_size $value_fifo] fifo_width fifo_height
lassign [macro_size [lindex $x_buffers 0]] xbuf_width xbuf_height

# standard-cell area after scan insertion: each flop counts as its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# macro plan in core coordinates: instance, x, y, orientation
proc macro_plan {width height} {
  foreach name {input_column gather_column halo fifo_width fifo_height xbuf_width xbuf_height
    value_fifo column_fifo partial_sums x_buffers} {
    upvar $name $name
  }
  set xbuf_a [expr {$input_column + $fifo_width + 2 * $halo}]
  set xbuf_b [expr {$xbuf_a + $xbuf_width + $gather_column}]
  return [list \
    [list $value_fifo $input_column [expr {$height - $fifo_height}] R0] \
    [list $column_fifo $input_column 0.0 MX] \
    [list [lindex $x_buffers 0] $xbuf_a [expr {$height - $xbuf_height}] MY] \
    [list [lindex $x_buffers 1] $xbuf_b [expr {$height - $xbuf_height}] R0] \
    [list $partial_sums [expr {$width - $fifo_width}] 0.0 MX]]
}

# rows between two macros, or a macro and the edge, are either absent or long enough for a tap
proc check_row_gaps {plan width height} {
  upvar halo halo
  set spans {}
  foreach entry $plan {
    lassign $entry inst x y
    lassign [macro_size $inst] w h
    lappend spans [list [expr {$x - $halo}] [expr {$x + $w + $halo}] [expr {$y - $halo}] [expr {$y + $h + $halo}] [$inst getName]]
  }
  lappend spans [list -1e9 0.0 -1e9 1e9 "west edge"] [list $width 1e9 -1e9 1e9 "east edge"]
  foreach left $spans {
    foreach right $spans {
      lassign $left lx0 lx1 ly0 ly1 lname
      lassign $right rx0 rx1 ry0 ry1 rname
      set gap [expr {$rx0 - $lx1}]
      if {$gap > 0.01 && $gap < 14.0 && $ly0 < $ry1 && $ry0 < $ly1} {
        utl::error FLW 805 [format "rows of %.2f um between %s and %s get no tap" $gap $lname $rname]
      }
    }
  }
}

# area taken by macros and their halos, clipped to the core
proc blocked_area {plan width height} {
  upvar halo halo
  set xs [list 0.0 $width]
  set ys [list 0.0 $height]
  set boxes {}
  foreach entry $plan {
    lassign $entry inst x y
    lassign [macro_size $inst] w h
    set box [list [expr {max(0.0, $x - $halo)}] [expr {max(0.0, $y - $halo)}] \
      [expr {min($width, $x + $w + $halo)}] [expr {min($height, $y + $h + $halo)}]]
    lappend boxes $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# core size: width * height = cell area / utilization + area of the macros and their halos,
# width = aspect * height; the blocked area follows the macro plan, so a few passes settle it
set utilization $::env(LANE_UTILIZATION)
set aspect $::env(LANE_ASPECT)
set height [expr {sqrt(($cell_area / $utilization) / $aspect)}]
for {set pass 0} {$pass < 6} {incr pass} {
  set width [expr {$aspect * $height}]
  set blocked [blocked_area [macro_plan $width $height] $width $height]
  set height [expr {sqrt(($cell_area / $utilization + $blocked) / $aspect)}]
}
set height [snap $height $row_height]
set width [snap [expr {$aspect * $height}] $site_width]

# The outline was frozen at the RTL freeze, so a later netlist keeps it and the derived size is
# only reported, which shows how far the netlist has moved from the one that set it.
if {[info exists ::env(LANE_OUTLINE)] && $::env(LANE_OUTLINE) ne ""} {
  utl::info FLW 803 [format "lane core derived from this netlist %.3f x %.3f um, outline kept at %s um" \
    $width $height [join $::env(LANE_OUTLINE) " x "]]
  lassign $::env(LANE_OUTLINE) width height
}
set blocked [blocked_area [macro_plan $width $height] $width $height]
set start_utilization [expr {$cell_area / ($width * $height - $blocked)}]
utl::info FLW 802 [format "lane core %.3f x %.3f um: cells %.1f um2 (%d flops as scan flops), macros and halos %.1f um2, utilization %.3f" \
  $width $height $cell_area $flop_count $blocked $start_utilization]
check_row_gaps [macro_plan $width $height] $width $height

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site [$site getName]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# macros flush with the edges, pins toward their logic: the FIFOs face the input registers,
# the x buffers face the gather between them with their read ports low, and the partial-sum
# buffer faces the accumulator with its read port high
foreach entry [macro_plan $width $height] {
  lassign $entry inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# pins: records and x writes west, sums east, test and control north between the macros
set plan [macro_plan $width $height]
set gather_x0 [expr {[lindex $plan 2 1] + $xbuf_width}]
set gather_x1 [lindex $plan 3 1]
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
}
set west_value [port_names nz_value*]
set west_record [lmap name [port_names nz_*] {expr {$name in $west_value ? [continue] : $name}}]
set west_x [port_names x_wr_*]
set north_gather [port_names x_rd_*]
set north_control [port_names rst_n]
set north_test [concat [port_names bist_*] [port_names scan_*]]
set east_sums [port_names sum_*]

set value_bottom [expr {$height - 22.0}]
set_io_pin_constraint -pin_names $west_value -region [format "left:%.2f-%.2f" $value_bottom [expr {$height - 2.0}]]
set_io_pin_constraint -pin_names $west_value -group -order
set_io_pin_constraint -pin_names $west_record -region "left:2.00-22.00"
set_io_pin_constraint -pin_names $west_x -region [format "left:22.00-%.2f" $value_bottom]
set_io_pin_constraint -pin_names [port_names x_wr_data*] -group -order
# the clock enters between the x buffers, the nearest the north edge has to the registers' centre
set_io_pin_constraint -pin_names [concat $north_gather [port_names core_clk]] -region [format "top:%.2f-%.2f" $gather_x0 $gather_x1]
set_io_pin_constraint -pin_names [concat $north_control $north_test] \
  -region [format "top:%.2f-%.2f" [expr {[lindex $plan 3 1] + $xbuf_width + $halo}] [expr {$width - 2.0}]]
set_io_pin_constraint -pin_names $east_sums -region [format "right:%.2f-%.2f" [expr {$fifo_height + $halo + 2.0}] [expr {$height - 2.0}]]
set_io_pin_constraint -pin_names [port_names sum_data*] -group -order
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# lower density over the multiplier where a first placement without timing puts it, its cells
# found by name; the placement is undone, and the grid's straps there are sparser
global_placement -density $::env(PLACE_DENSITY)
set xs {}
set ys {}
set multiplier_area 0.0
foreach cell [get_cells -quiet -regexp {(.*\.)?u_mul\..*}] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set multiplier_area [expr {$multiplier_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {[llength $xs] > 0} {
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] * 9 / 10}]
  set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity [expr {100.0 * $::env(LANE_MULTIPLIER_DENSITY) / $::env(PLACE_DENSITY)}]
  lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
  utl::info FLW 804 [format "multiplier at x %.2f to %.2f, y %.2f to %.2f um: %d cells, %.1f um2, at most %.0f%% of the placement density" \
    $x0 $x1 $y0 $y1 [llength $xs] $multiplier_area [$blockage getMaxDensity]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus NONE
  }
}
