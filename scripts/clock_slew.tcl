proc fail {message} {
  puts "clock slew: $message"
  puts "CLOCK SLEW FAIL $::env(MODE) $::env(CORNER)"
  exit 1
}

foreach name {MODE CORNER SDC DEF SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock slew: $name is not set"
    puts "CLOCK SLEW FAIL"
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

set ::failures {}

# cell libraries of the corner
source [file join [file dirname [info script]] kit_views.tcl]
read_cell_libraries $::env(CORNER) {slow SS typical TT fast FF}

# the memories have one typical view, used at every corner
read_memory_libraries
foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}

# routed layout and the sign-off run's parasitics of the corner
read_layout_lefs $::env(BLOCK_LEFS)
read_def $::env(DEF)
set design [[ord::get_db_block] getName]
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "parasitics not read: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "constraints not read: $message"
}

# clock-path slew limit of each clock, as the session holds it
# the timer has no query for it, so the constraints are written out and read back
set written [file rootname $::env(REPORT)].sdc
write_sdc $written
set limits [dict create]
set stream [open $written]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_max_transition\s.*-clock_path\s} $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{([^\}]*)\}\]\s*$} $line -> value clocks]} {
    fail "unparsed line in the written constraints: $line"
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock [format %g $value]
    }
  }
}
close $stream
if {[llength [all_clocks]] == 0} {
  fail "no clock in $::env(SDC)"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $limits $name]} {
    lappend ::failures "no clock-path slew limit on $name in $::env(SDC)"
  }
}

# kind of a clock network pin
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "spmv_lane"} {
    return lane
  }
  if {[get_property $cell is_memory]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[get_property $pin direction] eq "input"} {
    return tree_input
  }
  return tree_output
}

# every pin of the clock network
set network {}
foreach port [get_ports -filter "direction == input" *] {
  set pin [sta::get_port_pin_error port $port]
  if {[sta::is_clock $pin]} {
    lappend network $pin
  }
}
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      lappend network $pin
    }
  }
}
if {[llength $network] == 0} {
  fail "no clock network in $::env(DEF)"
}

# late slew, the larger of rise and fall, against the limit of every clock at the pin
set kinds {port tree_input tree_output clock_gate register macro lane}
set worst [dict create]
set count [dict create]
set over {}
foreach pin $network {
  set name [get_full_name $pin]
  set kind [pin_kind $pin]
  set slew -1.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || $value <= 0.0 || $value > 1e6} {
      lappend ::failures "no slew at $name"
      set slew {}
      break
    }
    set slew [expr {max($slew, $value)}]
  }
  if {$slew eq {}} {
    continue
  }
  set limit {}
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] == 0} {
    lappend ::failures "no clock at $name"
  }
  foreach clock $pin_clocks {
    set clock_name [get_name $clock]
    if {[dict exists $limits $clock_name] && ($limit eq {} || [dict get $limits $clock_name] < $limit)} {
      set limit [dict get $limits $clock_name]
    }
  }
  dict incr count $kind
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$limit ne {} && $slew > $limit} {
    lappend over [list $slew $limit $name $kind]
  }
}

set report [open $::env(REPORT) w]
puts $report "clock network slew, late, larger of rise and fall, ps: $design $::env(MODE) $::env(CORNER)"
puts $report "layout $::env(DEF)"
puts $report "parasitics $::env(SPEF)"
puts $report "constraints $::env(SDC)"
dict for {clock limit} $limits {
  puts $report "limit $clock $limit"
}
puts $report [format "%-12s %7s %8s  %s" kind pins worst pin]
set overall {0.0 {} {}}
foreach kind $kinds {
  if {![dict exists $worst $kind]} {
    continue
  }
  lassign [dict get $worst $kind] slew name
  puts $report [format "%-12s %7d %8.1f  %s" $kind [dict get $count $kind] $slew $name]
  if {$slew > [lindex $overall 0]} {
    set overall [list $slew $name $kind]
  }
}
puts $report "over the limit: [llength $over]"
foreach item [lsort -real -decreasing -index 0 $over] {
  lassign $item slew limit name kind
  puts $report [format "%8.1f %8.1f  %-12s %s" $slew $limit $kind $name]
}
close $report

foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $item slew limit name kind
  lappend ::failures [format "%.1f ps over the limit of %s ps at %s (%s)" $slew $limit $name $kind]
}
if {[llength $over] > 10} {
  lappend ::failures "[expr {[llength $over] - 10}] more pins over the limit in $::env(REPORT)"
}
lassign $overall slew name kind
set limit_text [join [lmap {clock limit} $limits {string cat "$clock $limit"}] {, }]
if {[llength $::failures] > 0} {
  foreach failure $::failures {
    puts "clock slew: $failure"
  }
  puts [format "CLOCK SLEW FAIL %s %s %s: %d pins, worst %.1f ps at %s (%s), %d over the limit (%s ps)" \
          $design $::env(MODE) $::env(CORNER) [llength $network] $slew $name $kind [llength $over] $limit_text]
  exit 1
}
puts [format "CLOCK SLEW PASS %s %s %s: %d pins, worst %.1f ps at %s (%s), limit %s ps" \
        $design $::env(MODE) $::env(CORNER) [llength $network] $slew $name $kind $limit_text]
