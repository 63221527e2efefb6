proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "no scan flop SDFHx${drive}_ASAP7_75t_$flavour"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr count
  }

  # clock gates pass the clock while shifting
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm SE]
      if {[$pin getNet] ne $enable} {
        $pin disconnect
        $pin connect $enable
        incr gates
      }
    }
  }
  utl::info FLW 903 "scan: $count flops swapped for scan flops, $gates clock gate enables moved to scan_en"
}

# registers of each clock, by the timer's clock network
proc scan_domains {} {
  set domains {}
  set taken {}
  foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -edge_triggered -clock [get_name $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $taken $inst]} {
        lappend flops $inst
        dict set taken $inst 1
      }
    }
    if {[llength $flops]} {
      dict set domains [get_name $clock] $flops
    }
  }
  set unclocked [lmap inst [scan_flops] {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
  if {[llength $unclocked]} {
    utl::error FLW 904 "[llength $unclocked] scan flops have no clock, such as [[lindex $unclocked 0] getName]"
  }
  return $domains
}

# serpentine order in rows of the given height, each row alternating direction; of the four ways
# through, the one that ends nearest the scan output
proc scan_order {flops row_height end_x end_y} {
  set best {}
  set best_distance {}
  foreach first_direction {1 -1} {
    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set row [expr {int($y / $row_height)}]
      set key [expr {($row % 2 ? -$first_direction : $first_direction) * $x}]
      lappend keyed [list $row $key $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order [lmap entry $keyed {lindex $entry 2}]
    foreach candidate [list $order [lreverse $order]] {
      lassign [[lindex $candidate end] getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# never end on a synchroniser's first stage: the last flop trades places with the nearest one before it
proc scan_end_off_sync {order sync_pattern} {
  if {[string match $sync_pattern [[lindex $order end] getName]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $sync_pattern [[lindex $order $i] getName]]} {
        set swap [lindex $order $i]
        lset order $i [lindex $order end]
        lset order end $swap
        break
      }
    }
  }
  return $order
}

# chains by clock, in port order: a list of clock names and chain counts
proc scan_stitch {chains_by_clock sync_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set domains [scan_domains]
  foreach clock [dict keys $domains] {
    if {![dict exists $chains_by_clock $clock]} {
      utl::error FLW 907 "scan flops on $clock, which has no chains"
    }
  }

  set chain 0
  foreach clock [dict keys $chains_by_clock] {
    if {![dict exists $domains $clock]} {
      utl::error FLW 906 "no scan flops on $clock"
    }
    set flops [dict get $domains $clock]
    set share [dict get $chains_by_clock $clock]

    # horizontal bands of equal count, one chain each, serpentine inside
    set keyed [lmap inst $flops {list [lindex [$inst getLocation] 1] $inst}]
    set by_height [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set per_chain [expr {int(ceil(double([llength $flops]) / $share))}]
    for {set part 0} {$part < $share} {incr part} {
      set members [lrange $by_height [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
      set port [expr {$::env(SCAN_FIRST_PORT) + $chain}]
      set pin_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
      set order [scan_order $members [expr {5 * $dbu}] [$pin_box xMin] [$pin_box yMin]]

      set order [scan_end_off_sync $order $sync_pattern]

      set previous [scan_port_net "scan_in\[$port\]"]
      foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          [$inst findITerm QN] connect $previous
        }
      }

      # the RTL ties the scan output: a buffer from the last flop takes the tie's place
      set output [scan_port_net "scan_out\[$port\]"]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
      set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)]
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      lassign [[lindex $order end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      utl::info FLW 905 "scan chain $port on $clock: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
      incr chain
    }
  }
}

# buffers and inverters, which repair puts on scan paths and the tree on clock paths
proc scan_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}

# net on the output pin, or on the input pin of a single-input cell
proc scan_pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# index of the instance nearest a point, -1 for none
proc scan_nearest {insts point} {
  set index -1
  set best {}
  for {set i 0} {$i < [llength $insts]} {incr i} {
    set distance [scan_distance $point [[lindex $insts $i] getLocation]]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set index $i
    }
  }
  return $index
}

# flops under a clock net, depth first: the next branch or leaf net is the one nearest the last flop
# taken, and the flops of a leaf net follow each other nearest first
proc scan_tree_walk {net order_name point_name} {
  upvar $order_name order $point_name point
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[scan_repeater $inst] || [string match ICG* $master]} {
      lappend branches $inst
    }
  }

  while {[llength $flops] || [llength $branches]} {
    set flop [scan_nearest $flops $point]
    set branch [scan_nearest $branches $point]
    if {$branch < 0 || ($flop >= 0 && [scan_distance $point [[lindex $flops $flop] getLocation]]
                         <= [scan_distance $point [[lindex $branches $branch] getLocation]])} {
      while {[llength $flops]} {
        set flop [scan_nearest $flops $point]
        lappend order [lindex $flops $flop]
        set point [[lindex $flops $flop] getLocation]
        set flops [lreplace $flops $flop $flop]
      }
    } else {
      set output [scan_pin_net [lindex $branches $branch] 1]
      set branches [lreplace $branches $branch $branch]
      if {$output ne "NULL"} {
        scan_tree_walk $output order point
      }
    }
  }
}

# the net that the first flop of a chain takes, past the input's buffers
proc scan_chain_head {port} {
  set net [scan_port_net "scan_in\[$port\]"]
  while {1} {
    set repeaters {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[scan_repeater [$iterm getInst]]} {
        lappend repeaters [$iterm getInst]
      }
    }
    if {[llength $repeaters] != 1} {
      utl::error FLW 910 "scan_in\[$port\] reaches no scan input at net [$net getName]"
    }
    set net [scan_pin_net [lindex $repeaters 0] 1]
  }
}

# the buffer before the output that takes the last flop, the one nearest the flop that drives nothing else
proc scan_chain_tail {port} {
  set net [scan_port_net "scan_out\[$port\]"]
  set tail {}
  while {1} {
    set driver {}
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 1 || ![scan_repeater $driver]} {
      break
    }
    set tail $driver
    set net [scan_pin_net $driver 0]
  }
  if {$tail eq ""} {
    utl::error FLW 911 "scan_out\[$port\] has no buffer of its own"
  }
  return $tail
}

# flops of one chain in the netlist, from its head net to its tail buffer
proc scan_chain_trace {port head tail} {
  set flops {}
  set net $head
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      if {[scan_pin_net $tail 0] ne $net} {
        utl::error FLW 912 "scan chain $port stops at net [$net getName] after [llength $flops] flops"
      }
      return $flops
    }
    if {[llength $next] > 1} {
      utl::error FLW 912 "scan chain $port forks at net [$net getName] after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
}

# cells left without loads once their scan inputs have moved
proc scan_remove_unloaded {net_names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $net_names {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver {}
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          set loaded 1
        }
      }
      if {$loaded || $driver eq "" || ![scan_repeater $driver]} {
        break
      }
      set input [scan_pin_net $driver 0]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return $removed
}

# chains again along the built clock tree: each domain's flops in the order of a depth-first walk of its
# tree, cut into chains of equal length, on the ports and output buffers of the first stitch
proc scan_restitch {chains_by_clock sync_pattern} {
  set block [ord::get_db_block]
  set domains [scan_domains]
  foreach clock [dict keys $domains] {
    if {![dict exists $chains_by_clock $clock]} {
      utl::error FLW 907 "scan flops on $clock, which has no chains"
    }
  }

  # tree order of each domain
  set parts {}
  set chain 0
  foreach clock [dict keys $chains_by_clock] {
    if {![dict exists $domains $clock]} {
      utl::error FLW 906 "no scan flops on $clock"
    }
    set members {}
    foreach inst [dict get $domains $clock] {
      dict set members $inst 1
    }
    set source [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    set point [[lindex [$source getBPins] 0] getBBox]
    set point [list [$point xMin] [$point yMin]]
    set walked {}
    scan_tree_walk [$source getNet] walked point
    set order {}
    foreach inst $walked {
      if {[dict exists $members $inst]} {
        lappend order $inst
        dict unset members $inst
      }
    }
    if {[dict size $members]} {
      utl::error FLW 909 "[dict size $members] scan flops on $clock lie off its tree, such as [[lindex [dict keys $members] 0] getName]"
    }

    # chains of equal length within one flop, each turned so that its ends lie near its ports
    set share [dict get $chains_by_clock $clock]
    set count [llength $order]
    set start 0
    for {set part 0} {$part < $share} {incr part} {
      set length [expr {$count / $share + ($part < $count % $share)}]
      set flops [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length
      set port [expr {$::env(SCAN_FIRST_PORT) + $chain}]
      set head [scan_chain_head $port]
      set tail [scan_chain_tail $port]
      set head_point [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]
      set head_point [list [$head_point xMin] [$head_point yMin]]
      set tail_point [$tail getLocation]
      set forward [expr {[scan_distance $head_point [[lindex $flops 0] getLocation]] + [scan_distance [[lindex $flops end] getLocation] $tail_point]}]
      set backward [expr {[scan_distance $head_point [[lindex $flops end] getLocation]] + [scan_distance [[lindex $flops 0] getLocation] $tail_point]}]
      if {$backward < $forward} {
        set flops [lreverse $flops]
      }
      set flops [scan_end_off_sync $flops $sync_pattern]
      lappend parts [list $port $clock $head $tail $flops]
      incr chain
    }
  }

  # every scan flop exactly once
  set planned {}
  foreach part $parts {
    foreach inst [lindex $part 4] {
      if {[dict exists $planned $inst]} {
        utl::error FLW 914 "[$inst getName] is counted twice in the scan chains"
      }
      dict set planned $inst 1
    }
  }
  set missing [lmap inst [scan_flops] {expr {[dict exists $planned $inst] ? [continue] : $inst}}]
  if {[llength $missing]} {
    utl::error FLW 915 "[llength $missing] scan flops are left out of the chains, such as [[lindex $missing 0] getName]"
  }

  # scan inputs moved, then the cells that fed only them removed
  set loose {}
  foreach part $parts {
    lassign $part port clock head tail flops
    set previous $head
    foreach inst $flops {
      set pin [$inst findITerm SI]
      lappend loose [[$pin getNet] getName]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    foreach iterm [$tail getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loose [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $previous
      }
    }
  }
  set removed [scan_remove_unloaded [lsort -unique $loose]]
  utl::info FLW 913 "scan: $removed buffers and inverters removed that fed only scan inputs"

  # chains as built, against their order
  foreach part $parts {
    lassign $part port clock head tail flops
    set traced [scan_chain_trace $port $head $tail]
    if {$traced ne $flops} {
      utl::error FLW 912 "scan chain $port as built differs from its order"
    }
    set hops 0
    set previous {}
    foreach inst $traced {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops
      }
      set previous $leaf
    }
    utl::info FLW 908 "scan chain $port on $clock along the tree: [llength $traced] flops, [[lindex $traced 0] getName] to [[lindex $traced end] getName], $hops hops between leaf nets"
  }
}

# swap after the floorplan, stitch after the first placement and again along the built tree
if {[llength [scan_flops]] == 0} {
  scan_swap
} elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
  scan_restitch $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST_STAGE)
} else {
  if {[[lindex [scan_flops] 0] getPlacementStatus] eq "NONE"} {
    global_placement -density [place_density_with_lb_addon]
  }
  scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST_STAGE)
}
