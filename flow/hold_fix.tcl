# Post-route hold fix of shift's last misses, on the clock switch trim's routed database
#
# Sessions, each run by the flow (make final, stage 5_7, after the clock switch trim):
#   HOLD_FIX_STEP=edit   HOLD_FIX_IN=db HOLD_FIX_SPEF=file HOLD_FIX_WORK=dir
#       shift's timing on the extraction of the routed design; a delay cell before each endpoint whose hold slack
#       is under HOLD_FIX_MARGIN ps at either corner, sized up until the estimate reaches HOLD_FIX_TARGET ps, then
#       placed with every other cell fixed; writes dir/edited.odb, dir/edited.def and dir/changed_nets.txt, or
#       only dir/nothing.txt when no endpoint is under the margin
#   HOLD_FIX_STEP=report HOLD_FIX_IN=db HOLD_FIX_SPEF=file HOLD_FIX_MODE=full|half|shift
#       worst setup and hold slack of one mode at every corner on a new extraction; fails if any is negative
#
# The changed nets (each delay cell's input and output net) are routed between the two sessions by
# flow/eco_route.tcl, which routes them alone with every other net held as it is. Shift's hold misses after
# the slew swap are at tester inputs (pt_in, fab_txN_flit, pcs_rxN_flit) whose first register sits far from the
# port: the post-route ECO's hold repair judged its new nets on placement estimates, and their routes came out
# faster (r25: -14.45 ps at SS after the ECO's routing; the slew swap's slower threshold voltages left -4.35 ps at
# SS and -6.38 ps at FF). Full and half have over 200 ps of setup slack at these registers in r25, so a delay cell
# of up to 40 ps costs them nothing; the report sessions after routing judge every mode again.

proc fix_fail {message} {
  puts "HOLD FIX FAIL $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fix_fail "$name is not set"
  }
  return $::env($name)
}

set step [need_env HOLD_FIX_STEP]
set in [need_env HOLD_FIX_IN]
set spef [need_env HOLD_FIX_SPEF]
foreach file [list $in $spef] {
  if {![file exists $file]} {
    fix_fail "no file $file"
  }
}
if {$step ni {edit report}} {
  fix_fail "unknown step $step"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $in
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PROJECT_ROOT)/flow/mode_timing.tcl
set mode [expr {$step eq "edit" ? "shift" : [need_env HOLD_FIX_MODE]}]
read_mode_timing $mode $spef fix_fail

# Slack figures are in the timer's unit of time, the Liberty's picosecond.
proc worst_slacks {} {
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [list $corner [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  return $lines
}
proc print_slacks {title} {
  foreach line [worst_slacks] {
    lassign $line corner setup hold
    puts [format "Hold fix %s, %s: %-5s setup %8.2f ps  hold %8.2f ps" $::mode $title $corner $setup $hold]
  }
}

if {$step eq "report"} {
  print_slacks "after routing"
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "Hold fix $mode, after routing: slew violations $slews, capacitance violations $caps"
  set negative 0
  foreach line [worst_slacks] {
    lassign $line corner setup hold
    if {$setup < 0 || $hold < 0} {
      incr negative
    }
  }
  if {$negative || $slews + $caps} {
    fix_fail "$mode has negative slack or limit violations after the fix"
  }
  puts "HOLD FIX REPORTED $mode"
  exit 0
}

set work [file normalize [need_env HOLD_FIX_WORK]]
set margin [need_env HOLD_FIX_MARGIN]
set target [need_env HOLD_FIX_TARGET]
file mkdir $work
print_slacks "before the fix"

# Worst hold slack of one pin over the corners
proc pin_hold {pin} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    fix_fail "no hold path ends at $pin"
  }
  return $worst
}

# Endpoints under the margin at any corner, taken by name before any edit
set endpoints {}
foreach corner $::env(CORNERS) {
  foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
}
set endpoints [lsort -unique $endpoints]
puts "Hold fix: [llength $endpoints] endpoints under $margin ps"
# With nothing to fix the session writes only dir/nothing.txt, and the stage passes the trim's database on.
if {![llength $endpoints]} {
  set stream [open $work/nothing.txt w]
  puts $stream "no endpoint under $margin ps in shift"
  close $stream
  puts "HOLD FIX EDITED 0 endpoints, nothing to fix"
  exit 0
}

# Delay cells, slowest threshold voltage, smallest first
set ladder {}
foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fix_fail "no master $name"
  }
  lappend ladder $master
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}

# Each endpoint's pin must be a cell's input on a net with one driver; the delay cell goes at the pin.
set dbu [$block getDbUnitsPerMicron]
set index 0
set edits {}
foreach pin $endpoints {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    fix_fail "endpoint $pin is not a connected cell input"
  }
  set old_net [[$iterm getNet] getName]
  set before [pin_hold $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fix_fail "endpoint $pin has no pin shape"
  }
  # The names given are base names, which the resizer makes unique; the cell is found as the new driver of the pin.
  insert_buffer -buffer_cell [lindex [get_lib_cells */[[lindex $ladder 0] getName]] 0] \
    -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_fix_$index -net_name hold_fix_net_$index
  set new_net [$iterm getNet]
  set driver [expr {$new_net eq "NULL" ? "NULL" : [$new_net getFirstOutput]}]
  if {$driver eq "NULL" || [$new_net getName] eq $old_net || [dict exists $before_insts [[$driver getInst] getName]]} {
    fix_fail "no delay cell was inserted before $pin"
  }
  set inst [$driver getInst]
  set name [$inst getName]
  lappend edits [list $pin $name $old_net [$new_net getName] $before]
  incr index
}

# The new nets and the old nets, whose loads moved, are estimated from placement; every other net keeps the
# extraction, read again after the estimate is set up.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc estimate_nets {names} {
  foreach name $names {
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      fix_fail "net $name is not found by the timer"
    }
    est::estimate_parasitic_net $sta_net
  }
}
foreach edit $edits {
  estimate_nets [lrange $edit 2 3]
}

# Size up until the estimate reaches the target
set changed {}
foreach edit $edits {
  lassign $edit pin name old_net new_net before
  set inst [$block findInst $name]
  set step_index 0
  set now [pin_hold $pin]
  while {$now < $target && $step_index < [llength $ladder] - 1} {
    incr step_index
    $inst swapMaster [lindex $ladder $step_index]
    estimate_nets [list $old_net $new_net]
    set now [pin_hold $pin]
  }
  puts [format "Hold fix: %-45s %8.2f -> %8.2f ps  %s %s" $pin $before $now $name [[$inst getMaster] getName]]
  if {$now < $target} {
    puts "Hold fix: $pin stays under the target $target ps with the largest delay cell"
  }
  lappend changed $old_net $new_net
}

# Placement: fillers out, every other cell fixed, the delay cells legalised, fillers back
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach edit $edits {
  set inst [$block findInst [lindex $edit 1]]
  lassign [$inst getLocation] x0 y0
  dict set wanted [lindex $edit 1] [list $x0 $y0]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set worst_move 0
foreach edit $edits {
  set inst [$block findInst [lindex $edit 1]]
  lassign [dict get $wanted [lindex $edit 1]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set worst_move [expr {max($worst_move, $move)}]
}
puts [format "Hold fix: %d delay cells placed, largest move %.2f um" [llength $edits] $worst_move]
if {$worst_move > 20.0} {
  fix_fail "a delay cell moved over 20 um in legalisation"
}
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} {
  fix_fail "placement after the fix: $message"
}
global_connect

# Estimate after placement
foreach edit $edits {
  estimate_nets [lrange $edit 2 3]
}
foreach edit $edits {
  lassign $edit pin name
  puts [format "Hold fix: %-45s %8.2f ps after placement (estimate)" $pin [pin_hold $pin]]
}
print_slacks "after the edit (changed nets estimated from placement)"

write_db $work/edited.odb
write_def $work/edited.def
set stream [open $work/changed_nets.txt w]
puts $stream [join [lsort -unique $changed] "\n"]
close $stream
puts "HOLD FIX EDITED [llength $edits] endpoints, [llength [lsort -unique $changed]] changed nets"
