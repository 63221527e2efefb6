source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# parasitics of the routed nets, as the final report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/6_eco_check.spef
write_spef $eco_spef
read_spef $eco_spef

# targets by query: nets over a slew or capacitance limit, and paths under the hold target at any
# corner. The flow repairs hold to zero slack alone, so hold is brought to the target here, on
# parasitics that read within 0.2 ps of sign-off's (runs/24_drop_and_hold.rst)
set hold_target $::env(ECO_HOLD_TARGET)
report_check_types -max_slew -max_cap -violators
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
set hold_slack [sta::worst_slack -min]
puts [format "eco: %d slew and %d capacitance misses, worst hold slack %.2f ps against a target of %.1f ps" \
  $slew_count $cap_count $hold_slack $hold_target]
if {$slew_count == 0 && $cap_count == 0 && $hold_slack >= $hold_target} {
  puts "eco: nothing to repair"
  puts "eco: done"
  exit
}

proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# the repairs on the routed parasitics; cells in place stay there, and only new and resized ones
# are legalized
remove_fillers
set before [instance_state $block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
if {$slew_count > 0 || $cap_count > 0} {
  repair_design
}
# the target goes into the hold uncertainty, and repair pads only the paths under it
if {$hold_slack < $hold_target} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $hold_target}] $clock
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
}
foreach inst $held {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set after [instance_state $block]

set changed {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $name
  }
}

# every net of a new, resized or moved cell is routed again
set touched {}
foreach name $changed {
  set inst [$block findInst $name]
  puts "eco: $name [lindex [dict get $after $name] 0]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells changed, [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# fill, supply connections, and the final views in place of the flow's
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_check_types -max_slew -max_cap -violators
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "eco: done"
