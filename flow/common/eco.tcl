source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# parasitics of the routed nets, as the final report extracts them
define_process_corner -ext_model_index 0 X
set eco_spef $::env(RESULTS_DIR)/6_eco_check.spef
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
extract_routed $eco_spef

proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# start of an edit on the routed database: cells in place are locked, so that only new and resized
# ones are legalized, and global routing follows the edit; returns the state to compare against
proc edit_begin {block} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  return [list [instance_state $block] $held]
}

# end of an edit: new and resized cells are legalized, and every net of a new, resized or moved
# cell, clock nets included, is routed again, and so is every net named in ::rerouted
set ::rerouted {}
proc edit_end {block begun drc_report} {
  lassign $begun before held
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
  set touched {}
  foreach name $changed {
    set inst [$block findInst $name]
    puts "eco: $name [lindex [dict get $after $name] 0]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique [concat $touched $::rerouted]]
  set ::rerouted {}
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells changed, [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

# clock slew: the constraints limit the transition at every clock pin, which the timer does not
# check on propagated clocks. The tree builder sizes the leaves for the limit but places trunk
# buffers in the channels on both sides of a lane, and their routed wires go round the lane; a
# net's sinks over the aim at any corner are read here on the routed parasitics
proc clock_slew_misses {block aim} {
  set misses [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "eco: clock pin $name not found in the timer"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $aim} {
        dict lappend misses [$net getName] [list $slew $iterm]
      }
    }
  }
  return $misses
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a net with a sink over the aim gets a second driver, a copy of its buffer beside the first on the
# same input net, which takes the worst sink and every sink nearer to it than to the driver; each
# driver's wire then runs to one side of the lane only
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc split_clock_net {block net sinks} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    puts "eco: clock net [$net getName] has no driver in the block, not split"
    return 0
  }
  set driver [$output getInst]
  set master [$driver getMaster]
  set input {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend input $iterm
    }
  }
  if {![string match BUF* [$master getName]] || [llength $input] != 1} {
    puts "eco: clock net [$net getName] is driven by [$driver getName] ([$master getName]), not split"
    return 0
  }
  set worst [lindex [lsort -real -decreasing -index 0 $sinks] 0 1]
  set origin [$driver getLocation]
  set far [[$worst getInst] getLocation]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    if {$iterm eq $worst || [distance $location $far] < [distance $location $origin]} {
      lappend moved $iterm
    }
  }
  set index 0
  while {[$block findInst [$driver getName]_split$index] ne "NULL" ||
         [$block findNet [$net getName]_split$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block $master [$driver getName]_split$index]
  set copy_net [odb::dbNet_create $block [$net getName]_split$index]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$copy getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] eq [[[lindex $input 0] getMTerm] getName]} {
      $iterm connect [[lindex $input 0] getNet]
    } elseif {[$mterm getName] eq [[$output getMTerm] getName]} {
      $iterm connect $copy_net
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setOrient [$driver getOrient]
  $copy setLocation {*}$origin
  $copy setPlacementStatus PLACED
  puts [format "eco: clock net %s split, %s (%s) takes %d of its sinks, the worst %s" [$net getName] \
    [$copy getName] [$master getName] [llength $moved] [pin_name $worst]]
  lappend ::rerouted $net
  return 1
}

# up to two rounds of splits, each on the parasitics of the last, and a third reading
set slew_aim $::env(CLOCK_SLEW_AIM)
set layout_edits 0
for {set round 1} {$round <= 3} {incr round} {
  set misses [clock_slew_misses $block $slew_aim]
  puts [format "eco: clock slew round %d: %d clock nets with sinks over %.1f ps" $round [dict size $misses] $slew_aim]
  dict for {name sinks} $misses {
    foreach sink [lsort -real -decreasing -index 0 $sinks] {
      puts [format "eco:   %s %.1f ps at %s" $name [lindex $sink 0] [pin_name [lindex $sink 1]]]
    }
  }
  if {[dict size $misses] == 0} {
    break
  }
  if {$round == 3} {
    puts "eco: clock slew over the aim after two rounds, left to the clock slew check"
    break
  }
  set begun [edit_begin $block]
  set split 0
  dict for {name sinks} $misses {
    incr split [split_clock_net $block [$block findNet $name] $sinks]
  }
  if {$split == 0} {
    global_route -end_incremental
    puts "eco: no clock net could be split"
    break
  }
  incr layout_edits $split
  edit_end $block $begun $::env(REPORTS_DIR)/6_eco_clock_drc_$round.rpt
  extract_routed $eco_spef
}

# setup: paths under the target on the routed parasitics are repaired, routed and extracted again
# in rounds, each kept only where it gains
set setup_target $::env(ECO_SETUP_TARGET)
set setup_slack [sta::worst_slack -max]
puts [format "eco: worst setup slack %.2f ps against a target of %.1f ps" $setup_slack $setup_target]
if {$setup_slack < $setup_target} {
  report_checks -path_delay max -format end -group_path_count 10
  remove_fillers
  repair_routed_timing -setup_margin $setup_target -skip_hold -rounds 3 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
  extract_routed $eco_spef
  report_checks -path_delay max -format end -group_path_count 10
  incr layout_edits
}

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
  if {$layout_edits == 0} {
    puts "eco: done"
    exit
  }
} else {
  # the repairs on the routed parasitics
  set begun [edit_begin $block]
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
  edit_end $block $begun $::env(REPORTS_DIR)/6_eco_drc.rpt
}

# fill, supply connections, and the final views in place of the flow's
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_routed $::env(RESULTS_DIR)/6_final.spef
report_check_types -max_slew -max_cap -violators
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "eco: done"
