# environment: MODE, CORNER (slow or fast), SDC, TOP_NETLIST, LANE_NETLIST, REPORT,
# and for a routed layout TOP_SPEF and LANE_SPEF of that corner

source [file join [file dirname [info script]] kit_views.tcl]
read_cell_libraries $::env(CORNER)

# the memories have one typical view, used at both corners
read_memory_libraries

# the top with the lanes' netlist in place of their views
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design spmv_cluster

# parasitics of the routed layout, one lane's for each of its copies
set routed [info exists ::env(TOP_SPEF)]
if {$routed} {
  read_spef $::env(TOP_SPEF)
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

# placed netlists have ideal clocks, routed ones a built tree
set ::clock_tree_built $routed

# the port budgets count from the mean clock arrival at the top's own registers, as in the
# cluster's sign-off run, where the lanes are blocks; the lanes' registers stay out of that mean
rename all_registers all_registers_of_design
proc all_registers {args} {
  set found [all_registers_of_design {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set kept {}
  foreach pin $found {
    if {![string match u_lane* [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}
read_sdc $::env(SDC)
rename all_registers {}
rename all_registers_of_design all_registers

# a lane whose parasitics miss its instance would be timed without wires; unloaded outputs have none
set unannotated 0
if {$routed} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set listed [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]
  foreach name $listed {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
      if {[incr unannotated] <= 5} {
        puts "no parasitics: $name"
      }
    }
  }
  puts "[llength $listed] drivers without parasitics, $unannotated of them with loads"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded > $::env(REPORT)
report_checks -path_delay min -format full_clock_expanded >> $::env(REPORT)
set parasitics [expr {$routed ? "with parasitics" : "placed, no parasitics"}]
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps (%s)" $::env(MODE) $::env(CORNER) $setup $hold $parasitics]
if {$setup < 0 || $hold < 0 || $unannotated > 0} {
  puts "FLAT TIMING FAIL $::env(MODE) $::env(CORNER)"
  exit 1
}
puts "FLAT TIMING PASS $::env(MODE) $::env(CORNER)"
