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
foreach name {DEF SPEF SDC CHAINS} {
  if {![file readable $::env($name)]} {
    puts "clock census: no file $::env($name)"
    exit 1
  }
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

set report [open $::env(REPORT) w]
puts $report "census $::env(MODE) $::env(CORNER) $::env(DEF) $::env(SPEF) $::env(SDC)"
set ::failures {}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# tree walk from a clock pin back to the clock port, memoized by driver pin
set ::walks [dict create]
set ::net_objects [dict create]
proc tree_walk {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    lappend ::failures "clock pin [get_full_name $pin] has no net"
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] == 1 && [llength $driver] == 0} {
      dict set ::net_objects [get_full_name $net] $net
      return [list [list port [get_full_name $port] [get_full_name $net]]]
    }
    lappend ::failures "clock net [get_full_name $net] has [llength $driver] drivers"
    return {}
  }
  set key [get_full_name $driver]
  if {[dict exists $::walks $key]} {
    return [dict get $::walks $key]
  }
  set cell [get_cells -of_objects $driver]
  set ref [get_property $cell ref_name]
  switch -regexp -- $ref {
    {^(BUF|HB)} { set kind buffer; set input A }
    {^INV} { set kind inverter; set input A }
    {^ICG} { set kind gate; set input CLK }
    default {
      lappend ::failures "clock tree cell [get_full_name $cell] ($ref) of unknown kind"
      return {}
    }
  }
  set upstream [tree_walk [get_pins -of_objects $cell -filter "name == $input"]]
  if {$upstream eq ""} {
    return {}
  }
  dict set ::net_objects [get_full_name $net] $net
  set walk [concat $upstream [list [list $kind [get_full_name $cell] [get_full_name $net]]]]
  dict set ::walks $key $walk
  return $walk
}

# clock trees: sinks with their late rising arrival and depth, tree cells and nets
foreach clock $::env(CLOCKS) {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend ::failures "no clock $clock in $::env(SDC)"
    continue
  }
  puts $report "section tree $clock"
  set cells [dict create]
  set nets [dict create]
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks register $pin
    }
  }

  # every clock pin of the macros and lanes, two-port memories having two
  foreach cell [get_cells * -filter "ref_name !~ *_ASAP7_75t_*"] {
    set sink [expr {[get_property $cell ref_name] eq "spmv_lane" ? "lane" : "macro"}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach pin_clock [get_property $pin clocks] {
        if {[get_full_name $pin_clock] eq $clock} {
          lappend sinks $sink $pin
        }
      }
    }
  }

  foreach {sink pin} $sinks {
    set walk [tree_walk $pin]
    if {$walk eq ""} {
      continue
    }
    foreach step $walk {
      lassign $step kind name net
      if {$kind ne "port"} {
        dict set cells $name $kind
      }
      dict set nets $net 1
    }
    set arrival [get_property $pin arrival_max_rise]
    puts $report "sink $sink [get_full_name $pin] [expr {[llength $walk] - 1}] $arrival"
  }
  dict for {name kind} $cells {
    puts $report "cell $kind $name"
  }
  foreach name [dict keys $nets] {
    set db_net [sta::sta_to_db_net [dict get $::net_objects $name]]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      lappend ::failures "clock net $name has no routing"
      continue
    }
    puts $report [format "net %s %.3f" $name [expr {[$wire getLength] / double($microns)}]]
  }
}

# hold chain ends: worst hold slack and arrivals at the end pin and the chain's first input
proc object {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet $name]
}

if {$::env(CORNER) eq "fast"} {
  puts $report "section ends"
  set chains [open $::env(CHAINS)]
  while {[gets $chains line] >= 0} {
    if {[lindex $line 0] ne "end"} {
      continue
    }
    lassign $line - index class depth buffers root end
    set end_pin [object $end]
    set root_pin [object $root]
    if {$end_pin eq "" || $root_pin eq ""} {
      lappend ::failures "no pin $end or $root in the layout"
      continue
    }
    set values {}
    foreach property {slack_min_rise slack_min_fall arrival_min_rise arrival_min_fall} {
      lappend values [get_property $end_pin $property]
    }
    foreach property {arrival_min_rise arrival_min_fall} {
      lappend values [get_property $root_pin $property]
    }
    puts $report "end $index $end $root [join $values { }]"
  }
  close $chains
}

# shared launch and capture clock path of the worst paths: hold at the fast corner, setup at the slow one
proc transitions {pins} {
  set edge rise
  set result {}
  foreach pin $pins {
    lappend result $edge
    if {[get_property $pin direction] eq "output" && [string match INV* [get_property [get_cells -quiet -of_objects $pin] ref_name]]} {
      set edge [dict get {rise fall fall rise} $edge]
    }
  }
  return $result
}

set delay_type [dict get {fast min slow max} $::env(CORNER)]
set check [dict get {min hold max setup} $delay_type]
puts $report "section paths $check"
set path_ends [find_timing_paths -path_delay $delay_type -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange $path_ends 0 [expr {$::env(PATHS) - 1}]]
foreach path_end $path_ends {
  set role [string map {{ } _} [$path_end check_role]]
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set launch [lrange [lreverse [[[$path_end path] start_path] pins]] 0 end-1]
  set capture_path [$path_end target_clk_path]
  set capture [expr {$capture_path eq "NULL" ? {} : [lreverse [$capture_path pins]]}]
  if {[llength $launch] < 2 || [llength $capture] < 2} {
    puts $report "path $endpoint $slack $role unclocked"
    continue
  }
  set common -1
  foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin eq "" || $capture_pin eq "" || [get_full_name $launch_pin] ne [get_full_name $capture_pin]} {
      break
    }
    incr common
  }
  set edges [transitions $launch]
  set launch_arrival [get_property [lindex $launch end] arrival_${delay_type}_[lindex $edges end]]
  if {$common < 0} {
    set common_name none
    set common_arrival 0.0
  } else {
    set common_name [get_full_name [lindex $launch $common]]
    set common_arrival [get_property [lindex $launch $common] arrival_${delay_type}_[lindex $edges $common]]
  }
  puts $report "path $endpoint $slack $role [get_full_name [lindex $launch end]] $common_name $common_arrival $launch_arrival"
}

puts $report "section done"
close $report
if {[llength $::failures] > 0} {
  foreach failure [lrange $::failures 0 19] {
    puts "clock census: $failure"
  }
  puts "CLOCK CENSUS FAIL $::env(MODE) $::env(CORNER): [llength $::failures] failures"
  exit 1
}
puts "CLOCK CENSUS DONE $::env(MODE) $::env(CORNER)"
