# Scan chains again after the tree, so that flops on one clock leaf are neighbours in their chain

source [file join $::env(PROJECT_ROOT) scripts clock_root.tcl]

# The steps run in a proc of their own namespace, because post_cts.tcl and the constraints read after it share
# the caller's variables.
namespace eval ::scan_restitch {

# First stages of the synchronizers, the clock switch's select synchronizer among them (scan_stitch.tcl)
variable synchronizer_first {stage1|_q1\W|select_sample}

proc fail {message} {
  error "scan_restitch.tcl: $message"
}


# Next stops of the scan path from a net, through buffers: scan inputs, lockup inputs and scan_out ports
proc scan_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(DLL|DHL)} $master] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend stops [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stops
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Pin that carries a chain's last bit to its scan_out port alone: the port, or the input of the
# output buffers in front of it
proc scan_out_pin {bterm} {
  set pin [list bterm $bterm]
  set net [$bterm getNet]
  while {$net ne "NULL" && [load_count $net] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set pin [list iterm [[$driver getInst] findITerm A]]
    set net [[lindex $pin 1] getNet]
  }
  return $pin
}

# Flops in chain order with the lockups between them: {flop inst} and {latch inst} entries
proc trace_chain {chain total} {
  set block [ord::get_db_block]
  set input [$block findBTerm scan_in\[$chain\]]
  set output [$block findBTerm scan_out\[$chain\]]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$input getNet]
  set path {}
  while {1} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      fail "chain $chain: [llength $stops] scan stops after [llength $path] cells"
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      if {$object ne $output} {
        fail "chain $chain ends at [$object getName]"
      }
      return $path
    }
    lappend path [list $kind $object]
    if {[llength $path] > $total + 100} {
      fail "chain $chain does not end"
    }
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
}

# Where a lockup latch belongs: between flops of one edge on different trees, as scan_stitch.tcl puts them, and
# ahead of the falling-edge flops
proc needs_lockup {from to} {
  variable flop
  lassign $flop($from) x y from_edge from_tree
  lassign $flop($to) x y to_edge to_tree
  return [expr {$from_edge eq $to_edge && $from_tree ne $to_tree || $from_edge eq "H" && $to_edge eq "L"}]
}

# Faults of a chain against those rules
proc chain_faults {path} {
  variable flop
  variable synchronizer_first
  set faults {}
  set previous ""
  set lockup 0
  foreach entry $path {
    lassign $entry kind inst
    if {$kind eq "latch"} {
      if {$previous eq ""} {
        lappend faults "lockup at the head"
      } elseif {[regexp $synchronizer_first [$previous getName]]} {
        lappend faults "lockup behind [$previous getName]"
      }
      set lockup 1
      continue
    }
    set edge [lindex $flop($inst) 2]
    if {$previous eq ""} {
      if {$edge eq "L"} {
        lappend faults "falling-edge [$inst getName] at the head"
      }
    } else {
      if {$lockup != [needs_lockup $previous $inst]} {
        lappend faults "[expr {$lockup ? "lockup" : "no lockup"}] between [$previous getName] and [$inst getName]"
      }
    }
    set previous $inst
    set lockup 0
  }
  if {$previous ne "" && [regexp $synchronizer_first [$previous getName]]} {
    lappend faults "chain ends on [$previous getName]"
  }
  if {$previous ne "" && [lindex $flop($previous) 2] eq "L"} {
    lappend faults "chain ends on falling-edge [$previous getName]"
  }
  return $faults
}

proc leaf_changes {path} {
  set changes 0
  set previous ""
  foreach entry $path {
    lassign $entry kind inst
    if {$kind ne "flop"} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Nearest flop of a set to a point, and its distance
proc nearest {point insts} {
  variable flop
  lassign $point px py
  set best ""
  set best_distance ""
  foreach inst $insts {
    lassign $flop($inst) x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Order of the flops of one edge, by tree; within a tree the nearest unit follows, and within a unit the
# nearest flop
proc edge_order {insts start} {
  variable flop
  set blocks {}
  foreach inst $insts {
    lassign $flop($inst) x y edge tree unit
    dict lappend blocks $tree $inst
  }
  set order {}
  set point $start
  foreach key [lsort [dict keys $blocks]] {
    set pending {}
    foreach inst [dict get $blocks $key] {
      dict lappend pending [lindex $flop($inst) 4] $inst
    }
    while {[dict size $pending]} {
      set best_unit ""
      set best_distance ""
      dict for {unit members} $pending {
        set distance [lindex [nearest $point $members] 1]
        if {$best_unit eq "" || $distance < $best_distance} {
          set best_unit $unit
          set best_distance $distance
        }
      }
      set members [dict get $pending $best_unit]
      dict unset pending $best_unit
      while {[llength $members]} {
        set next [lindex [nearest $point $members] 0]
        lappend order $next
        set members [lsearch -all -inline -not -exact $members $next]
        set point [lrange $flop($next) 0 1]
      }
    }
  }
  return $order
}

# Order of one chain: the rising-edge flops, with the falling-edge flops of each tree between two rising-edge
# flops of the same tree where the chain has them, so that neither change of edge crosses to another clock. The
# flop ahead of them is no synchronizer's first stage, since a lockup follows it.
proc chain_order {insts start} {
  variable flop
  variable synchronizer_first
  set order {}
  set falling {}
  foreach inst $insts {
    lassign $flop($inst) x y edge tree
    if {$edge eq "H"} {
      lappend order $inst
    } else {
      dict lappend falling $tree $inst
    }
  }
  set order [edge_order $order $start]
  foreach tree [lsort [dict keys $falling]] {
    set anchor ""
    foreach pass {inside tree any} {
      for {set index 0} {$index < [llength $order] - 1 && $anchor eq ""} {incr index} {
        set inst [lindex $order $index]
        lassign $flop($inst) x y edge inst_tree
        lassign $flop([lindex $order [expr {$index + 1}]]) x y next_edge next_tree
        if {$edge ne "H" || [regexp $synchronizer_first [$inst getName]]} continue
        if {$pass ne "any" && $inst_tree ne $tree} continue
        if {$pass eq "inside" && ($next_edge ne "H" || $next_tree ne $tree)} continue
        set anchor $index
      }
    }
    if {$anchor eq ""} {
      fail "no rising-edge flops on both sides of the falling-edge flops of $tree"
    }
    set group [edge_order [dict get $falling $tree] [lrange $flop([lindex $order $anchor]) 0 1]]
    set order [concat [lrange $order 0 $anchor] $group [lrange $order [expr {$anchor + 1}] end]]
  }
  return $order
}

# A synchronizer's first stage must not feed a lockup or scan_out, where it would take a second load. The last
# other flop of the same tree and edge is moved behind it.
proc safe_order {order} {
  variable flop
  variable synchronizer_first
  set length [llength $order]
  for {set index 0} {$index < $length} {incr index} {
    set inst [lindex $order $index]
    if {![regexp $synchronizer_first [$inst getName]]} continue
    if {$index < $length - 1 && ![needs_lockup $inst [lindex $order [expr {$index + 1}]]]} continue
    lassign $flop($inst) x y edge tree
    set swap ""
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $order $other]
      lassign $flop($candidate) x y other_edge other_tree
      if {$other_edge ne $edge || $other_tree ne $tree} break
      if {![regexp $synchronizer_first [$candidate getName]]} {
        set swap $other
        break
      }
    }
    if {$swap eq ""} {
      fail "no flop to put behind [$inst getName]"
    }
    set order [linsert [lreplace $order $swap $swap] $index [lindex $order $swap]]
  }
  return $order
}

proc keep_loose {iterm} {
  variable loose
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend loose [$net getName]
  }
}

proc add_lockup {master clock source} {
  variable flop
  variable lockups
  variable label
  set block [ord::get_db_block]

  # Names of old lockups whose nets still drive buffers are taken until those go.
  while {[$block findInst scan_lockup_$label] ne "NULL" || [$block findNet scan_lockup_${label}_q] ne "NULL"} {
    incr label
  }
  set latch [odb::dbInst_create $block $master scan_lockup_$label]
  lassign $flop([$clock getInst]) x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set output [odb::dbNet_create $block scan_lockup_${label}_q]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect [$clock getNet]
  [$latch findITerm Q] connect $output
  incr lockups
  return $output
}

proc run {} {
  variable flop
  variable loose
  variable lockups
  variable label
  array unset flop

  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains $::env(SCAN_CHAINS)

  # Scan flops with their place, edge, tree and leaf. A unit is the flops of one edge on one leaf. Spare flops
  # (flow/spares.tcl) stay out of the chains.
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend scan_flops $inst
    }
  }
  set total [llength $scan_flops]
  set units {}
  foreach inst $scan_flops {
    set clock [$inst findITerm CLK]
    set edge [string index [[$inst getMaster] getName] 3]
    set unit "[[$clock getNet] getName] $edge"
    lassign [$inst getLocation] x y
    set flop($inst) [list $x $y $edge [::clock_root $clock ::scan_restitch::fail] $unit]
    dict lappend units $unit $inst
  }
  dict for {unit members} $units {
    set sum 0
    foreach inst $members {
      incr sum [lindex $flop($inst) 0]
    }
    set unit_x($unit) [expr {$sum / [llength $members]}]
  }

  # Chains as they are
  set traced {}
  set old_lockups {}
  set changes_before 0
  set faults_before 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set path [trace_chain $chain $total]
    foreach entry $path {
      lassign $entry kind inst
      if {$kind eq "latch"} {
        lappend old_lockups $inst
      } elseif {[dict exists $traced $inst]} {
        fail "[$inst getName] is in chains [dict get $traced $inst] and $chain"
      } else {
        dict set traced $inst $chain
      }
    }
    set faults [chain_faults $path]
    incr faults_before [llength $faults]
    incr changes_before [leaf_changes $path]
    foreach fault $faults {
      puts "Restitch: chain $chain as stitched: $fault"
    }
    lassign [lindex $path 0] kind first
    set head($chain) [[$first findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] getNet]
    set tail($chain) [scan_out_pin [$block findBTerm scan_out\[$chain\]]]
  }
  if {[dict size $traced] != $total} {
    fail "[dict size $traced] of $total scan flops are in a chain"
  }

  # Chains by place, as scan_stitch.tcl cuts them, but with whole units: units by their mean x, the flops of a unit
  # by x, then equal parts from west to east. A unit is split only where a part ends.
  set keyed {}
  foreach inst $scan_flops {
    lassign $flop($inst) x y edge tree unit
    lappend keyed [list $unit_x($unit) $unit $x $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set part($chain) [lmap entry [lrange $keyed $first $last] {lindex $entry 3}]
  }

  # Each chain's order, from its scan_in pin
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bbox [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
    set start [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    set order($chain) [safe_order [chain_order $part($chain) $start]]
  }

  # Old scan connections off: scan inputs, scan_out pins and lockups. The nets they leave are kept by name, so
  # that buffers left driving nothing can go afterwards.
  set loose {}
  foreach inst $scan_flops {
    set scan_input [$inst findITerm SI]
    keep_loose $scan_input
    $scan_input disconnect
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign $tail($chain) kind pin
    keep_loose $pin
    $pin disconnect
  }
  foreach latch $old_lockups {
    keep_loose [$latch findITerm D]
    keep_loose [$latch findITerm Q]
    odb::dbInst_destroy $latch
  }

  # New chains. DLLx1 holds through the high phase after a rising-edge flop, DHLx1 through the low phase after a
  # falling-edge one, as in scan_stitch.tcl. The latch sits on the flop whose leaf clocks it, so that the leaf
  # gains little wire after the tree.
  #
  # Falling-edge flops follow a rising-edge flop through a DLLx1. The tester drives scan_in a quarter period after
  # the rising edge, so a falling-edge flop takes its bit in the same cycle as the port or rising-edge flop ahead
  # of it, and the chain would shift one stage short. The latch holds the bit through the high phase and so gives
  # that flop a stage of its own. A latch fed from scan_in would do the same at the head, but OpenROAD 26Q2
  # crashes in its latch timing (CheckCrpr::findCrpr) while the port delays from before the tree are in force.
  # At the tail, a falling-edge flop would launch scan_out half a period early against its port budget.
  set lockup_master(H) [$db findMaster DLLx1_ASAP7_75t_L]
  set lockup_master(L) [$db findMaster DHLx1_ASAP7_75t_L]
  set lockups 0
  set label 0

  set changes_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set source $head($chain)
    set previous ""
    foreach inst $order($chain) {
      if {$previous ne ""} {
        if {[lindex $flop($inst) 4] ne [lindex $flop($previous) 4]} {
          incr changes_after
        }
        if {[needs_lockup $previous $inst]} {
          set master $lockup_master([lindex $flop($previous) 2])
          set source [add_lockup $master [$previous findITerm CLK] $source]
        }
      }
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_[$inst getName]]
        [$inst findITerm QN] connect $source
      }
      set previous $inst
    }
    lassign $tail($chain) kind pin
    $pin connect $source
  }

  # Buffers that drove only scan inputs, and nets left without a load
  set removed_buffers 0
  while {[llength $loose]} {
    set net [$block findNet [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$net eq "NULL" || [load_count $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
    } elseif {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      keep_loose [$buffer findITerm A]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed_buffers
    }
  }

  # The chains as now wired must be the planned ones and keep the rules.
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set path [trace_chain $chain $total]
    set wired {}
    foreach entry $path {
      lassign $entry kind inst
      if {$kind eq "flop"} {
        lappend wired $inst
      }
    }
    if {$wired ne $order($chain)} {
      fail "chain $chain as wired differs from its plan"
    }
    set faults [chain_faults $path]
    if {[llength $faults]} {
      fail "chain $chain: [join $faults {; }]"
    }
    lappend lengths [llength $wired]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 0.05 * $longest} {
    fail "chains from $shortest to $longest flops, over 5% apart"
  }

  # Chain report and listing in the form of scan_stitch.tcl, for the scan shift simulation
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  set listing [open $::env(RESULTS_DIR)/scan_chains.tcl w]
  puts $listing "# Scan chains as restitched by scan_restitch.tcl after the clock tree: chain number, then its flops from scan_in to scan_out"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $report [format "chain %2d  %5d flops" $chain [llength $order($chain)]]
    puts $listing "set scan_chain($chain) {[lmap inst $order($chain) {$inst getName}]}"
  }
  puts $report "lockup latches $lockups"
  close $report
  close $listing

  puts "Restitch: $total flops in $chains chains of $shortest to $longest, $faults_before faults in the chains as stitched"
  puts "Restitch: leaf changes along the chains $changes_before before, $changes_after after"
  puts "Restitch: [llength $old_lockups] lockup latches before, $lockups after, $removed_buffers buffers on scan inputs removed"
}

}

::scan_restitch::run
