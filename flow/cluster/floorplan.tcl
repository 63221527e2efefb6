set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# lanes u_lane0 (north) to u_lane3 (south), the row-pointer buffer and the two reorder banks
set lanes [instances_of spmv_lane]
set row_pointers [instances_of fakeregfile_128x64]
set reorder_banks [instances_of fakeram_256x64]
if {[llength $lanes] != 4 || [llength $row_pointers] != 1 || [llength $reorder_banks] != 2} {
  utl::error FLW 821 "cluster blocks not found: [llength $lanes] lanes, [llength $row_pointers] row-pointer buffers, [llength $reorder_banks] reorder banks"
}
lassign [macro_size [lindex $lanes 0]] lane_width lane_height
lassign [macro_size [lindex $row_pointers 0]] pointer_width pointer_height
lassign [macro_size [lindex $reorder_banks 0]] bank_width bank_height

# lane origins on the pitch shared by the rows and the lanes' pin and strap tracks
set pitch_x 1.728
set pitch_y 2.16

# columns: a memory and its halos, or tapped rows, whichever is wider; spare width is shared out.
# Rows left between a memory and a lane narrower than a tap's reach are removed with the taps step,
# and such a strip carries only wires.
set tap_rows 14.0
set west_column [expr {max($pointer_width + 2 * $halo, $tap_rows + $halo)}]
set east_column [expr {max($bank_width + 2 * $halo, $tap_rows + $halo)}]
set north_band 12.0
set channel_limit 10.0
set lane_step [snap [expr {$lane_height + 8.0}] $pitch_y]
set channel [expr {$lane_step - $lane_height}]
if {$channel > $channel_limit} {
  utl::error FLW 822 [format "channel of %.2f um exceeds %.1f um" $channel $channel_limit]
}

# die on the 50 um bump grid; spare width goes mostly to the west column, where the lanes' 350
# west pins each meet the distributor and the x broadcast, spare height to the north band
set die_width [expr {50.0 * ceil(($west_column + $lane_width + $east_column) / 50.0)}]
set die_height [expr {50.0 * ceil((3 * $lane_step + $lane_height + $north_band) / 50.0)}]
set spare [expr {$die_width - $west_column - $lane_width - $east_column}]
set lane_x [expr {floor(($west_column + $::env(CLUSTER_WEST_SHARE) * $spare) / $pitch_x) * $pitch_x}]
set west_column $lane_x
set east_column [expr {$die_width - $lane_x - $lane_width}]
set north_band [expr {$die_height - 3 * $lane_step - $lane_height}]
utl::info FLW 823 [format "cluster die %.0f x %.0f um: lanes %.2f x %.2f um, channels %.2f um, west column %.2f, east column %.2f, north band %.2f um" \
  $die_width $die_height $lane_width $lane_height $channel $west_column $east_column $north_band]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site [$site getName]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)
set core_x1 [expr {double([[$block getCoreArea] xMax]) / $dbu}]

# lanes stacked from the south edge, lane 0 under the north band
foreach lane $lanes {
  regexp {([0-9]+)$} [$lane getName] -> index
  set lane_y [expr {(3 - $index) * $lane_step}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $lane_y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
}

# x pins at the middle of the west edge, row sums at the middle of the east edge; the row-pointer
# buffer above lane 1's nonzero pins and the reorder banks above and below the row sums, each centred midway
# between a VDD and a VSS bump of its column (at a multiple of the bump pitch in y), where the
# nearest bumps of both nets are equally far
set middle [expr {$die_height / 2}]
set x_half 14.0
set sums_half 10.0
set bump_pitch 50.0
set pointer [lindex $row_pointers 0]
# the row-pointer buffer stands against the west edge, so it must also clear lane 1's nonzero pins,
# which end 3 um below that lane's top
set pointer_y [snap [expr {$middle + 2 * $bump_pitch - $pointer_height / 2}] $row_height]
place_macro -macro_name [$pointer getName] -location [list 0 $pointer_y] -orientation MY
$pointer setPlacementStatus FIRM
set even_y [snap [expr {$middle + $bump_pitch - $bank_height / 2}] $row_height]
set odd_y [expr {floor(($middle - $bump_pitch - $bank_height / 2) / $row_height) * $row_height}]
place_macro -macro_name [[lindex $reorder_banks 0] getName] -location [list [expr {$core_x1 - $bank_width}] $even_y] -orientation R0
place_macro -macro_name [[lindex $reorder_banks 1] getName] -location [list [expr {$core_x1 - $bank_width}] $odd_y] -orientation MX
foreach bank $reorder_banks {
  $bank setPlacementStatus FIRM
}

# pins: nonzero slot k level with lane k, AHB-Lite, test, clocks and resets on the north edge
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
}
foreach lane $lanes {
  regexp {([0-9]+)$} [$lane getName] -> slot
  set lane_top [expr {(3 - $slot) * $lane_step + $lane_height}]
  set slot_pins {}
  for {set bit [expr {128 * $slot}]} {$bit < 128 * ($slot + 1)} {incr bit} {
    lappend slot_pins "nz_data\[$bit\]"
  }
  lappend slot_pins "nz_keep\[$slot\]"
  set_io_pin_constraint -pin_names $slot_pins -region [format "left:%.2f-%.2f" [expr {$lane_top - 25.0}] [expr {$lane_top - 3.0}]]
  set_io_pin_constraint -pin_names [lrange $slot_pins 0 127] -group -order
}
set_io_pin_constraint -pin_names [port_names x_*] -region [format "left:%.2f-%.2f" [expr {$middle - $x_half}] [expr {$middle + $x_half}]]
set_io_pin_constraint -pin_names [port_names x_data*] -group -order
set_io_pin_constraint -pin_names [concat [port_names nz_kind*] [port_names nz_valid] [port_names nz_ready]] \
  -region [format "left:%.2f-%.2f" [expr {$middle - $x_half - 8.0}] [expr {$middle - $x_half}]]
set_io_pin_constraint -pin_names [port_names rs_*] -region [format "right:%.2f-%.2f" [expr {$middle - $sums_half}] [expr {$middle + $sums_half}]]
set_io_pin_constraint -pin_names [port_names rs_data*] -group -order
set_io_pin_constraint -pin_names [concat [port_names ahb_*] [port_names fabric_*]] \
  -region [format "top:%.2f-%.2f" 2.0 [expr {$die_width / 2}]]
set_io_pin_constraint -pin_names [concat [port_names core_rst_n] [port_names scan_*] [port_names mbist_*]] \
  -region [format "top:%.2f-%.2f" [expr {$die_width / 2}] [expr {$die_width - 2.0}]]

# the core clock enters above the line of the lanes' clock pins, which its spine follows down
set lane_clock [[lindex $lanes 0] findITerm core_clk]
set lane_clock_box [[lindex [[$lane_clock getMTerm] getMPins] 0] getBBox]
set spine_x [expr {$lane_x + ([$lane_clock_box xMin] + [$lane_clock_box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set_io_pin_constraint -pin_names core_clk -region [format "top:%.2f-%.2f" [expr {$spine_x - 3.0}] [expr {$spine_x + 3.0}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# until the cluster's tree exists, the lanes' clock pins are timed early by the delay of the lanes'
# own trees (from their slow views), as the cluster's tree will drive them
set lane_tree 0.0
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *spmv_lane* [file tail $library]]} {
    set library_file [open $library]
    set text [read $library_file]
    close $library_file
    if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)} $text -> values]} {
      set values [lsort -real [split $values ,]]
      set lane_tree [lindex $values [expr {[llength $values] / 2}]]
    }
  }
}
if {$lane_tree > 0} {
  set lane_clocks [get_pins [lmap lane $lanes {expr {"[$lane getName]/core_clk"}}]]
  set_clock_latency [expr {-$lane_tree}] $lane_clocks
  utl::info FLW 824 [format "lane clock pins timed %.1f ps early until the tree is built" $lane_tree]
}
