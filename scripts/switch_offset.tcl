# Timing of one functional mode with clk_half moved against clk_full at the pins, one corner a session
#
# Usage, from scripts/switch_offset.sh:
#   SWITCH_OFFSET_ODB=... SWITCH_OFFSET_SPEF=... SWITCH_OFFSET_MODE=half SWITCH_OFFSET_CORNER=slow \
#   SWITCH_OFFSET_PS="-15 25" openroad -exit -no_splash -threads 1 scripts/switch_offset.tcl
# A positive offset makes clk_half late. The session exits with status 1 when a slack is negative or a port slack
# moves at any offset, and with status 2 when anything cannot be measured.

proc fail {message} {
  puts "SWITCH OFFSET FAIL $message"
  exit 2
}

foreach name {SWITCH_OFFSET_ODB SWITCH_OFFSET_SPEF SWITCH_OFFSET_MODE SWITCH_OFFSET_CORNER SWITCH_OFFSET_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(SWITCH_OFFSET_MODE)
set corner $::env(SWITCH_OFFSET_CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/oxeye_lsr_$mode.sdc
if {$mode ni {full half}} {
  fail "mode '$mode' is neither full nor half"
}
foreach name {SWITCH_OFFSET_ODB SWITCH_OFFSET_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set offsets {}
foreach offset $::env(SWITCH_OFFSET_PS) {
  if {![string is double -strict $offset]} {
    fail "offset '$offset' is not a number of ps"
  }
  lappend offsets $offset
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
set ::env(PROJECT_ROOT) $root

# Design, constraints and parasitics of the mode and corner
source [file join [file dirname [info script]] corner_libraries.tcl]
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(SWITCH_OFFSET_ODB)
set ::clock_tree_built 1
read_sdc $sdc
source $root/flow/set_rc.tcl
read_spef $::env(SWITCH_OFFSET_SPEF)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Worst path of one kind between two clocks, as "slack endpoint from startpoint", or "" when none is timed
proc worst_between {from to side} {
  set ends [sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  list [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]]
}

# Worst path of one kind from the inputs or to the outputs
proc worst_at_ports {direction side} {
  if {$direction eq "in"} {
    set ends [sta::find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [sta::find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    fail "no $side path at the $direction ports"
  }
  sta::time_sta_ui [[lindex $ends 0] slack]
}

# The core root follows clk_full in FULL and clk_half in HALF, so each pair of clocks that the offset moves
# apart is listed, with the root's clock on the side of its source.
set pairs {{clk_full clk_half} {clk_half clk_full}}
if {$mode eq "full"} {
  lappend pairs {clk_core clk_half} {clk_half clk_core}
} else {
  lappend pairs {clk_core clk_full} {clk_full clk_core}
}

puts "Switch offset: [file tail $::env(SWITCH_OFFSET_ODB)], mode $mode, corner $corner,\
  [file tail $::env(SWITCH_OFFSET_SPEF)], clk_half moved by the offset against clk_full"
set failures {}
foreach offset [concat 0 $offsets] {
  set_clock_latency -source $offset [get_clocks clk_half]
  sta::find_timing 1
  set reference [mean_clock_arrival clk_core]
  set setup [ps [sta::worst_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  puts [format "offset %+.1f ps: worst setup %s ps, worst hold %s ps, core reference %.1f ps" $offset $setup $hold \
    $reference]
  foreach {side check} {max setup min hold} {
    set end [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts [format "  worst %-5s at %s from %s" $check [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
  # Port budgets count from the core reference, so they must not move with the offset.
  set ports [list [worst_at_ports in max] [worst_at_ports out max] [worst_at_ports in min] [worst_at_ports out min]]
  puts [format "  ports    setup in %.1f ps, out %.1f ps, hold in %.1f ps, out %.1f ps" {*}$ports]
  if {$offset == 0} {
    set aligned $ports
  }
  foreach slack $ports before $aligned {
    if {abs($slack - $before) > 0.1} {
      lappend failures [format "%+.1f ps (a port slack moved from %.1f to %.1f ps)" $offset $before $slack]
    }
  }
  foreach pair $pairs {
    lassign $pair from to
    foreach {side check} {max setup min hold} {
      set worst [worst_between $from $to $side]
      if {$worst eq ""} continue
      lassign $worst slack endpoint startpoint
      puts [format "  %-8s to %-8s %-5s %8.1f ps  %s from %s" $from $to $check $slack $endpoint $startpoint]
    }
  }
  if {$setup < 0 || $hold < 0} {
    lappend failures [format "%+.1f ps" $offset]
  }
}
set_clock_latency -source 0 [get_clocks clk_half]

if {[llength $failures]} {
  puts "SWITCH OFFSET FAIL mode $mode corner $corner: negative slack or moved port slack at offset\
    [join $failures {, }]"
  exit 1
}
puts "SWITCH OFFSET PASS mode $mode corner $corner: offsets [join [lmap offset $offsets {format %+.1f $offset}] {, }] ps"
