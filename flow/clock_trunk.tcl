# Core clock trunk, sourced at the end of cts.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macros and their halos
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set ::trunk_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::trunk_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A cell that would land on a macro or its halo is pushed to the nearest free edge, so that legalization
# does not carry it far from its loads.
proc trunk_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach box $::trunk_blocked {
      lassign $box left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
      set moves [list [list [expr {$x - $left}] [expr {$left - $width}] $y] \
        [list [expr {$right - $x}] [expr {$right + $width}] $y] \
        [list [expr {$y - $bottom}] $x [expr {$bottom - $height}]] \
        [list [expr {$top - $y}] $x [expr {$top + $height}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Buffer clktrunk_NAME drives net clknet_trunk_NAME, because a net named like its cell is not legal Verilog.
proc trunk_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clktrunk_$name]
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  trunk_place $inst $x $y
  return $inst
}

proc trunk_output {inst} {
  return [[$inst findITerm Y] getNet]
}

proc trunk_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point end-1]
    incr y [lindex $point end]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The register nearest to the centre of a group, which is never on a macro
proc trunk_anchor {points} {
  lassign [trunk_centre $points] x y
  set best_distance inf
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    if {$distance < $best_distance} {
      set best [lrange $point 1 2]
      set best_distance $distance
    }
  }
  return $best
}

# Split {iterm x y} points across their longer side until each group is small and compact. The cut is at
# the widest gap (a macro, mostly) where that leaves both parts big enough, else at the median.
set ::trunk_smallest 8
set ::trunk_gap [expr {round(8 * $dbu)}]
proc trunk_split {points limit span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $limit && ($width + $height <= $span || $count < 2 * $::trunk_smallest)} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {$count / 2}]
  set widest $::trunk_gap
  for {set cut $::trunk_smallest} {$cut <= $count - $::trunk_smallest} {incr cut} {
    set gap [expr {[lindex $sorted $cut $index] - [lindex $sorted $cut-1 $index]}]
    if {$gap > $widest} {
      set widest $gap
      set half $cut
    }
  }
  return [concat [trunk_split [lrange $sorted 0 $half-1] $limit $span] \
    [trunk_split [lrange $sorted $half end] $limit $span]]
}

# Switch flops behind a buffer of their own
# Each source mux of the switch drives its clock gate, on the path to the core root, and the switch's own
# flops, which take the scan lockups after the tree as well. The flops go behind a buffer, so that each mux
# sees its gate and one light load, the same on both sides.
foreach source {full half} {
  set mux [[$block findInst u_clock_switch/u_${source}_mux/u_root] findITerm Y]
  set net [$mux getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  lassign [$mux getAvgXY] found x y
  set local [trunk_output [trunk_cell switch_$source BUFx4f_ASAP7_75t_SL $x $y $net]]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $local
  }
}

# Free and gated branches below one clock root
# The free registers are split into branches of about the size of a gated net, each behind a buffer that
# stands in for a clock gate. Gated and free registers then sit at the same depth, and the tree builder sees
# only small nets below the taps, which it builds in two levels. The placer leaves a clock gate near its
# enable logic, up to about 80 um from its registers, so each gate is moved among its registers. A gate with
# more registers than a free branch holds is split the same way, each part with its own copy of the gate on
# the same enable, since the tree builder would otherwise give it a third level. The result is a list of
# branch inputs {iterm x y}, each disconnected from the root, and the branch nets are added to
# ::trunk_clock_nets.
set ::trunk_branch_sinks 80
set ::trunk_branch_span [expr {round(50 * $dbu)}]
proc trunk_branches {root_net prefix} {
  set block [ord::get_db_block]
  set root_pin [$root_net getFirstOutput]
  set free {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {$iterm eq $root_pin || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend free [list $iterm $x $y]
    }
  }

  set inputs {}
  set index 0
  foreach group [trunk_split $free $::trunk_branch_sinks $::trunk_branch_span] {
    lassign [trunk_anchor $group] x y
    set branch [trunk_cell ${prefix}branch_$index BUFx6f_ASAP7_75t_SL $x $y ""]
    set net [trunk_output $branch]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::trunk_clock_nets [$net getName]
    lappend inputs [list [$branch findITerm A] $x $y]
    incr index
  }

  foreach clock $gates {
    set gate [$clock getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach sink [$gated getITerms] {
      if {[$sink isInputSignal]} {
        lassign [$sink getAvgXY] found x y
        lappend registers [list $sink $x $y]
      }
    }
    set index 0
    foreach group [trunk_split $registers $::trunk_branch_sinks $::trunk_branch_span] {
      set copy $gate
      set net $gated
      if {$index > 0} {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_part$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach register $group {
          set sink [lindex $register 0]
          $sink disconnect
          $sink connect $net
        }
      }
      lassign [trunk_anchor $group] x y
      trunk_place $copy $x $y
      set input [$copy findITerm CLK]
      $input disconnect
      lappend ::trunk_clock_nets [$net getName]
      lappend inputs [list $input $x $y]
      incr index
    }
  }
  return $inputs
}

# Mid-height band between the south and the north macros
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < round(0.048 * $dbu)} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } elseif {[$core yMax] - [$box yMax] < round(0.048 * $dbu)} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
if {$north_bottom - $south_top < 10 * $dbu} {
  error "clock_trunk.tcl: no band between the south and north macros ($south_top to $north_bottom)"
}
set band [expr {($south_top + $north_bottom) / 2}]

# Core branches by link column and side
set ::trunk_clock_nets {}
set root_net [[[$block findInst u_clock_switch/u_core_mux/u_root] findITerm Y] getNet]
set columns 4
set column_width [expr {([$core xMax] - [$core xMin]) / $columns}]
foreach input [trunk_branches $root_net ""] {
  lassign $input iterm x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $column_width))}]
  lappend region_inputs($column,[expr {$y >= $band ? "north" : "south"}]) $input
}

# Taps of up to twelve branches each
set tap_limit 12
set tap_span [expr {round(60 * $dbu)}]
foreach region [lsort [array names region_inputs]] {
  lassign [split $region ,] column side
  set half [expr {$column < $columns / 2 ? "west" : "east"}]
  set index 0
  foreach group [trunk_split $region_inputs($region) $tap_limit $tap_span] {
    lappend taps($half,$side) [list tap_[string map {, _} $region]_$index {*}[trunk_centre $group] $group]
    incr index
  }
}

# Root buffers under the switch, trunk in the band
# Each half has its own root buffer, so the long wire down to the band carries only that half's load. The
# root buffers are BUFx12, with half the input of a BUFx16f. With two BUFx16f on the root NAND, the switch's
# duty-cycle distortion at the root pin rose from 0.3 to 1.6 ps at SS. A trunk buffer for the north taps and
# one for the south taps stand halfway between the band and their taps, and each tap stands a third of the
# way from its branches towards them.
set switch_box [lindex [[$block findRegion clock_switch] getBoundaries] 0]
set root_x [expr {([$switch_box xMin] + [$switch_box xMax]) / 2}]
set root_y [expr {[$switch_box yMin] - $dbu}]
foreach half {west east} {
  foreach side {north south} {
    if {![info exists taps($half,$side)]} {
      error "clock_trunk.tcl: no core branches on the $side side of the $half half"
    }
  }
  set root [trunk_cell root_$half BUFx12_ASAP7_75t_SL $root_x $root_y $root_net]
  set points [concat $taps($half,north) $taps($half,south)]
  set trunk_x [lindex [trunk_centre [lmap point $points {lrange $point 1 2}]] 0]
  foreach side {north south} {
    set side_y [lindex [trunk_centre [lmap point $taps($half,$side) {lrange $point 1 2}]] 1]
    set trunk_y [expr {($band + $side_y) / 2}]
    set trunk [trunk_cell ${half}_$side BUFx16f_ASAP7_75t_SL $trunk_x $trunk_y [trunk_output $root]]
    foreach point $taps($half,$side) {
      lassign $point name x y group
      set x [expr {round($x + 0.3 * ($trunk_x - $x))}]
      set y [expr {round($y + 0.3 * ($trunk_y - $y))}]
      set tap [trunk_cell $name BUFx16f_ASAP7_75t_SL $x $y [trunk_output $trunk]]
      foreach load $group {
        [lindex $load 0] connect [trunk_output $tap]
      }
      puts [format "Clock trunk: tap %s at %.1f %.1f um, %d branches" $name [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [llength $group]]
    }
  }
}

# Receive and AHB clocks
# Each root is found behind its test mux and gets branches the same way, on taps driven by the mux.
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  set net [[$block findBTerm $clock] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set output [[[lindex $loads 0] getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} break
    set net [$output getNet]
  }
  if {[llength $loads] < 2} {
    error "clock_trunk.tcl: no clock root found behind $clock"
  }
  set index 0
  foreach group [trunk_split [trunk_branches $net ${clock}_] $tap_limit $tap_span] {
    set tap [trunk_cell ${clock}_tap_$index BUFx16f_ASAP7_75t_SL {*}[trunk_centre $group] $net]
    foreach load $group {
      [lindex $load 0] connect [trunk_output $tap]
    }
    incr index
  }
  puts "Clock trunk: $clock from [$net getName], $index taps"
}

# Tree builder arguments
# The flow's own clock_tree_synthesis call takes CTS_ARGS in place of its defaults. Given the list, it builds
# the branches alone and leaves the trunk and taps as placed; without it, the trunk would be buffered again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -root_buf BUFx12_ASAP7_75t_SL -clk_nets [join $::trunk_clock_nets " "]]
puts "Clock trunk: [llength $::trunk_clock_nets] nets for the tree builder"
