# Post-route trim of the clock switch's duty-cycle distortion with dummy loads
#
# The flow runs it last on the routed database (make final, stage 5_6, after the post-route ECO and the slew
# swap), so that the switch pairs' wires in the final views are the ones it measured.
#
# Usage: SWITCH_TRIM_ODB=6_final.odb SWITCH_TRIM_OUT=6_trim.odb SWITCH_TRIM_WORK=dir \
#   openroad -exit -no_splash -threads 4 flow/switch_trim.tcl   (flow/switch_trim.mk)

proc fail {message} {
  puts "SWITCH TRIM FAIL $message"
  exit 1
}

foreach name {SWITCH_TRIM_ODB SWITCH_TRIM_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(SWITCH_TRIM_ODB)]} {
  fail "no database $::env(SWITCH_TRIM_ODB)"
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
set script [file normalize [info script]]
set routed_odb [file normalize $::env(SWITCH_TRIM_ODB)]
set root [file dirname [file dirname $script]]
set ::env(PROJECT_ROOT) $root
set work [file normalize $::env(SWITCH_TRIM_WORK)]
file mkdir $work
set mode [expr {[info exists ::env(SWITCH_TRIM_MODE)] ? $::env(SWITCH_TRIM_MODE) : "trim"}]
set limit 0.5
set rcx_rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
if {![file exists $rcx_rules]} {
  fail "no extraction rules $rcx_rules"
}

# Routing session
# Detailed routing of a few nets on the whole routed design fills more than 8 GB in the router's first pass,
# which sets up every tile of the die whether or not it has work. The touched nets are therefore routed in a
# copy cut down to a window around them, with everything outside the window removed and the die shrunk to it.
# The router's incremental passes (0 to 2) then route only the touched nets, and their routes go back to the
# design as DEF.
if {$mode eq "route"} {
  read_db $routed_odb
  source $root/flow/global_route.tcl
  set block [ord::get_db_block]
  set touched {}
  set stream [open $::env(SWITCH_TRIM_NETS)]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "routing: no net $name"
    }
    if {![llength [$net getGuides]]} {
      fail "routing: net $name has no guides"
    }
    lappend touched $net
  }

  # Window of the touched nets' guides, eight gcells wider on every side
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set step_x [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
  set step_y [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}]
  set low_x inf
  set low_y inf
  set high_x -inf
  set high_y -inf
  foreach net $touched {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set low_x [expr {min($low_x, [$box xMin])}]
      set low_y [expr {min($low_y, [$box yMin])}]
      set high_x [expr {max($high_x, [$box xMax])}]
      set high_y [expr {max($high_y, [$box yMax])}]
    }
  }
  set first_x [expr {max(0, ($low_x - [lindex $lines_x 0]) / $step_x - 8)}]
  set first_y [expr {max(0, ($low_y - [lindex $lines_y 0]) / $step_y - 8)}]
  set last_x [expr {min([llength $lines_x] - 1, ($high_x - [lindex $lines_x 0]) / $step_x + 9)}]
  set last_y [expr {min([llength $lines_y] - 1, ($high_y - [lindex $lines_y 0]) / $step_y + 9)}]
  set window [list [lindex $lines_x $first_x] [lindex $lines_y $first_y] [lindex $lines_x $last_x] \
    [lindex $lines_y $last_y]]
  puts "Routing window $window"

  proc outside {box} {
    lassign $::window x0 y0 x1 y1
    expr {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1}
  }

  # Copy cut to the window
  # Every other net is replaced by obstructions of its wires inside the window, so that the router keeps clear
  # of them but neither routes them nor checks connections that the cut would break. The router does not load
  # a net without pins, so the wires cannot simply stay on nets whose pins were taken off. The small patches
  # that the router adds for minimum area are not in the obstructions. The trimmed design is checked again
  # afterwards with all its real wires.
  # The spare cells and their tie nets are dont_touch, which would stop their removal from this copy.
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[outside [$inst getBBox]]} {
      odb::dbInst_destroy $inst
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {$net in $touched || [$net isSpecial]} continue
    set near 0
    foreach guide [$net getGuides] {
      if {![outside [$guide getBox]]} {
        set near 1
      }
    }
    if {$near && [$net getWire] ne "NULL"} {
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
              odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] \
                [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
          } else {
            set box [$shape getBox]
            odb::dbObstruction_create $block [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
    odb::dbNet_destroy $net
  }
  foreach row [$block getRows] {
    if {[outside [$row getBBox]]} {
      odb::dbRow_destroy $row
    }
  }
  $block setDieArea [odb::new_Rect {*}$window]
  $grid resetGrid
  $grid addGridPatternX [lindex $window 0] [expr {$last_x - $first_x}] $step_x
  $grid addGridPatternY [lindex $window 1] [expr {$last_y - $first_y}] $step_y
  puts "Routing copy: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 2 -verbose 1
  foreach net $touched {
    if {[$net getWire] eq "NULL"} {
      fail "routing: net [$net getName] has no wire after detailed routing"
    }
  }
  write_def $work/route.def
  puts "SWITCH TRIM ROUTED [llength $touched] nets"
  exit 0
}

# Extraction session, as in the flow's final report
# Extraction re-encodes every wire of the design, and a database written after it shows tens of thousands of
# new checker markers. The trim session therefore never extracts, and this one never writes the database.
if {$mode eq "extract"} {
  read_db $routed_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(SWITCH_TRIM_SPEF)
  puts "SWITCH TRIM EXTRACTED"
  exit 0
}

# Checking session
# The router's checker is run on the written database in a session of its own, because the trim session
# changes wires behind the router's back and a checker started there could see stale shapes.
if {$mode eq "check"} {
  read_db $routed_odb
  drt::check_drc -box [split $::env(SWITCH_TRIM_BOX) ,] -output_file $::env(SWITCH_TRIM_REPORT)
  puts "SWITCH TRIM CHECKED"
  exit 0
}

if {![info exists ::env(SWITCH_TRIM_OUT)] || $::env(SWITCH_TRIM_OUT) eq ""} {
  fail "SWITCH_TRIM_OUT is not set"
}
set out [file normalize $::env(SWITCH_TRIM_OUT)]
set rounds [expr {[info exists ::env(SWITCH_TRIM_ROUNDS)] ? $::env(SWITCH_TRIM_ROUNDS) : 3}]

# Both corners in one session
source $root/scripts/corner_libraries.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $routed_odb
if {[info exists ::env(SWITCH_TRIM_EDIT)] && $::env(SWITCH_TRIM_EDIT) ne ""} {
  source $::env(SWITCH_TRIM_EDIT)
}
read_sdc $root/constraints/oxeye_lsr_full.sdc
source $root/flow/set_rc.tcl
set_propagated_clock [all_clocks]
delete_generated_clock [get_clocks clk_core]
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Matched pairs on the FULL path
# Each stage is listed with its pin on the path and its output. The partners of a pair see opposite edges of
# clk_full, so each pair's rise and fall differences cancel when both stages drive equal loads.
set chain {
  u_clock_switch/u_full_mux/u_functional A Y
  u_clock_switch/u_full_mux/u_root A Y
  u_clock_switch/u_gate_full/u_icg CLK GCLK
  u_clock_switch/u_combine A Y
  u_clock_switch/u_gate_balance/u_icg CLK GCLK
  u_clock_switch/u_restore A Y
  u_clock_switch/u_core_mux/u_functional A Y
  u_clock_switch/u_core_mux/u_root A Y
}
set pairs {{full mux} {0 1} gates {2 4} combine {3 5} {core mux} {6 7}}
set stages {}
set loads {}
set previous [$block findNet clk_full]
foreach {name input output} $chain {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no stage $name"
  }
  if {[[$inst findITerm $input] getNet] ne $previous} {
    fail "$name/$input is not driven by the previous stage"
  }
  lappend stages [list $name $input $output]
  set previous [[$inst findITerm $output] getNet]
  lappend loads $previous
}

# The root net belongs to the tree and is left alone.
set loads [lrange $loads 0 end-1]
set load_master [$db findMaster INVx1_ASAP7_75t_SL]

# Stages and nets kept from repair by flow/switch_pairs.tcl are opened for the trim and kept again on the result.
set kept {}
foreach object [concat [lmap stage $stages {$block findInst [lindex $stage 0]}] $loads] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend kept $object
  }
}
set load_prefix u_clock_switch/u_trim_load_

# Static measurement
# The same measurement as scripts/switch_sim.tcl: late arrivals of each edge of clk_full, here at every pin
# of the chain and at both corners. A clock gate's enable tied high makes STA drop the gate's rising arc, so
# such a tie is cut while the arrivals are taken and put back afterwards.
proc edge_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk_full ([v^]) \(clock prop\)} [$path tag] -> corner mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict set found $corner $edge \
        [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock clk_full] time $edge]}]]
    }
    $paths finish
  }
  return $found
}

proc measure {} {
  set ties {}
  foreach stage $::stages {
    lassign $stage name
    set enable [$::block findITerm $name/ENA]
    if {$enable eq "NULL"} continue
    set net [$enable getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIEHI* [[[$other getInst] getMaster] getName]]} {
        lappend ties $enable $net
        $enable disconnect
      }
    }
  }
  sta::find_timing 1
  set pins [list [sta::get_port_pin [get_ports clk_full]]]
  foreach stage $::stages {
    lassign $stage name input output
    lappend pins [get_pins $name/$input] [get_pins $name/$output]
  }
  set times {}
  foreach pin $pins {
    set found [edge_arrivals $pin]
    foreach corner {slow fast} {
      foreach edge {rise fall} {
        if {![dict exists $found $corner $edge]} {
          fail "no $edge arrival of clk_full at [get_full_name $pin] at $corner"
        }
      }
    }
    lappend times $found
  }
  foreach {enable net} $ties {
    $enable connect $net
  }

  # Fall delay minus rise delay of each wire and each cell on the path
  set result {}
  foreach corner {slow fast} {
    set wires {}
    set cells {}
    for {set i 0} {$i < [llength $::stages]} {incr i} {
      foreach {list from to} [list wires [expr {2 * $i}] [expr {2 * $i + 1}] cells [expr {2 * $i + 1}] [expr {2 * $i + 2}]] {
        set a [lindex $times $from]
        set b [lindex $times $to]
        lappend $list [expr {([dict get $b $corner fall] - [dict get $a $corner fall]) - \
          ([dict get $b $corner rise] - [dict get $a $corner rise])}]
      }
    }
    set total [expr [join [concat $wires $cells] +]]
    set insertion [expr {[dict get [lindex $times end] $corner rise] - [dict get [lindex $times 0] $corner rise]}]
    dict set result $corner [dict create wires $wires cells $cells distortion $total insertion $insertion]
  }
  return $result
}

proc report {title result} {
  puts "$title, fall delay minus rise delay in ps"
  puts [format "  %-10s %-34s %9s %9s %9s %9s" pair stage "SS wire" "SS cell" "FF wire" "FF cell"]
  foreach {pair members} $::pairs {
    set sums {0 0}
    foreach index $members {
      set name [lindex $::stages $index 0]
      set row [format "  %-10s %-34s" $pair [string range $name 15 end]]
      set pair ""
      foreach corner {slow fast} column {0 1} {
        set wire [lindex [dict get $result $corner wires] $index]
        set cell [lindex [dict get $result $corner cells] $index]
        append row [format " %9.3f %9.3f" $wire $cell]
        if {$index == 0} {
          set wire 0
        }
        lset sums $column [expr {[lindex $sums $column] + $wire + $cell}]
      }
      puts $row
    }
    puts [format "  %-10s %-34s %19.3f %19.3f" "" "pair" {*}$sums]
  }
  puts [format "  %-45s %9.3f %19.3f" "port to the first stage" [lindex [dict get $result slow wires] 0] \
    [lindex [dict get $result fast wires] 0]]
  puts [format "  %-45s %19.3f %19.3f" "distortion at the root" [dict get $result slow distortion] \
    [dict get $result fast distortion]]
  puts [format "  %-45s %19.3f %19.3f" "rising edge, port to root" [dict get $result slow insertion] \
    [dict get $result fast insertion]]
}

proc worst {result} {
  expr {max(abs([dict get $result slow distortion]), abs([dict get $result fast distortion]))}
}

# Trim loads already on each candidate net
proc load_counts {} {
  set counts {}
  foreach net $::loads {
    set count 0
    foreach term [$net getITerms] {
      if {[string match $::load_prefix* [[$term getInst] getName]]} {
        incr count
      }
    }
    lappend counts $count
  }
  return $counts
}

# Load sensitivities
# Each candidate net gets two probe loads beside its first sink, and the change in distortion is taken with
# placement parasitics. The figures steer the choice only. Every trim is judged on extracted parasitics.
estimate_parasitics -placement
set base [measure]
set slopes {}
foreach net $loads {
  set sink ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set sink $term
      break
    }
  }
  lassign [$sink getAvgXY] found x y
  set probes {}
  foreach k {0 1} {
    set probe [odb::dbInst_create $block $load_master switch_trim_probe_$k]
    $probe setLocation $x $y
    $probe setPlacementStatus PLACED
    [$probe findITerm A] connect $net
    lappend probes $probe
  }
  estimate_parasitics -placement
  set probed [measure]
  foreach probe $probes {
    odb::dbInst_destroy $probe
  }
  set slope {}
  foreach corner {slow fast} {
    dict set slope $corner [expr {([dict get $probed $corner distortion] - [dict get $base $corner distortion]) / 2.0}]
  }
  dict set slope insertion [expr {([dict get $probed slow insertion] - [dict get $base slow insertion]) / 2.0}]
  lappend slopes $slope
}
estimate_parasitics -placement
puts "Load sensitivities per [$load_master getName], ps of distortion at SS and FF and of FULL's rising edge at SS\
  (placement parasitics)"
foreach net $loads slope $slopes {
  puts [format "  %-40s %7.3f %7.3f %7.3f" [$net getName] [dict get $slope slow] [dict get $slope fast] \
    [dict get $slope insertion]]
}

# Extracted parasitics of a written database, for both corners
proc extract {database spef} {
  file delete $spef
  if {[catch {exec env SWITCH_TRIM_MODE=extract SWITCH_TRIM_ODB=$database SWITCH_TRIM_SPEF=$spef \
        openroad -exit -no_splash -threads 4 $::script > $spef.log 2>@1}] || ![file exists $spef]} {
    fail "extraction of [file tail $database] did not finish ($spef.log)"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Choice of loads
# Up to three loads on each candidate net and six in all. Every load delays FULL's edge into the core tree, whose
# latest register came to 380.0 ps at SS against 380 ps with the six loads of r18, so among the combinations
# predicted within half the limit at both corners the one that adds the least delay wins; without such a
# combination, the smallest predicted worst corner wins, then the one with fewest loads. Loads can be taken away
# again in a later round.
proc choose {result counts} {
  set best ""
  set best_worst inf
  set best_total 0
  set best_delay inf
  set options [list {}]
  foreach net $::loads {
    set next {}
    foreach option $options {
      foreach count {0 1 2 3} {
        set candidate [concat $option $count]
        if {[expr [join [concat $candidate 0] +]] <= 6} {
          lappend next $candidate
        }
      }
    }
    set options $next
  }
  foreach option $options {
    set predicted {}
    foreach corner {slow fast} {
      set value [dict get $result $corner distortion]
      foreach count $option current $counts slope $::slopes {
        set value [expr {$value + [dict get $slope $corner] * ($count - $current)}]
      }
      lappend predicted $value
    }
    set option_worst [expr {max(abs([lindex $predicted 0]), abs([lindex $predicted 1]))}]
    set total [expr [join $option +]]
    set delay 0.0
    foreach count $option slope $::slopes {
      set delay [expr {$delay + $count * [dict get $slope insertion]}]
    }
    set within [expr {$option_worst <= $::limit / 2.0}]
    set best_within [expr {$best_worst <= $::limit / 2.0}]
    if {$within && (!$best_within || $delay < $best_delay - 1e-6 ||
                    (abs($delay - $best_delay) <= 1e-6 && $option_worst < $best_worst))} {
      set better 1
    } elseif {!$within && !$best_within && ($option_worst < $best_worst - 1e-6 ||
              (abs($option_worst - $best_worst) <= 1e-6 && $total < $best_total))} {
      set better 1
    } else {
      set better 0
    }
    if {$better} {
      set best [list $option $predicted]
      set best_worst $option_worst
      set best_total $total
      set best_delay $delay
    }
  }
  return $best
}

# Free sites for a load
# A site counts as free when only filler and decap cells cover it. Rows inside the switch region are searched
# first, since the loads belong to the switch. Every load keeps clear of the others already placed.
set region_box [lindex [[[$block findGroup clock_switch] getRegion] getBoundaries] 0]
set fill_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [regexp {^(FILLER|DECAP)} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}

proc place_load {net name} {
  set sink ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![string match $::load_prefix* [[$term getInst] getName]]} {
      set sink $term
      break
    }
  }
  lassign [$sink getAvgXY] found target_x target_y
  set width [$::load_master getWidth]
  set reach [expr {10 * $::dbu}]
  set box [odb::new_Rect [expr {$target_x - $reach}] [expr {$target_y - $reach}] [expr {$target_x + $reach}] \
    [expr {$target_y + $reach}]]
  set blocked {}
  set fillers {}
  foreach inst [$::block getInsts] {
    set bounds [$inst getBBox]
    if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax] || [$bounds yMax] <= [$box yMin] ||
        [$bounds yMin] >= [$box yMax]} continue
    set entry [list $inst [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers $entry
    } else {
      lappend blocked $entry
    }
  }
  set best ""
  set best_cost inf
  foreach row [$::block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
    set site_width [[$row getSite] getWidth]
    set y [$bounds yMin]
    set height [expr {[$bounds yMax] - $y}]
    set start [expr {[$bounds xMin] + max(0, ([$box xMin] - [$bounds xMin] + $site_width - 1) / $site_width) * $site_width}]
    for {set x $start} {$x + $width <= min([$bounds xMax], [$box xMax])} {incr x $site_width} {
      set inside_region [expr {$x >= [$::region_box xMin] && $x + $width <= [$::region_box xMax] &&
        $y >= [$::region_box yMin] && $y + $height <= [$::region_box yMax]}]
      set cost [expr {abs($x - $target_x) + abs($y - $target_y) + ($inside_region ? 0 : 100 * $::dbu)}]
      if {$cost >= $best_cost} continue
      set free 1
      foreach entry $blocked {
        lassign $entry inst x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $x $y [$row getOrient] $inside_region $height]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    fail "no free site within 10 um of [$net getName]"
  }
  lassign $best x y orient inside_region height
  foreach entry $fillers {
    lassign $entry inst x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      odb::dbInst_destroy $inst
    }
  }
  set inst [odb::dbInst_create $::block $::load_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$inside_region} {
    [$::block findGroup clock_switch] addInst $inst
  }
  [$inst findITerm A] connect $net
  puts [format "  %s on %s at %.3f %.3f um" $name [$net getName] [expr {double($x) / $::dbu}] \
    [expr {double($y) / $::dbu}]]
}

# Routes from the routing session's DEF
# The subset of DEF that the writer uses for these nets: paths with points, vias and patches. Anything else
# stops the trim rather than being dropped.
proc def_routes {file names} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set stop [string first "\nEND NETS" $text]
  if {$start < 0 || $stop < 0} {
    fail "no NETS section in $file"
  }
  set routes {}
  foreach statement [split [string range $text $start $stop] ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    set at [lsearch -exact $tokens -]
    if {$at < 0 || [lindex $tokens $at+1] ni $names} continue
    set routed [lsearch -exact $tokens ROUTED]
    if {$routed < 0} {
      fail "net [lindex $tokens $at+1] has no route in $file"
    }
    dict set routes [lindex $tokens $at+1] [lrange $tokens $routed+1 end]
  }
  return $routes
}

proc encode_route {net tokens} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set rule [$net getNonDefaultRule]
  set i 0
  set x ""
  set y ""
  set path_start 1
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$path_start} {
      # Paths of a net with a non-default rule use it unless they are marked TAPER.
      set layer [$::tech findLayer $token]
      if {$layer eq "NULL"} {
        fail "unknown layer $token in the route of [$net getName]"
      }
      incr i
      if {[lindex $tokens $i] eq "TAPER" || $rule eq "NULL"} {
        $encoder newPath $layer ROUTED
        if {[lindex $tokens $i] eq "TAPER"} {
          incr i
        }
      } else {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          fail "rule [$rule getName] of [$net getName] has no width on [$layer getName]"
        }
        $encoder newPath $layer ROUTED $layer_rule
      }
      set path_start 0
    } elseif {$token eq "NEW"} {
      set path_start 1
      incr i
    } elseif {$token eq "("} {
      set close [lsearch -start $i -exact $tokens ")"]
      set values [lrange $tokens $i+1 $close-1]
      if {[llength $values] ni {2 3}} {
        fail "point ( $values ) in the route of [$net getName] is not understood"
      }
      lassign $values point_x point_y extension
      if {$point_x ne "*"} {
        set x $point_x
      }
      if {$point_y ne "*"} {
        set y $point_y
      }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set i [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      if {[lindex $tokens $i+1] ne "(" || [lindex $tokens $i+6] ne ")"} {
        fail "malformed patch in the route of [$net getName]"
      }
      $encoder addRect {*}[lrange $tokens $i+2 $i+5]
      incr i 7
    } else {
      set via [$::tech findVia $token]
      if {$via eq "NULL"} {
        fail "'$token' in the route of [$net getName] is not a via of the technology"
      }
      $encoder addTechVia $via
      incr i
    }
  }
  $encoder end
}

# Router's checker around the switch
# The box is the switch region and 16 um around it, on the checker's own tiles of seven gcells, because a
# marker near the edge of a box that cuts a tile is not always reported.
set grid [$block getGCellGrid]
set lines_x [$grid getGridX]
set tile [expr {7 * ([lindex $lines_x 1] - [lindex $lines_x 0])}]
set check_box {}
foreach value [list [expr {[$region_box xMin] - 16 * $dbu}] [expr {[$region_box yMin] - 16 * $dbu}]] {
  lappend check_box [expr {max(0, $value / $tile * $tile)}]
}
foreach value [list [expr {[$region_box xMax] + 16 * $dbu}] [expr {[$region_box yMax] + 16 * $dbu}]] {
  lappend check_box [expr {($value / $tile + 1) * $tile}]
}

proc markers {database report} {
  file delete $report
  if {[catch {exec env SWITCH_TRIM_MODE=check SWITCH_TRIM_ODB=$database SWITCH_TRIM_BOX=[join $::check_box ,] \
        SWITCH_TRIM_REPORT=$report openroad -exit -no_splash -threads 4 $::script > $report.log 2>@1}] ||
      ![file exists $report]} {
    fail "the checker did not run on [file tail $database] ($report.log)"
  }
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set found {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[string match "violation type:*" [lindex $lines $i]]} {
      lappend found [string trim [join [lrange $lines $i $i+2] " | "]]
    }
  }
  return $found
}

# Measurement of the routed design
extract $routed_odb $work/round_0.spef
set result [measure]
report "Switch pairs in [file tail $routed_odb], extracted" $result
set before $result
set baseline [markers $routed_odb $work/markers_0.rpt]
puts "Checker markers around the switch before the trim: [llength $baseline]"

set round 0
set verdict ""
while {[worst $result] > $limit} {
  if {$round == $rounds} {
    set verdict "still over the limit after $rounds rounds"
    break
  }
  incr round
  set counts [load_counts]
  lassign [choose $result $counts] option predicted
  if {max(abs([lindex $predicted 0]), abs([lindex $predicted 1])) > $limit} {
    set verdict [format "no choice of loads is predicted under the limit, best %s gives %.3f ps at SS and %.3f ps at FF" \
      $option {*}$predicted]
    break
  }
  if {$option eq $counts} {
    set verdict "no load change improves the prediction"
    break
  }
  puts [format "Round %d: loads %s, predicted %.3f ps at SS and %.3f ps at FF" $round $option {*}$predicted]

  # Edits between the start and end of incremental global routing, which then gives guides to the touched nets
  global_route -start_incremental
  set touched {}
  set index 0
  foreach net $loads count $option current $counts {
    if {$count == $current} continue
    lappend touched $net
    set present {}
    foreach term [$net getITerms] {
      if {[string match $load_prefix* [[$term getInst] getName]]} {
        lappend present [$term getInst]
      }
    }
    foreach inst [lrange $present $count end] {
      puts "  removing [$inst getName] from [$net getName]"
      odb::dbInst_destroy $inst
    }
    for {set k $current} {$k < $count} {incr k} {
      while {[$block findInst $load_prefix$index] ne "NULL"} {
        incr index
      }
      place_load $net $load_prefix$index
    }
  }
  global_connect
  global_route -end_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Detailed routing of the touched nets in a cut-down copy
  set names [lmap net $touched {$net getName}]
  set stream [open $work/route_nets.txt w]
  puts $stream [join $names "\n"]
  close $stream
  write_db $work/route_in.odb
  file delete $work/route.def
  if {[catch {exec env SWITCH_TRIM_MODE=route SWITCH_TRIM_ODB=$work/route_in.odb SWITCH_TRIM_NETS=$work/route_nets.txt \
        openroad -exit -no_splash -threads 4 $script > $work/route_$round.log 2>@1}] ||
      ![file exists $work/route.def]} {
    fail "detailed routing of [join $names {, }] did not finish ($work/route_$round.log)"
  }
  file delete $work/route_in.odb
  set routes [def_routes $work/route.def $names]
  foreach net $touched {
    encode_route $net [dict get $routes [$net getName]]
  }

  # Placement legal again, with the gaps filled
  filler_placement $fill_masters
  if {[catch {check_placement -verbose} message]} {
    fail "placement after round $round: $message"
  }

  # No new checker marker, and none on a touched net or load
  set candidate $work/round_$round.odb
  write_db $candidate
  set found [markers $candidate $work/markers_$round.rpt]
  set new {}
  foreach marker $found {
    set touching 0
    foreach source [regexp -all -inline {(?:net|inst|iterm):\S+} $marker] {
      set name [regsub {^[a-z]+:} $source ""]
      if {$name in $names || [string match $load_prefix* $name]} {
        set touching 1
      }
    }
    if {$touching || $marker ni $baseline} {
      lappend new $marker
    }
  }
  if {[llength $new]} {
    puts "Checker markers from the trim:"
    foreach marker $new {
      puts "  $marker"
    }
    fail "round $round leaves [llength $new] checker markers on the trimmed nets ($work/markers_$round.rpt)"
  }
  puts "Round $round: [llength $found] checker markers around the switch, none new"

  extract $candidate $work/round_$round.spef
  set result [measure]
  report "Switch pairs after round $round, extracted" $result
}

# Verdict
set summary [format "SS %.3f ps, FF %.3f ps (before %.3f and %.3f), %d loads, port to root %+.1f ps at SS and %+.1f ps at FF" \
  [dict get $result slow distortion] [dict get $result fast distortion] [dict get $before slow distortion] \
  [dict get $before fast distortion] [expr [join [concat [load_counts] 0] +]] \
  [expr {[dict get $result slow insertion] - [dict get $before slow insertion]}] \
  [expr {[dict get $result fast insertion] - [dict get $before fast insertion]}]]
foreach object $kept {
  $object setDoNotTouch 1
}
if {[worst $result] > $limit} {
  if {$round > 0} {
    write_db $work/switch_trim_failed.odb
  }
  fail "$summary, limit $limit ps: $verdict"
}
write_db $out
file copy -force $work/round_$round.spef [file rootname $out].spef
puts "SWITCH TRIM PASS $summary, limit $limit ps, [file tail $out]"
