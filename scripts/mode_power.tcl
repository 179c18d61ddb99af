# Power of the final database in one mode at one corner, split by group
#
# Usage, from the repository root (scripts/mode_power.py runs every mode and corner):
#   MODE_POWER_ODB=... MODE_POWER_SPEF=... MODE_POWER_MODE=full|half|shift MODE_POWER_CORNER=TT|SS|FF \
#   MODE_POWER_ACTIVITY=FILE MODE_POWER_RESULT=FILE openroad -exit -no_splash -threads 1 scripts/mode_power.tcl
# MODE_POWER_ACTIVITY is the FULL workload's per-pin activity (Tcl) for full and half, or for shift the per-net
# toggle rates that scripts/mode_power.py takes from the scan shift VCD. The session exits with status 1 when the
# activity does not cover the design or does not run the core root at the mode's clock.

proc fail {message} {
  puts "MODE POWER FAIL $message"
  exit 1
}

foreach name {MODE_POWER_ODB MODE_POWER_SPEF MODE_POWER_MODE MODE_POWER_CORNER MODE_POWER_ACTIVITY MODE_POWER_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE_POWER_MODE)
set corner $::env(MODE_POWER_CORNER)
set activity $::env(MODE_POWER_ACTIVITY)
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/oxeye_lsr_$mode.sdc
if {$mode ni {full half shift}} {
  fail "unknown mode '$mode'"
}
if {$corner ni {TT SS FF}} {
  fail "unknown corner '$corner'"
}
foreach file [list $::env(MODE_POWER_ODB) $::env(MODE_POWER_SPEF) $activity $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {![info exists ::env(PROJECT_ROOT)]} {
  set ::env(PROJECT_ROOT) $root
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# Liberty of the corner. The SRAMs have a typical view only, which is read at every corner.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt $corner library, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  lappend libraries $lib_dir/$macro.lib
}

# Design, constraints and parasitics
suppress_message STA 1212
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(MODE_POWER_ODB)

  # The clock tree builder escapes the slashes of the names it makes under a kept module, while the extracted
  # parasitics give them plain. They are made plain in this session only.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(MODE_POWER_SPEF)] 1]
  read_spef $::env(MODE_POWER_SPEF)
  sta::set_path_divider /
} message]} {
  fail "loading the design: $message"
}

# Drivers of nets that reach no pin (unread inputs, spare outputs, tie cells) have no parasitics, and rightly so.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  fail "unparsed parasitic annotation report: [lindex $annotation 0]"
}
set unannotated {}
foreach name [lrange $annotation 1 end] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[string match "Found *" $name]} break
  if {[get_pins -quiet $name] ne ""} {
    set net [[get_pins $name] net]
    if {$net eq "NULL"} continue
    set net [get_nets -quiet [get_full_name $net]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
puts "Parasitics: [file tail $::env(MODE_POWER_SPEF)], [llength $unannotated] loaded drivers without\
  ($listed drivers in all)"
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers have no parasitics from [file tail $::env(MODE_POWER_SPEF)],\
    first [lindex $unannotated 0]"
}

# Clock of the core root in this mode, with its period in seconds
if {$mode eq "shift"} {
  set core_clock [get_clocks scan_clk]
} else {
  set core_clock [get_clocks clk_core]
}
set core_period [expr {[get_property $core_clock period] * 1e-12}]
set root_pin [core_root_pin]

# Activity
if {$mode eq "shift"} {
  set stream [open $activity]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 3} {
      fail "unparsed line in $activity: $line"
    }
    set net_activity([lindex $line 0]) [lrange $line 1 2]
  }
  close $stream
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists net_activity($name)]} continue
    lassign $net_activity($name) density duty
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {[info exists net_activity($name)]} {
      sta::set_power_input_port_activity $port {*}$net_activity($name)
    }
  }
} else {
  namespace eval ::so {}
  if {[catch {source $activity} message]} {
    fail "reading $activity: $message"
  }
  if {![array exists ::so::activity]} {
    fail "$activity sets no pin activity"
  }
}

# HALF runs the FULL workload's cycles at its own rates. Every pin is scaled with the core root except the clock
# pins of hclk and of the two source clocks, which run as they did. The AHB side's data pins and the clock
# switch's own cells are scaled with the core too, which moves under 0.1 mW.
if {$mode eq "half"} {
  set full_period [expr {[get_property [get_clocks clk_full] period] * 1e-12}]
  set scale [expr {$full_period / $core_period}]
  set scaled 0
  set kept 0
  foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} continue
    lassign $::so::activity($key) density duty
    set factor $scale
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {[llength $clocks] && [lsearch -exact $clocks clk_core] < 0 && [lsearch -regexp $clocks {^rx_clk}] < 0} {
      set factor 1.0
      incr kept
    } else {
      incr scaled
    }
    sta::set_power_pin_activity $pin [expr {$density * $factor}] $duty
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![info exists ::so::activity($name)]} continue
    lassign $::so::activity($name) density duty
    set factor [expr {[string match ahb_* $name] || $name in {clk_full clk_half hclk hresetn} ? 1.0 : $scale}]
    sta::set_power_input_port_activity $port [expr {$density * $factor}] $duty
  }
  puts "HALF activity: $scaled pins at [format %.3f $scale] of the workload's rate, $kept clock pins kept"
}

# Every signal pin of a cell with a Liberty view must carry the simulated activity.
set pins 0
set annotated 0
set missing {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    } elseif {[llength $missing] < 20} {
      lappend missing [get_full_name $pin]
    }
  }
}
if {$pins == 0} {
  fail "no signal pin of a Liberty cell in [file tail $::env(MODE_POWER_ODB)]"
}
set coverage [expr {100.0 * $annotated / $pins}]
puts [format "Annotated: %d of %d pins (%.2f%%)" $annotated $pins $coverage]
if {$annotated < $pins} {
  puts "Not annotated, first [llength $missing]: $missing"
}
if {$coverage < 95.0} {
  fail [format "only %.2f%% of the pins carry the simulated activity (at least 95%%)" $coverage]
}

# The core root must toggle at the mode's own clock, twice a period.
lassign [get_property $root_pin activity] root_density root_duty root_origin
set expected [expr {2.0 / $core_period}]
puts [format "Core root %s: %.4g toggles/s, expected %.4g (%s, %.3f ns)" [get_full_name $root_pin] \
  $root_density $expected [get_full_name $core_clock] [expr {$core_period * 1e9}]]
if {abs($root_density - $expected) > 0.01 * $expected} {
  fail [format "the core root toggles %.4g times a second, not %.4g as %s needs" $root_density $expected \
    [get_full_name $core_clock]]
}

# Groups: macros, clock tree (a cell driving a clock), registers, logic, and leakage apart
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set register_cells [dict create]
foreach inst [all_registers -cells] {
  dict set register_cells [get_full_name $inst] 1
}
foreach group {macro clock register logic} {
  dict set dynamic $group 0.0
  dict set count $group 0
}
set leakage 0.0
set macro_leakage 0.0
set macros {}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set name [get_full_name $inst]
  lassign [sta::instance_power $inst $scene] internal switching cell_leakage
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    set group macro
    lappend macros $cell
    set macro_leakage [expr {$macro_leakage + $cell_leakage}]
    set internal [expr {$internal + $cell_leakage}]
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $register_cells $name]} {
    set group register
  } else {
    set group logic
  }
  if {$group ne "macro"} {
    set leakage [expr {$leakage + $cell_leakage}]
  }
  dict set dynamic $group [expr {[dict get $dynamic $group] + $internal + $switching}]
  dict incr count $group
}
if {[llength $macros] != 16} {
  fail "[llength $macros] SRAM macros found, not 16"
}

set result [open $::env(MODE_POWER_RESULT) w]
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "period_ns [format %.6f [expr {$core_period * 1e9}]]"
puts $result "annotated_pct [format %.2f $coverage]"
foreach group {macro clock register logic} {
  puts $result "${group}_mw [format %.4f [expr {[dict get $dynamic $group] * 1e3}]] [dict get $count $group]"
}
puts $result "leakage_mw [format %.4f [expr {$leakage * 1e3}]]"
puts $result "macro_leakage_mw [format %.4f [expr {$macro_leakage * 1e3}]]"
foreach cell [lsort -unique $macros] {
  puts $result "macro_count $cell [llength [lsearch -all -exact $macros $cell]]"
}
close $result
puts "MODE POWER DONE $mode $corner"
