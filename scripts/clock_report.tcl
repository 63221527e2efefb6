# cell libraries of the corner
source [file join [file dirname [info script]] kit_views.tcl]
read_cell_libraries $::env(CORNER)

# the memories have one typical view, used at both corners
read_memory_libraries
foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}

# routed layout and its extracted parasitics
read_layout_lefs $::env(BLOCK_LEFS)
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# port groups of each mode: inputs, then outputs
# case analysis holds mbist_en in func and mbist, so its capture registers are timed in shift alone
set port_groups [dict get {
  func {
    nonzero {{nz_data* nz_kind* nz_keep* nz_valid} {nz_ready}}
    x_load {{x_data* x_valid} {x_ready}}
    row_sums {{rs_ready} {rs_data* rs_valid}}
    ahb {{ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready} {ahb_hreadyout ahb_hresp ahb_hrdata*}}
  }
  mbist {
    mbist {{} {mbist_done mbist_fail}}
  }
  shift {
    scan {{scan_in* mbist_en} {scan_out*}}
  }
} $::env(MODE)]

set ::failures {}

# registers by their clock pins, standard cells apart from macros and the lanes
proc is_cell_register {pin} {
  return [string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc register_clock_pins {inputs outputs} {
  set clock_pins {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from [get_ports $inputs] -flat -endpoints_only -trace_arcs enabled] {
      if {[get_property $pin is_port]} {
        continue
      }
      lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    }
  }
  foreach pin [get_fanin -to [get_ports $outputs] -flat -startpoints_only -trace_arcs enabled] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  set names [dict create]
  foreach pin $clock_pins {
    dict set names [get_full_name $pin] 1
  }
  return [dict keys $names]
}

proc arrivals {pin_names} {
  set values {}
  foreach name $pin_names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend ::failures "no clock arrival at $name"
      continue
    }
    lappend values $arrival
  }
  return $values
}

set ::lines {}
proc report_line {group clock pin_names} {
  set values [arrivals $pin_names]
  if {[llength $values] == 0} {
    return
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  lappend ::lines [format "%-12s %-11s %6d %8.1f %8.1f %8.1f %8.1f" $group $clock [llength $values] $low \
                     [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# registers of each clock
set clock_registers [dict create]
foreach clock $::env(CLOCKS) {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend ::failures "no clock $clock in $::env(SDC)"
    dict set clock_registers $clock {}
    continue
  }
  set names {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[is_cell_register $pin]} {
      lappend names [get_full_name $pin]
    }
  }
  if {[llength $names] == 0} {
    lappend ::failures "no register on clock $clock"
  }
  dict set clock_registers $clock [lsort $names]
}

# port registers by group and clock
set port_registers [dict create]
set block_lines {}
dict for {group ports} $port_groups {
  lassign $ports inputs outputs
  foreach pattern [concat $inputs $outputs] {
    if {[llength [get_ports -quiet $pattern]] == 0} {
      lappend ::failures "group $group: no port matches $pattern"
    }
  }
  set pins [register_clock_pins $inputs $outputs]
  set cell_pins {}
  set blocks [dict create]
  foreach name $pins {
    if {[is_cell_register [get_pins $name]]} {
      lappend cell_pins $name
    } else {
      dict set blocks [get_full_name [get_cells -of_objects [get_pins $name]]] 1
    }
  }
  if {[dict size $blocks] > 0} {
    lappend block_lines "$group: [dict size $blocks] macro or lane clock pins, [join [lsort [dict keys $blocks]] {, }]"
  }
  set found 0
  foreach clock $::env(CLOCKS) {
    set members {}
    set registers [dict get $clock_registers $clock]
    foreach name $cell_pins {
      if {[lsearch -exact -sorted $registers $name] >= 0} {
        lappend members $name
      }
    }
    if {[llength $members] > 0} {
      report_line $group $clock $members
      dict lappend port_registers $clock {*}$members
      incr found
    }
  }
  if {$found == 0} {
    lappend ::failures "group $group: no register of [join $::env(CLOCKS) {, }]"
  }
}

# every port register and every register of each clock
foreach clock $::env(CLOCKS) {
  if {[dict exists $port_registers $clock]} {
    report_line ports $clock [lsort -unique [dict get $port_registers $clock]]
  }
}
foreach clock $::env(CLOCKS) {
  report_line all $clock [dict get $clock_registers $clock]
}

# clock pins of the lanes and of the memory macros
foreach clock $::env(CLOCKS) {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set lanes {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[is_cell_register $pin]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "spmv_lane"} {
      lappend lanes [get_full_name $pin]
    } else {
      lappend macros [get_full_name $pin]
    }
  }
  report_line lane_pins $clock [lsort -unique $lanes]
  report_line macro_pins $clock [lsort -unique $macros]
}

set report [open $::env(REPORT) w]
puts $report "clock arrival at register clock pins, late rising edge, ps: $::env(MODE) $::env(CORNER)"
puts $report "layout $::env(DEF)"
puts $report "parasitics $::env(SPEF)"
puts $report [format "%-12s %-11s %6s %8s %8s %8s %8s" group clock count min mean max skew]
foreach line $::lines {
  puts $report $line
}
foreach line $block_lines {
  puts $report $line
}
close $report

foreach line $::lines {
  puts "clock $::env(MODE) $::env(CORNER) $line"
}
if {[llength $::failures] > 0} {
  foreach failure $::failures {
    puts "clock report: $failure"
  }
  puts "CLOCK REPORT FAIL $::env(MODE) $::env(CORNER)"
  exit 1
}
puts "CLOCK REPORT DONE $::env(MODE) $::env(CORNER)"
