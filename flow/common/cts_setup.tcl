# latencies that stood for the blocks' own trees before this tree end here
unset_clock_latency [all_registers -clock_pins]

# clock wires priced as routed on M5 rather than the platform's average
set_wire_rc -clock -layer M5

# a clock gate drives only the first buffers of its branch, so it takes the smallest gate. Where
# CLOCK_GATE_SPAN is set, a gate whose registers spread wider than one branch reaches is copied once
# for each group of its registers that lie together, and each copy stands at the centre of its
# group; elsewhere the gate stands at the centre of all its registers, since a copy's clock input
# toggles every cycle whatever its enable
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
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm getInst] eq $gate ? [continue] : $iterm}}]
  set groups [list $sinks]
  if {[info exists ::env(CLOCK_GATE_SPAN)]} {
    set groups [clock_gate_groups $sinks $::env(CLOCK_GATE_SINKS) [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]]
  }
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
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

# the partitions get the clock from a spine: a tap buffer beside each one's clock pin, the taps paired
# from the south with a driver beside each pair's southern tap, and both drivers on a root beside the
# second tap, so that every wire of the spine spans one partition step and the pins see the clock
# within the delay of one such wire; the tree builder then balances the level's own registers
# against the spine
if {[info exists ::env(CLOCK_SPINE_BLOCK)]} {
  set offset [expr {round($::env(CLOCK_SPINE_OFFSET) * $dbu)}]
  proc spine_buffer {block master name input output x y} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$input ne "NULL"} {
      [$buffer findITerm A] connect $input
    }
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }
  foreach clock [all_clocks] {
    set clock_net [[$block findBTerm [get_name [get_property $clock sources]]] getNet]
    set pins [lmap iterm [$clock_net getITerms] {
      expr {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_SPINE_BLOCK) ? $iterm : [continue]}
    }]
    if {[llength $pins] == 0} {
      continue
    }
    if {[llength $pins] != 4} {
      utl::error FLW 915 "[$clock_net getName]: the spine is laid out for four partitions, found [llength $pins]"
    }
    set spine_net [odb::dbNet_create $block "[$clock_net getName]_spine"]
    set taps {}
    foreach iterm $pins {
      set partition [$iterm getInst]
      set tap_net [odb::dbNet_create $block "[$clock_net getName]_[$partition getName]"]
      $iterm disconnect
      $iterm connect $tap_net
      lassign [$iterm getAvgXY] found x y
      lappend taps [spine_buffer $block $::env(CLOCK_TAP_CELL) "[$clock_net getName]_tap_[$partition getName]" NULL $tap_net \
        $x [expr {[[$partition getBBox] yMax] + $offset}]]
    }
    set taps [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $taps]
    set buffers $taps
    foreach {south north} $taps {
      set pair_net [odb::dbNet_create $block "[$south getName]_pair"]
      lassign [$south getLocation] x y
      lappend buffers [spine_buffer $block $::env(CLOCK_SPINE_CELL) "[$south getName]_pair_driver" $spine_net $pair_net \
        [expr {$x + [[$south getMaster] getWidth] + $offset}] $y]
      [$south findITerm A] connect $pair_net
      [$north findITerm A] connect $pair_net
    }
    set second [lindex $taps 1]
    lassign [$second getLocation] x y
    lappend buffers [spine_buffer $block $::env(CLOCK_SPINE_CELL) "[$clock_net getName]_spine_root" $clock_net $spine_net \
      [expr {$x + [[$second getMaster] getWidth] + $offset}] $y]

    # legal sites first, then fixed, so that neither the tree builder nor the repairs move or size them
    detailed_placement
    foreach buffer $buffers {
      $buffer setPlacementStatus FIRM
      $buffer setDoNotTouch 1
      [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    utl::info FLW 914 "[$clock_net getName]: [llength $taps] partitions on a spine of [llength $buffers] buffers"
  }
}
