# Setup and hold through the ECO's spare cells, one mode at one corner a session
#
# Usage: ECO_TIMING_ODB=mapped.odb ECO_TIMING_CELLS=used_spares.txt ECO_TIMING_MODE=full ECO_TIMING_CORNER=slow \
#   [ECO_TIMING_NETS=changed_nets.txt] [ECO_TIMING_SLEW_PS=240] [ECO_TIMING_SPEF=x.spef] \
#   openroad -exit -no_splash -threads 4 flow/eco_timing.tcl
# Without a SPEF the parasitics are estimated from placement, which is how the mapping is judged before routing.
# The session ends with ECO TIMING PASS or FAIL (a negative slack through a used cell, or nothing to time).

proc fail {message} {
  puts "ECO TIMING FAIL $message"
  exit 1
}

foreach name {ECO_TIMING_ODB ECO_TIMING_CELLS ECO_TIMING_MODE ECO_TIMING_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(PROJECT_ROOT) $root
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)

source $root/scripts/corner_libraries.tcl
foreach library [corner_libraries $corner] {
  read_liberty $library
}
if {![file exists $::env(ECO_TIMING_ODB)]} {
  fail "no database $::env(ECO_TIMING_ODB)"
}
read_db $::env(ECO_TIMING_ODB)
source $root/flow/set_rc.tcl

# Parasitics ahead of the constraints, as in the sign-off, since the port delays follow the register nearest
# the tree's mean arrival
if {[info exists ::env(ECO_TIMING_SPEF)] && $::env(ECO_TIMING_SPEF) ne ""} {
  if {![file exists $::env(ECO_TIMING_SPEF)]} {
    fail "no parasitics $::env(ECO_TIMING_SPEF)"
  }
  read_spef $::env(ECO_TIMING_SPEF)
  set parasitics [file tail $::env(ECO_TIMING_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
cd $root
switch -- $mode {
  full - half {
    read_sdc constraints/oxeye_lsr_$mode.sdc
  }
  shift {
    read_sdc constraints/oxeye_lsr_shift.sdc
    source flow/shift_case.tcl
    shift_case_on_loads
  }
  default {
    fail "unknown mode $mode"
  }
}

# Worst setup and hold through each used cell's output
set stream [open $::env(ECO_TIMING_CELLS)]
set cells {}
foreach line [split [string trim [read $stream]] "\n"] {
  lappend cells [lindex $line end]
}
close $stream
if {![llength $cells]} {
  fail "no cells listed in $::env(ECO_TIMING_CELLS)"
}
set worst {max 1e9 min 1e9}
set timed 0
puts "ECO timing, $mode at the $corner corner, $parasitics"
puts [format "%-28s %10s %10s  %s" cell setup_ps hold_ps "worst setup endpoint"]
foreach cell $cells {
  set inst [get_cells $cell]
  if {$inst eq ""} {
    fail "no cell $cell"
  }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set row {}
  set endpoint "-"
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $output -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      lappend row "untimed"
      continue
    }
    set slack [expr {[get_property $path slack] * 1.0}]
    lappend row [format %.1f $slack]
    if {$slack < [dict get $worst $delay]} {
      dict set worst $delay $slack
    }
    if {$delay eq "max"} {
      set endpoint [get_full_name [get_property $path endpoint]]
    }
    incr timed
  }
  puts [format "%-28s %10s %10s  %s" $cell {*}$row $endpoint]
}
if {!$timed} {
  fail "no path through any listed cell"
}
report_checks -through [get_pins -of_objects [get_cells $cells] -filter "direction == output"] -path_delay max \
  -format full_clock_expanded -digits 1
report_checks -through [get_pins -of_objects [get_cells $cells] -filter "direction == output"] -path_delay min \
  -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators

# Changed nets: worst setup and hold through each, and its worst slew. Before routing the slew must stay under
# ECO_TIMING_SLEW_PS (default the limit), since extraction later finds up to about a quarter more wire than the
# placement estimate on the register file's nets.
set slew_bound [expr {[info exists ::env(ECO_TIMING_SLEW_PS)] ? $::env(ECO_TIMING_SLEW_PS) : [sta::max_slew_check_limit]}]
set slew_worst 0
set slew_over {}
if {[info exists ::env(ECO_TIMING_NETS)] && $::env(ECO_TIMING_NETS) ne ""} {
  set stream [open $::env(ECO_TIMING_NETS)]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  puts [format "%-32s %10s %10s %9s" net setup_ps hold_ps slew_ps]
  foreach name $names {
    if {[string match spare_*_low $name]} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      fail "no net $name"
    }
    set row {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $net -path_delay $delay -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} {
        lappend row untimed
        continue
      }
      set slack [expr {[get_property $path slack] * 1.0}]
      lappend row [format %.1f $slack]
      if {$slack < [dict get $worst $delay]} {
        dict set worst $delay $slack
      }
    }
    set slew 0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > $slew_bound} {
      lappend slew_over $name
    }
    set slew_worst [expr {max($slew_worst, $slew)}]
    puts [format "%-32s %10s %10s %9.1f" $name {*}$row $slew]
  }
}
puts [format "ECO timing worst: setup %.1f ps, hold %.1f ps, slew of a changed net %.1f ps (bound %.1f)" \
  [dict get $worst max] [dict get $worst min] $slew_worst $slew_bound]
if {[dict get $worst max] < 0 || [dict get $worst min] < 0 || [llength $slew_over]} {
  puts "ECO TIMING FAIL"
  exit 1
}
puts "ECO TIMING PASS"
