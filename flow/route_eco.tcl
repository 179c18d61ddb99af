# Post-route ECO of the last hold, setup and slew misses in every mode, on the routed database
#
# Sessions, each run by the flow (make final, stage 5_4, before the slew swap and the clock switch trim):
#   ROUTE_ECO_STEP=extract  ROUTE_ECO_IN=db ROUTE_ECO_SPEF=file   extraction as in the final report, no database
#                                        written, and an empty list of changed nets, file.changed
#   ROUTE_ECO_STEP=repair   ROUTE_ECO_IN=db ROUTE_ECO_OUT=db ROUTE_ECO_SPEF=file ROUTE_ECO_MODE=full|half|shift
#   ROUTE_ECO_STEP=route    ROUTE_ECO_IN=db ROUTE_ECO_OUT=db ROUTE_ECO_RETRY=db ROUTE_ECO_LOG=file
#                                        detailed routing of the whole design on its guides, fill
#   ROUTE_ECO_STEP=report   ROUTE_ECO_IN=db ROUTE_ECO_SPEF=file ROUTE_ECO_MODE=...   slack and slew after the ECO
#
# Each mode has its own constraints, which one session cannot hold together, so each mode is repaired in a
# session of its own on the extracted parasitics of the routed design. A repair session keeps every existing
# cell where it is (LOCKED during legalisation), destroys the wires of each net whose pins changed and gives
# those nets new guides; the route session then routes the whole design on its guides. Each repair session adds
# the nets it changed to the list beside the extraction, and the next session estimates the listed nets from
# placement instead of their stale or missing extraction.

proc eco_fail {message} {
  puts "ROUTE ECO FAIL $message"
  exit 1
}

foreach name {ROUTE_ECO_STEP ROUTE_ECO_IN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
set step $::env(ROUTE_ECO_STEP)
set in $::env(ROUTE_ECO_IN)
if {![file exists $in]} {
  eco_fail "no database $in"
}
source $::env(SCRIPTS_DIR)/util.tcl

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set for step $::step"
  }
  return $::env($name)
}

# Extraction, as in the final report. A database written after extraction differs from the routed one, so
# this session writes none.
if {$step eq "extract"} {
  read_db $in
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [need_env ROUTE_ECO_SPEF]
  close [open [need_env ROUTE_ECO_SPEF].changed w]
  puts "ROUTE ECO EXTRACTED [file tail $in]"
  exit 0
}

# Detailed routing of the whole design on its guides (the ECO's new guides for the changed nets), then fill
if {$step eq "route"} {
  read_db $in
  set block [ord::get_db_block]
  set open_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open_nets
    }
  }
  puts "Route ECO: $open_nets nets to route"
  # Routing only the open nets on the routed design stopped with DRT-1231 in the router's third pass in every
  # attempt: r10, r12 and twice in r13 (its third attempt was stopped), on scan-in and scan-enable pins of
  # untouched flops, each retry naming new pins. The main routing, from guides alone, never did. So every
  # signal net loses its wires and the whole design is routed again on its guides (the main routing's, and the
  # ECO's for the changed nets).
  if {$open_nets > 0} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    set unguided 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        incr unguided
      }
    }
    if {$unguided} {
      eco_fail "$unguided nets to route have no guides"
    }
    puts "Route ECO: wires of $cleared more nets removed; the whole design is routed on its guides"
  }
  if {$open_nets > 0} {
    # The router stops once no marker is left, so the passes beyond the main routing's six cost nothing then. In
    # r10 the ECO's routing still had 2,401 markers after its second pass.
    set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt -droute_end_iter 10 -verbose 1]
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
      lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
    }
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
      lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
    }
    # The router can stop with DRT-1231 on a pin without access point, on a net that the ECO did not touch. That
    # net's wires are removed and the session ends with a database for the next attempt.
    if {[catch {detailed_route {*}$arguments} message]} {
      if {![string match *DRT-1231* $message]} {
        eco_fail "detailed routing: $message"
      }
      set log [need_env ROUTE_ECO_LOG]
      if {![file exists $log]} {
        eco_fail "no log $log to read the pins without access point from"
      }
      set stream [open $log]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
      close $stream
      set retry_nets {}
      # The log prints the database's names, escapes included.
      foreach {line pin} $pins {
        set term [$block findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
          eco_fail "DRT-1231 names $pin, which has no net"
        }
        dict set retry_nets [[$term getNet] getName] [$term getNet]
      }
      if {![dict size $retry_nets]} {
        eco_fail "detailed routing stopped with DRT-1231 and the log names no pin"
      }
      dict for {name net} $retry_nets {
        puts "  no access point on $name: its wires are removed"
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      write_db [need_env ROUTE_ECO_RETRY]
      puts "ROUTE ECO RETRY [dict size $retry_nets] nets without access point"
      exit 2
    }
  }
  # The router's markers may not outnumber those that the main detailed routing left.
  proc marker_count {file} {
    if {![file exists $file]} {
      eco_fail "no router report $file"
    }
    set stream [open $file]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
  }
  if {$open_nets > 0} {
    set before [marker_count $::env(REPORTS_DIR)/5_route_drc.rpt]
    set after [marker_count $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt]
    puts "Route ECO: $after router markers after the ECO, $before after the main detailed routing"
    if {$after > $before} {
      eco_fail "the ECO's routing leaves $after router markers, more than the $before of the main routing"
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "  no wire: [$net getName]"
      incr unrouted
    }
  }
  if {$unrouted} {
    eco_fail "$unrouted nets have no wire after detailed routing"
  }
  filler_placement $::env(FILL_CELLS)
  if {[catch {check_placement -verbose} message]} {
    eco_fail "placement after the ECO: $message"
  }
  global_connect
  write_db [need_env ROUTE_ECO_OUT]
  puts "ROUTE ECO ROUTED $open_nets nets"
  exit 0
}

if {$step ni {repair report}} {
  eco_fail "unknown step $step"
}

# Timing sessions: the design at both corners with one mode's constraints
set mode [need_env ROUTE_ECO_MODE]
set spef [need_env ROUTE_ECO_SPEF]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $in
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/mode_timing.tcl
read_mode_timing $mode $spef eco_fail

proc eco_report {title} {
  puts "Route ECO $::mode, $title:"
  foreach corner $::env(CORNERS) {
    puts [format "  %-5s setup %8.2f ps  hold %8.2f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts [format "  setup TNS %.1f ps, hold TNS %.1f ps" [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "  slew violations: $slews, capacitance violations: $caps"
  if {$slews + $caps > 0} {
    report_check_types -max_slew -max_capacitance -violators
  }
}

if {$step eq "report"} {
  eco_report "after the ECO"
  puts "ROUTE ECO REPORTED $mode"
  exit 0
}

eco_report "before repair"

# State before the edits: each instance's master and place, each signal net's pins
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# The nets whose pins changed or whose cells are new, resized or moved since the state above, as a dictionary
# name -> net, with the counts of new and of changed cells
proc session_changes {block} {
  set changed {}
  set new_cells 0
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $::before_insts $name]} {
      if {[dict get $::before_insts $name] eq $now} continue
      incr changed_cells
    } else {
      incr new_cells
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return [list $changed $new_cells $changed_cells]
}

# Repair between the start and end of incremental global routing
remove_fillers
global_route -start_incremental

# The tree stage balances the test legs on estimated wires, which put the long scan_clk wires to the rx muxes at
# about 1.5 times their extracted capacitance (r10: rx trees 60 to 107 ps early against the core tree after
# routing). Shift balances them again on the extraction, together with the clock switch's source legs, whose
# own flops and lockups the tree stage leaves on scan_clk's early arrival, and new or merged nets go unannotated.
# The first session (shift) also moves clock leaf buffers that sit away from all their registers beside them
# (flow/clock_leaf_move.tcl).
if {$mode eq "shift"} {
  source $::env(PROJECT_ROOT)/flow/clock_leaf_move.tcl
  puts "Route ECO shift: [clock_leaf_move $block 40.0] clock leaf buffers moved beside their registers"
  source $::env(PROJECT_ROOT)/flow/tree_balance.tcl
  balance_test_legs $block [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0] {} 1 18.0 \
    [concat $::test_muxes $::switch_source_muxes] [lindex [get_lib_cells */HB4xp67_ASAP7_75t_SL] 0] 60.0 0.6
  eco_report "after the test-leg balance"
}

# Nets that the repair creates or changes have no extraction. With the placement as the parasitics source the
# resizer estimates each net from its pins' places as it edits it, while every other net keeps its extracted
# parasitics; with no source it judged them with no wire at all (r13: repair_design's buffer wire15237 on the
# scan-enable net drove seven buffers over 150 um, 325.7 ps after routing against the 320 ps limit). The estimate
# of every net sets the source and the extraction, read again, replaces it on every net it names; the nets that
# this session has changed so far and those that earlier sessions changed, which the extraction names with their
# old pins or not at all, are then estimated again. The shift steps above edit the database outside the resizer,
# which stops on such edits once the estimate is set up (EST-0104), so they come first.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set changed_list $spef.changed
if {![file exists $changed_list]} {
  eco_fail "no list of changed nets $changed_list"
}
set stream [open $changed_list]
set to_estimate [dict keys [lindex [session_changes $block] 0]]
set earlier [split [string trim [read $stream]] "\n"]
close $stream
set estimated 0
foreach name [lsort -unique [concat $to_estimate $earlier]] {
  if {$name eq "" || [$block findNet $name] eq "NULL"} continue
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    eco_fail "changed net $name is in the database but not found by the timer"
  }
  est::estimate_parasitic_net $sta_net
  incr estimated
}
puts "Route ECO $mode: $estimated nets changed by this or earlier sessions estimated from placement"
eco_report "with changed nets estimated from placement"

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# No buffer is removed: removing one merges the global routes of its two nets at its pins, and here those routes
# come from the stored guides, which need not end at a pin. In r24 the first removal in the full session stopped
# the session with GRT-0703 (no segment connects to the pin position).
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Delay cells into long wires, as at the tree stage (flow/shift_hold.tcl), but by distance: hold repair puts its
# delay cells at the driver, and their new nets have no extraction here, so their slew cannot be read. In r13
# the shift session put HB4xp67 cells at pt_in ports, 50 um from the input buffers, which they drove at up to
# 453 ps after routing (146 slew misses; full setup -112.6 ps in the flow's extraction). Where a new delay
# cell's farthest load is over 20 um away, a buffer beside it takes over the wire.
set dbu [$block getDbUnitsPerMicron]
set wire_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set wire_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set far 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found lx ly
    set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
  }
  if {$far <= 20 * $dbu} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    eco_fail "no load pins found for [$inst getName]/Y"
  }
  insert_buffer -buffer_cell $wire_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_wire_buffer_${mode}_$wire_buffers -net_name eco_wire_net_${mode}_$wire_buffers
  incr wire_buffers
}
puts "Route ECO $mode: $wire_buffers new delay cells hand their wire to a buffer"

# Only new, resized and moved cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $before_insts $name] ne $now} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  eco_fail "placement after repair in $mode: $message"
}

# Nets whose pins changed or whose cells changed or moved lose their wires.
lassign [session_changes $block] changed new_cells changed_cells
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
global_connect
puts "Route ECO $mode: $new_cells new cells, $changed_cells cells resized or moved, [dict size $changed] nets changed, $destroyed wires removed"
set stream [open $changed_list a]
foreach name [dict keys $changed] {
  puts $stream $name
}
close $stream

eco_report "after repair (changed nets estimated from placement)"
write_db [need_env ROUTE_ECO_OUT]
puts "ROUTE ECO REPAIRED $mode"
