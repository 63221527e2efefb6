proc fail {message} {
  puts "vt census: $message"
  puts "vt census failed: $::env(MODE) $::env(CORNER)"
  exit 1
}

foreach name {MODE CORNER SDC DEF SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "vt census: $name is not set"
    puts "vt census failed"
    exit 1
  }
}
foreach name {BLOCK_LEFS BLOCK_LIBS} {
  if {![info exists ::env($name)]} {
    set ::env($name) {}
  }
}
if {![dict exists {slow SS typical TT fast FF} $::env(CORNER)]} {
  fail "no corner $::env(CORNER), only slow, typical and fast"
}
foreach file [concat $::env(SDC) $::env(DEF) $::env(SPEF) $::env(BLOCK_LEFS) $::env(BLOCK_LIBS)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# cell libraries of the corner, blocks and memories
source [file join [file dirname [info script]] kit_views.tcl]
read_cell_libraries $::env(CORNER) {slow SS typical TT fast FF}
read_memory_libraries
foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}

# routed layout, constraints as sign-off reads them, then the sign-off run's parasitics
read_layout_lefs $::env(BLOCK_LEFS)
read_def $::env(DEF)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "constraints not read: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "parasitics not read: $message"
}

# sign-off times with on-chip variation and checks recovery at asynchronous resets
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set worst_before [sta::worst_slack_cmd max]
if {![string is double -strict $worst_before] || abs($worst_before) > 1e-6} {
  fail "no setup slack in the session ($worst_before)"
}

# kind of a kit cell; physical cells are left out of the standard cells
proc cell_kind {base cell} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    return physical
  }
  if {[regexp {^TIE} $base]} {
    return tie
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} {
    return register
  }
  if {[regexp {^(BUF|HB|INV)} $base]} {
    return buffer
  }
  return logic
}

# worst setup slack of every path through a cell, ps, or {} when none is constrained
proc cell_slack {cell} {
  set worst {}
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# late delay of each arc and setup check of a cell, the larger of rise and fall, by pin pair
set arc_roles {combinational {Reg Clk to Q} {Reg Set/Clr} {Latch D to Q} {Latch En to Q} setup recovery}
proc cell_arcs {cell} {
  set arcs [dict create]
  foreach edge [get_timing_edges -of_objects $cell] {
    set role [lrange [get_property $edge full_name] 3 end]
    if {$role ni $::arc_roles} {
      continue
    }
    set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    set key [list [get_full_name [get_property $edge from_pin]] [get_full_name [get_property $edge to_pin]] $role]
    if {![dict exists $arcs $key] || $delay > [dict get $arcs $key]} {
      dict set arcs $key $delay
    }
  }
  return $arcs
}

# the largest arc delay that a twin adds at this cell's own load and input slew
proc twin_delta {cell own_arcs twin own} {
  replace_cell $cell $twin
  set twin_arcs [cell_arcs $cell]
  replace_cell $cell $own
  set delta {}
  dict for {key delay} $own_arcs {
    if {![dict exists $twin_arcs $key]} {
      return {}
    }
    set difference [expr {[dict get $twin_arcs $key] - $delay}]
    if {$delta eq {} || $difference > $delta} {
      set delta $difference
    }
  }
  return $delta
}

# census of the design's own cells
set flavours {SL L R}
set kinds {register clock buffer logic tie}
set counts [dict create]
set slvt_cells {}
set blocks 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    incr blocks
    continue
  }
  set kind [cell_kind $base $cell]
  dict incr counts $kind,$flavour
  if {$flavour eq "SL" && $kind ne "physical"} {
    lappend slvt_cells [list $cell $base $kind]
  }
}
proc count {kinds flavours} {
  set total 0
  foreach kind $kinds {
    foreach flavour $flavours {
      if {[dict exists $::counts $kind,$flavour]} {
        incr total [dict get $::counts $kind,$flavour]
      }
    }
  }
  return $total
}
set standard [count $kinds $flavours]
if {$standard == 0 || [llength $slvt_cells] != [count $kinds SL]} {
  fail "no standard cells in $::env(DEF)"
}

# slack and twin deltas of every SLVT cell
set bins {{under 0} 0 {0 to 20} 20 {20 to 50} 50 {50 to 100} 100 {100 to 200} 200 {200 and over} inf}
set rows {}
set no_twin 0
foreach item $slvt_cells {
  lassign $item cell base kind
  set slack [cell_slack $cell]
  set own ${base}_ASAP7_75t_SL
  set arcs [cell_arcs $cell]
  set deltas {}
  foreach flavour {R L} {
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]
    if {[llength $twin] == 0 || [dict size $arcs] == 0} {
      lappend deltas {}
      continue
    }
    lappend deltas [twin_delta $cell $arcs [get_name $twin] $own]
  }
  if {[lindex $deltas 0] eq {} && $kind ne "tie"} {
    incr no_twin
  }
  lappend rows [list [get_full_name $cell] $own $kind $slack {*}$deltas]
}

# the worst path through each SLVT cell, with every SLVT cell on it changed to its twin together
set delta_of [dict create]
foreach row $rows {
  dict set delta_of [lindex $row 0] [lrange $row 4 5]
}
proc worst_path {cell kind} {
  if {$kind eq "register"} {
    set paths [concat [find_timing_paths -from $cell -path_delay max -sort_by_slack] \
                 [find_timing_paths -to $cell -path_delay max -sort_by_slack]]
  } else {
    set paths [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
                 -path_delay max -sort_by_slack]
  }
  set worst {}
  foreach path $paths {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
set path_rows {}
foreach item $slvt_cells row $rows {
  lassign $item cell base kind
  set path [worst_path $cell $kind]
  if {$path eq {} || [lindex $row 3] eq {}} {
    lappend path_rows {}
    continue
  }
  set instances {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      lappend instances [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set sums {0.0 0.0}
  set slvt_on_path 0
  foreach instance [lsort -unique $instances] {
    if {![dict exists $delta_of $instance]} {
      continue
    }
    incr slvt_on_path
    set sums [lmap sum $sums delta [dict get $delta_of $instance] {expr {$delta eq {} ? $sum : $sum + $delta}}]
  }
  lappend path_rows [list [get_property $path slack] $slvt_on_path {*}$sums]
}

# the layout must time as before the swaps
set worst_after [sta::worst_slack_cmd max]
if {abs($worst_after - $worst_before) > 1e-15} {
  fail "worst slack moved from $worst_before to $worst_after s after the twins were put back"
}
set worst_ps [expr {$worst_before * 1e12}]

# histogram by kind, ps
proc bin_of {slack} {
  if {$slack eq {}} {
    return unconstrained
  }
  foreach {name limit} $::bins {
    if {$limit eq "inf" || $slack < $limit} {
      return $name
    }
  }
}
set histogram [dict create]
set faster [dict create R 0 L 0]
set constrained 0
set deltas [dict create R {} L {}]
foreach row $rows {
  lassign $row name master kind slack delta_r delta_l
  dict incr histogram $kind,[bin_of $slack]
  dict incr histogram all,[bin_of $slack]
  if {$slack eq {}} {
    continue
  }
  incr constrained
  foreach flavour {R L} delta [list $delta_r $delta_l] {
    if {$delta eq {}} {
      continue
    }
    dict lappend deltas $flavour $delta
    if {$slack > $delta} {
      dict incr faster $flavour
    }
  }
}
set path_faster [dict create R 0 L 0]
set path_counts {}
foreach row $rows path_row $path_rows {
  if {$path_row eq {}} {
    continue
  }
  lassign $path_row path_slack slvt_on_path sum_r sum_l
  lappend path_counts $slvt_on_path
  foreach flavour {R L} sum [list $sum_r $sum_l] {
    if {[lindex $row 3] > $sum} {
      dict incr path_faster $flavour
    }
  }
}
proc median {values} {
  set sorted [lsort -real $values]
  if {[llength $sorted] == 0} {
    return 0.0
  }
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set report [open $::env(REPORT) w]
puts $report "threshold flavours of the standard cells: $design $::env(MODE) $::env(CORNER)"
puts $report "layout $::env(DEF)"
puts $report "parasitics $::env(SPEF)"
puts $report "constraints $::env(SDC)"
puts $report [format "worst setup slack of the session %.2f ps" $worst_ps]
puts $report ""
puts $report [format "%-22s %8s %8s %8s %8s" cells SLVT LVT RVT all]
foreach kind [concat $kinds physical] {
  set line [format "%-22s" $kind]
  foreach flavour $flavours {
    append line [format " %8d" [count $kind $flavour]]
  }
  puts $report "$line [format %8d [count $kind $flavours]]"
}
set share_line [format "%-22s" "standard cells"]
foreach flavour $flavours {
  append share_line [format " %8d" [count $kinds $flavour]]
}
puts $report "$share_line [format %8d $standard]"
foreach {label kind_list} [list "standard, no ties" {register clock buffer logic} "every kit cell" [concat $kinds physical]] {
  puts $report [format "%-22s %7.1f%% of %d" "SLVT share, $label" \
                  [expr {100.0 * [count $kind_list SL] / [count $kind_list $flavours]}] [count $kind_list $flavours]]
}
set share [expr {100.0 * [count $kinds SL] / $standard}]
puts $report [format "%-22s %7.1f%% of %d, ties in, taps, fillers and decaps out" "SLVT share" $share $standard]
puts $report "blocks and macros      $blocks"
puts $report ""
puts $report "worst setup slack through each SLVT cell, ps (smallest over its pins); buffer takes in delay cells and inverters"
set header [format "%-14s" kind]
foreach {name limit} $bins {
  append header [format " %12s" $name]
}
puts $report "$header [format %13s unconstrained] [format %7s all]"
foreach kind [concat $kinds all] {
  set line [format "%-14s" $kind]
  set total 0
  foreach bin [concat [dict keys $bins] unconstrained] {
    set number [expr {[dict exists $histogram $kind,$bin] ? [dict get $histogram $kind,$bin] : 0}]
    incr total $number
    append line [format " %12d" $number]
  }
  puts $report "$line [format %7d $total]"
}
puts $report ""
puts $report "twin delay, largest arc or setup increase at the cell's own load and input slew, ps"
foreach flavour {R L} name {RVT LVT} {
  set values [dict get $deltas $flavour]
  puts $report [format "%s twin: median %.1f, largest %.1f; slack above it at %d of %d constrained SLVT cells" \
                  $name [median $values] [tcl::mathfunc::max 0.0 {*}$values] [dict get $faster $flavour] $constrained]
}
puts $report "SLVT cells without a twin: $no_twin"
puts $report [format "worst path through each constrained SLVT cell: median %d SLVT cells, at most %d" \
                [median $path_counts] [tcl::mathfunc::max 0 {*}$path_counts]]
foreach flavour {R L} name {RVT LVT} {
  puts $report [format "%s twins of every SLVT cell on that path together: slack above their sum at %d of %d" \
                  $name [dict get $path_faster $flavour] $constrained]
}
close $report

set table [open [file rootname $::env(REPORT)].tsv w]
puts $table [join {instance master kind slack_ps rvt_delta_ps lvt_delta_ps path_slvt_cells path_rvt_delta_ps path_lvt_delta_ps} \t]
set table_rows [lmap row $rows path_row $path_rows {
  set path_row [expr {$path_row eq {} ? {{} {} {} {}} : $path_row}]
  list {*}$row {*}[lrange $path_row 1 end] [expr {[lindex $row 3] eq {} ? 1e9 : [lindex $row 3]}]
}]
foreach row [lsort -real -index end $table_rows] {
  set fields [lrange $row 0 2]
  foreach value [lrange $row 3 end-1] {
    lappend fields [expr {$value eq {} ? "none" : [string is integer -strict $value] ? $value : [format %.2f $value]}]
  }
  puts $table [join $fields \t]
}
close $table

puts [format "vt census %s %s %s: %d standard cells, SLVT %d (%.1f%%), LVT %d, RVT %d; worst slack %.1f ps;\
 of %d constrained SLVT cells %d (%d) have slack above the RVT (LVT) twin's delay, %d (%d) above that of\
 every SLVT cell on their worst path" \
        $design $::env(MODE) $::env(CORNER) $standard [count $kinds SL] $share [count $kinds L] [count $kinds R] \
        $worst_ps $constrained [dict get $faster R] [dict get $faster L] [dict get $path_faster R] [dict get $path_faster L]]
