# Hold buffers of a repaired database by what they delay: scan hops, inputs, paths between trees, the rest
#
# Usage, from the repository root:
#   HOLD_CLASSES_ODB=build/flow/results/asap7/oxeye_lsr/base/6_final.odb \
#   openroad -exit -no_splash -threads 4 scripts/hold_buffer_classes.tcl
# HOLD_CLASSES_SPEF names extracted parasitics (else placement estimates), HOLD_CLASSES_MODE the mode (full, half
# or shift; full by default), HOLD_CLASSES_LIST a file that gets one line a cell.
# The flow repairs hold in shift too, so a cell can lie on a path that only one mode times (a test mux input in
# shift, a reset synchronizer's output in full). With HOLD_CLASSES_REST a session writes the cells without a
# hold path in its mode to that file, with its counts beside it (.counts), instead of stopping; a second session
# with HOLD_CLASSES_ONLY (that file) in the other mode classifies only those and adds the first one's counts.
# The session exits with status 1 when a cell cannot be classified.

proc fail {message} {
  puts "HOLD CLASSES FAIL $message"
  exit 1
}

if {![info exists ::env(HOLD_CLASSES_ODB)] || $::env(HOLD_CLASSES_ODB) eq ""} {
  fail "HOLD_CLASSES_ODB is not set"
}
set odb $::env(HOLD_CLASSES_ODB)
if {![file exists $odb]} {
  fail "no database $odb"
}
set mode [expr {[info exists ::env(HOLD_CLASSES_MODE)] ? $::env(HOLD_CLASSES_MODE) : "full"}]
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/oxeye_lsr_$mode.sdc
if {$mode ni {full half shift} || ![file exists $sdc]} {
  fail "mode '$mode' has no constraints"
}
set rest_file [expr {[info exists ::env(HOLD_CLASSES_REST)] ? $::env(HOLD_CLASSES_REST) : ""}]
set only_file [expr {[info exists ::env(HOLD_CLASSES_ONLY)] ? $::env(HOLD_CLASSES_ONLY) : ""}]
if {$rest_file ne "" && $only_file ne ""} {
  fail "HOLD_CLASSES_REST and HOLD_CLASSES_ONLY name the first and the second session; give one"
}
if {![info exists ::env(PROJECT_ROOT)]} {
  set ::env(PROJECT_ROOT) $root
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}

# The flow repairs hold with scan_en left free, so that the scan inputs are timed.
set ::env(OXEYE_SCAN_FREE) 1

# Design at both corners of the flow, constraints and parasitics
source [file join [file dirname [info script]] corner_libraries.tcl]
set parasitics "placement estimate"
if {[info exists ::env(HOLD_CLASSES_SPEF)] && $::env(HOLD_CLASSES_SPEF) ne ""} {
  if {![file exists $::env(HOLD_CLASSES_SPEF)]} {
    fail "no parasitics $::env(HOLD_CLASSES_SPEF)"
  }
  set parasitics [file tail $::env(HOLD_CLASSES_SPEF)]
}
if {[catch {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$mode eq "shift"} {
    source $root/flow/shift_case.tcl
    shift_case_on_loads
  }
  source $root/flow/set_rc.tcl
  if {$parasitics eq "placement estimate"} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(HOLD_CLASSES_SPEF)
  }
  set_propagated_clock [all_clocks]
} message]} {
  fail "loading the design: $message"
}
set block [ord::get_db_block]

# Cell kinds
# The test legs' delay cells (flow/tree_balance.tcl) delay scan_clk, not data, and are left out.
proc hold_cell {inst} {
  if {[string match *_test_delay* [$inst getName]]} {
    return 0
  }
  return [expr {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]] ||
                [string match HB* [[$inst getMaster] getName]]}]
}

proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc lockup_latch {inst} {
  return [regexp {^(DLL|DHL)} [[$inst getMaster] getName]]
}

# Clock pin of a register or an SRAM, or NULL
proc clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [$inst findITerm clk]
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

source [file join [file dirname [info script]] clock_root.tcl]

# Source of a cell's input: back through buffers to a port or the first other driver
proc source_of {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      fail "[$inst getName] has an unconnected input"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "net [$net getName] ahead of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    if {![buffer_cell $cell]} {
      return [list pin $driver]
    }
    set net [[$cell findITerm A] getNet]
  }
  fail "more than 100 buffers ahead of [$inst getName]"
}

# Loads of a cell's output: forward through buffers to the first other pins and the ports
proc sinks_of {inst} {
  set sinks {}
  set pending [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend sinks [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[buffer_cell $cell]} {
        lappend pending [[$cell findITerm Y] getNet]
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

# Odb instance and kind of a timing path's start or end
proc path_pin {pin what name} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "$name: $what [get_full_name $pin] is not in the database"
  }
  set inst [$iterm getInst]
  if {[clock_pin $inst] eq "NULL"} {
    fail "$name: $what [get_full_name $pin] is on [[$inst getMaster] getName], not a register or an SRAM"
  }
  return [list register $iterm]
}

# Hold cells
set cells {}
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    fail "[$inst getName] is a $master, not a buffer or a delay cell"
  }
  lappend cells $inst
}
if {![llength $cells]} {
  fail "no hold buffer or delay cell in [file tail $odb]; the check needs a database after hold repair"
}
set all_cells [llength $cells]

# Second session: only the first one's rest, on top of its counts
if {$only_file ne ""} {
  foreach file [list $only_file $only_file.counts] {
    if {![file exists $file]} {
      fail "no file $file from the first session"
    }
  }
  set stream [open $only_file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set cells {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![hold_cell $inst]} {
      fail "$name from $only_file is not a hold cell of [file tail $odb]"
    }
    lappend cells $inst
  }
}

# Each cell by its source and loads, and by its worst hold path where that decides
set rows {scan_same_leaf scan_other_leaf scan_other_tree input_port input_logic cross_tree other_scan
  other_register other_sram other_output}
foreach row $rows {
  set count($row,BUF) 0
  set count($row,HB) 0
}
if {$only_file ne ""} {
  set stream [open $only_file.counts]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 3 || [lindex $line 0] ni $rows || [lindex $line 1] ni {BUF HB} ||
        ![string is integer -strict [lindex $line 2]]} {
      fail "unparsed line in $only_file.counts: $line"
    }
    lassign $line row kind number
    incr count($row,$kind) $number
  }
  close $stream
}
set listing {}
set rest {}
set timed 0
foreach inst $cells {
  set name [$inst getName]
  set kind [expr {[string match HB* [[$inst getMaster] getName]] ? "HB" : "BUF"}]
  lassign [source_of $inst] source_kind source
  set sinks [sinks_of $inst]
  if {![llength $sinks]} {
    fail "$name drives nothing"
  }

  set scan_sinks {}
  set other_sinks 0
  foreach sink $sinks {
    lassign $sink sink_kind object
    if {$sink_kind eq "pin" && ([scan_flop [$object getInst]] && [[$object getMTerm] getName] eq "SI" ||
        [lockup_latch [$object getInst]] && [[$object getMTerm] getName] eq "D")} {
      lappend scan_sinks [$object getInst]
    } else {
      incr other_sinks
    }
  }

  if {$source_kind eq "port"} {
    set row input_port
    set detail "[$source getName] -> [llength $sinks] loads"
  } elseif {[llength $scan_sinks] && !$other_sinks} {
    # scan hop: the launching flop against each capturing one, the worst relation counts
    set launch [$source getInst]
    if {!([scan_flop $launch] || [lockup_latch $launch])} {
      fail "$name: scan input fed from [$launch getName] ([[$launch getMaster] getName]), not a scan flop or lockup"
    }
    set launch_clock [clock_pin $launch]
    set row scan_same_leaf
    foreach capture $scan_sinks {
      set capture_clock [clock_pin $capture]
      if {[clock_root $launch_clock fail] ne [clock_root $capture_clock fail]} {
        set row scan_other_tree
      } elseif {[$launch_clock getNet] ne [$capture_clock getNet] && $row eq "scan_same_leaf"} {
        set row scan_other_leaf
      }
    }
    set detail "[$launch getName] -> [join [lmap capture $scan_sinks {$capture getName}] { }]"
  } else {
    set output [get_pins -quiet [string map {[ \\[ ] \\]} $name]/Y]
    if {$output eq ""} {
      fail "$name: no timing pin $name/Y"
    }
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $ends] && $rest_file ne ""} {
      lappend rest $name
      continue
    }
    incr timed
    if {![llength $ends]} {
      fail "$name: no hold path through the cell in mode $mode"
    }
    set end [lindex $ends 0]
    lassign [path_pin [get_property $end startpoint] start $name] start_kind start
    lassign [path_pin [get_property $end endpoint] end $name] end_kind capture
    if {$start_kind ne "port"} {
      set start [$start getInst]
    }
    if {$end_kind ne "port"} {
      set capture_pin [[$capture getMTerm] getName]
      set capture [$capture getInst]
    }
    if {$start_kind eq "port"} {
      set row input_logic
      set detail "$start -> [expr {$end_kind eq "port" ? $capture : [$capture getName]}]"
    } elseif {$end_kind eq "port"} {
      set row other_output
      set detail "[$start getName] -> $capture"
    } else {
      if {[clock_root [clock_pin $start] fail] ne [clock_root [clock_pin $capture] fail]} {
        set row cross_tree
      } elseif {[[$capture getMaster] isBlock]} {
        set row other_sram
      } elseif {[scan_flop $capture] && $capture_pin eq "SI"} {
        set row other_scan
      } else {
        set row other_register
      }
      set detail "[$start getName] -> [$capture getName]"
    }
  }
  incr count($row,$kind)
  lappend listing "$name [[$inst getMaster] getName] $row $detail"
}

# Table
proc sum {names kind} {
  set total 0
  foreach name $names {
    if {$kind eq "all"} {
      incr total [expr {$::count($name,BUF) + $::count($name,HB)}]
    } else {
      incr total $::count($name,$kind)
    }
  }
  return $total
}

# First session: the rest goes to the second
if {$rest_file ne ""} {
  set stream [open $rest_file w]
  puts -nonewline $stream [join $rest \n]
  close $stream
  set stream [open $rest_file.counts w]
  foreach row $rows {
    foreach kind {BUF HB} {
      puts $stream "$row $kind $count($row,$kind)"
    }
  }
  close $stream
  puts "HOLD CLASSES REST [llength $rest] of $all_cells cells have no hold path in mode $mode, listed in $rest_file"
  exit 0
}

set total $all_cells
set table {
  "scan hop" {scan_same_leaf scan_other_leaf scan_other_tree}
  "  same leaf" {scan_same_leaf}
  "  other leaf, same tree" {scan_other_leaf}
  "  other tree" {scan_other_tree}
  "input" {input_port input_logic}
  "  at the port" {input_port}
  "  through logic" {input_logic}
  "cross-tree" {cross_tree}
  "other" {other_scan other_register other_sram other_output}
  "  scan input, other loads" {other_scan}
  "  between registers" {other_register}
  "  into an SRAM" {other_sram}
  "  to an output" {other_output}
}
set modes [expr {$only_file ne "" ? "the first session's mode, then $mode" : "mode $mode"}]
puts "Hold buffers: [file tail $odb], $modes, corners slow and fast, $parasitics"
puts [format "%-26s %7s %7s %7s %7s" class cells BUF HB share]
foreach {label names} $table {
  set cells_in [sum $names all]
  puts [format "%-26s %7d %7d %7d %6.1f%%" $label $cells_in [sum $names BUF] [sum $names HB] \
    [expr {100.0 * $cells_in / $total}]]
}
puts [format "%-26s %7d %7d %7d %6.1f%%" total $total [sum $rows BUF] [sum $rows HB] 100.0]
if {[sum $rows all] != $total} {
  fail "[sum $rows all] cells in the table for $total hold cells"
}

if {[info exists ::env(HOLD_CLASSES_LIST)] && $::env(HOLD_CLASSES_LIST) ne ""} {
  set file [open $::env(HOLD_CLASSES_LIST) w]
  puts $file [join $listing \n]
  close $file
}
puts "HOLD CLASSES DONE $total cells in [file tail $odb], $timed classified by their worst hold path in mode $mode"
