# environment: VIEW (flat or model), CORNER (slow or fast), RESULT; flat: TOP_NETLIST, LANE_NETLIST,
# TOP_SPEF, LANE_SPEF; model: CLUSTER_LIB, WRAPPER (the cluster as one instance of its Liberty cell)
# setup at the slow corner, hold at the fast one, of the cluster's port groups, with the same constraints
# in both views: clocks at the ports, port delays of 0 against the group's clock, func mode

source [file join [file dirname [info script]] kit_views.tcl]
set check [dict get {slow max fast min} $::env(CORNER)]
read_cell_libraries $::env(CORNER)

set flat [expr {$::env(VIEW) eq "flat"}]
if {$flat} {
  read_memory_libraries
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design spmv_cluster
  read_spef $::env(TOP_SPEF)
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LANE_SPEF)
  }
} else {
  read_liberty $::env(CLUSTER_LIB)
  read_verilog $::env(WRAPPER)
  link_design spmv_cluster_port_model
}

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_false_path -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_case_analysis 0 [get_ports {scan_en scan_mode mbist_en}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk fabric_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# the functional constraints' derates in both views: the model's checks hold the layout's derates
# already, its delay arcs none, so the level above applies its own to them
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$flat} {
  set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

set groups {
  nz core_clk {nz_data* nz_kind* nz_keep* nz_valid} {nz_ready}
  x core_clk {x_data* x_valid} {x_ready}
  rs core_clk {rs_ready} {rs_data* rs_valid}
  ahb fabric_clk {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}
    {ahb_hreadyout ahb_hresp ahb_hrdata*}
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay $::check -group_path_count 1]
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || [string is alpha $slack]} continue
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_property $path arrival] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

set result [open $::env(RESULT) w]
proc record {group kind found} {
  if {$found eq ""} {
    puts $::result "$group $kind none"
    puts "port model $::env(VIEW) $::env(CORNER) $group $kind: no constrained path"
    return
  }
  lassign $found slack arrival from to
  puts $::result [format "%s %s %.1f %.1f %s %s" $group $kind $slack $arrival $from $to]
  puts [format "port model %s %s %s %s: slack %.1f ps, arrival %.1f ps, %s to %s" \
    $::env(VIEW) $::env(CORNER) $group $kind $slack $arrival $from $to]
}

# inputs to registers: input delays alone, so that every constrained path from an input ends inside
foreach {group clock inputs outputs} $groups {
  set_input_delay 0 -clock $clock [get_ports $inputs]
}
foreach {group clock inputs outputs} $groups {
  record $group input [worst -from [get_ports $inputs]]
}
foreach {group clock inputs outputs} $groups {
  unset_input_delay -clock $clock [get_ports $inputs]
}

# registers to outputs: output delays alone, so that every constrained path to an output starts at a
# register; its arrival is the clock-to-output time from the clock port's edge
foreach {group clock inputs outputs} $groups {
  set_output_delay 0 -clock $clock [get_ports $outputs]
}
foreach {group clock inputs outputs} $groups {
  record $group output [worst -to [get_ports $outputs]]
}
close $result
puts "PORT MODEL DONE $::env(VIEW) $::env(CORNER)"
