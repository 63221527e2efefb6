# typical cell libraries, memories and blocks, as the power run reads them
source [file join [file dirname [info script]] kit_views.tcl]
read_cell_libraries typical {typical TT}
read_memory_libraries
foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}

# routed layout, its typical parasitics and the power run's port loads
read_layout_lefs $::env(BLOCK_LEFS)
foreach name {DEF SPEF PORTS ACTIVITY} {
  if {![file readable $::env($name)]} {
    puts "clock power: no file $::env($name)"
    exit 1
  }
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)

# workload activity on every pin, density in transitions per second
set activity [dict create]
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $stream
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {/ .} [plain $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
}

set report [open $::env(REPORT) w]
set ::failures {}
set scene [sta::cmd_scene]
set voltage [sta::OperatingConditions_voltage [[lindex [get_libs *] 0] default_operating_conditions]]
puts $report "voltage $voltage"

proc kind_of {ref} {
  switch -regexp -- $ref {
    {^(BUF|HB)} { return buffer }
    {^INV} { return inverter }
    {^ICG} { return gate }
    {^(DFF|SDF|DHL|DLL)} { return register }
    {^(fakeram|fakeregfile)} { return macro }
    {^spmv_lane$} { return lane }
  }
  return unknown
}

# clock trees from each clock port down to the clock pins, with levels counted from the port
set registers {}
set reached [dict create]
foreach clock $::env(CLOCKS) {
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    lappend ::failures "no clock port $clock"
    continue
  }
  set queue [list [list [get_nets -of_objects $port] port 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net driver level
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] > 1} {
      lappend ::failures "clock net [plain $net] has more than one driver"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [plain $cell]
      set ref [get_property $cell ref_name]
      set kind [kind_of $ref]
      set pin_name [get_property $pin lib_pin_name]
      if {[dict exists $reached [plain $pin]]} {
        lappend ::failures "[plain $pin] is reached twice by the clock trees"
        continue
      }
      dict set reached [plain $pin] 1
      if {$kind eq "unknown" || ($kind in {gate register} && $pin_name ne "CLK")} {
        lappend ::failures "clock net [plain $net] reaches $name ($ref) at pin $pin_name"
        continue
      }
      if {$kind in {buffer inverter gate}} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set load [get_nets -quiet -of_objects $output]
        if {$load eq ""} {
          lappend ::failures "clock tree cell $name drives no net"
          continue
        }
        puts $report [format "cell %s %s %s %s %s %d %s %.6e %.6e" $clock $kind $name $ref $driver [expr {$level + 1}] \
                        [plain $load] [$load pin_capacitance $scene max] [$load wire_capacitance $scene max]]
        lappend queue [list $load $name [expr {$level + 1}]]
      } else {
        puts $report "sink $clock $kind $name $ref $pin_name $driver"
        if {$kind eq "register"} {
          lappend registers $cell
        }
      }
    }
  }
}

# register internal power at the workload, then with only the clock pin toggling:
# every other pin keeps its duty, so the clock pin's state-dependent tables are weighted as before
set baseline [dict create]
foreach cell $registers {
  dict set baseline [plain $cell] [lindex [sta::instance_power $cell $scene] 0]
}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    set name [string map {/ .} [plain $pin]]
    if {[get_property $pin lib_pin_name] eq "CLK" || ![dict exists $activity $name]} {
      continue
    }
    set_power_activity -pins $pin -density 0 -duty [lindex [dict get $activity $name] 1]
  }
}
foreach cell $registers {
  set clock_part [lindex [sta::instance_power $cell $scene] 0]
  puts $report [format "register %s %.6e %.6e" [plain $cell] [dict get $baseline [plain $cell]] $clock_part]
}

puts $report "done"
close $report
if {[llength $::failures] > 0} {
  foreach failure [lrange $::failures 0 19] {
    puts "clock power: $failure"
  }
  puts "CLOCK POWER FAIL: [llength $::failures] failures"
  exit 1
}
puts "CLOCK POWER DONE"
