# latencies that stood for the blocks' own trees before this tree end here
unset_clock_latency [all_registers -clock_pins]

# clock wires priced as routed on M5 rather than the platform's average
set_wire_rc -clock -layer M5

# registers that take the data inputs through no more than a buffer or two take the clock early:
# such an input may arrive at the mean clock arrival with no delay, so hold there needs padding at
# the pin, while the path into the register is short and has the setup to spare
if {[info exists ::env(CLOCK_EARLY_INPUTS)]} {
  set early_inputs [get_ports -filter "direction == input" $::env(CLOCK_EARLY_INPUTS)]
  set early_pins {}
  foreach pin [get_fanout -from $early_inputs -endpoints_only -levels 2] {
    if {[get_property $pin name] eq "D"} {
      lappend early_pins [get_pins -of_objects [$pin instance] -filter "name == CLK"]
    }
  }
  utl::info FLW 910 "[llength $early_pins] registers behind [llength $early_inputs] inputs take the clock $::env(CLOCK_EARLY_PS) ps early"
  set_clock_latency -$::env(CLOCK_EARLY_PS) $early_pins
}

# a clock gate serves a datapath word whose bits are spread over the block, so each gate is copied
# once for every group of its registers that lie together, and each copy placed among its group;
# neighbours on different gates then share the tree down to the copies
proc clock_gate_groups {sinks most span} {
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $most && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_gate_groups [lrange $sorted 0 $half-1] $most $span] \
    [clock_gate_groups [lrange $sorted $half end] $most $span]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gate_count 0
set copy_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gate_count
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm getInst] eq $gate ? [continue] : $iterm}}]
  set groups [clock_gate_groups $sinks $::env(CLOCK_GATE_SINKS) [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      $gate swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copy_count
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $group]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 911 "$gate_count clock gates, $copy_count copies placed among their registers"
