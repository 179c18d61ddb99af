# Skew of the Gray write pointer bits at each elastic buffer's synchronizer, one corner a session
#
# Usage, from the repository root:
#   GRAY_SKEW_ODB=build/flow/results/asap7/oxeye_lsr/base/6_final.odb GRAY_SKEW_MODE=full \
#   GRAY_SKEW_CORNER=slow openroad -exit -no_splash -threads 4 scripts/gray_skew.tcl
# GRAY_SKEW_SPEF names extracted parasitics; without it they are estimated from placement.
# The session exits with status 1 when a link's spread is over one core period or cannot be measured.

proc fail {message} {
  puts "FAIL gray_skew: $message"
  exit 1
}

foreach name {GRAY_SKEW_ODB GRAY_SKEW_MODE GRAY_SKEW_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(GRAY_SKEW_MODE)
set corner $::env(GRAY_SKEW_CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/oxeye_lsr_$mode.sdc
if {$mode ni {full half} || ![file exists $sdc]} {
  fail "mode '$mode' has no functional constraints"
}
if {![file exists $::env(GRAY_SKEW_ODB)]} {
  fail "no database $::env(GRAY_SKEW_ODB)"
}
if {![info exists ::env(PROJECT_ROOT)]} {
  set ::env(PROJECT_ROOT) $root
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}

# Liberty of the corner: the three Vt flavours and the SRAMs
source [file join [file dirname [info script]] corner_libraries.tcl]
set libraries [corner_libraries $corner]

# Design, constraints and parasitics
set parasitics "placement estimate"
if {[info exists ::env(GRAY_SKEW_SPEF)] && $::env(GRAY_SKEW_SPEF) ne ""} {
  if {![file exists $::env(GRAY_SKEW_SPEF)]} {
    fail "no parasitics $::env(GRAY_SKEW_SPEF)"
  }
  set parasitics [file tail $::env(GRAY_SKEW_SPEF)]
}
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(GRAY_SKEW_ODB)
  set ::clock_tree_built 1
  read_sdc $sdc
  source $root/flow/set_rc.tcl
  if {$parasitics eq "placement estimate"} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(GRAY_SKEW_SPEF)
  }
  set_propagated_clock [all_clocks]

  # The arrivals are read from the timing graph below, which is only filled by a timing update.
  sta::worst_slack_cmd max
} message]} {
  fail "loading the design: $message"
}

# Placement estimates of an unplaced design would give every bit the same arrival.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances of [file tail $::env(GRAY_SKEW_ODB)] are not placed"
}

# One core period of the mode, in ps
set core_clock [get_clocks -quiet clk_core]
if {$core_clock eq ""} {
  fail "clk_core is not defined in mode $mode"
}
set limit [get_property $core_clock period]

# The constraints bound these crossings with -ignore_clock_latency, so the reported path delay leaves out the
# launching flop's clock latency. The core sees the arrival from the rx clock source, so the check takes the
# late data arrival at each first-stage D pin, which includes that latency.
puts "Gray skew: [file tail $::env(GRAY_SKEW_ODB)], mode $mode, corner $corner, $parasitics"
puts [format "%-6s %5s %9s %9s %9s %9s  %s" link bits "min ps" "max ps" "spread" "limit" "latest bit"]
set bits_per_link 4
set failures 0
set worst {-1 -}
foreach link {0 1 2 3} {
  set clock rx_clk$link
  set pins [get_pins -quiet u_link$link/u_eb/u_wr_gray_sync/stage1*/D]
  if {[llength $pins] != $bits_per_link} {
    fail "link $link: [llength $pins] first-stage D pins of the write pointer found, expected $bits_per_link"
  }

  set arrivals {}
  set latest ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) [v^] } [$path tag] -> launch]} {
          $paths finish
          fail "link $link: unparsed path tag '[$path tag]' at [get_full_name $pin]"
        }
        if {$launch ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$arrival eq "" || $time > $arrival} {
          set arrival $time
        }
      }
      $paths finish
    }
    if {$arrival eq "" || ![string is double -strict $arrival] || $arrival > 1e6} {
      fail "link $link: no arrival from $clock at [get_full_name $pin]"
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    lappend arrivals $arrival
  }

  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$high - $low}]
  if {$spread > [lindex $worst 0]} {
    set worst [list $spread $link]
  }
  if {$spread > $limit} {
    incr failures
    puts [format "FAIL gray_skew: link %d spread %.1f ps over %.1f ps" $link $spread $limit]
  }
  puts [format "%-6d %5d %9.1f %9.1f %9.1f %9.1f  %s" $link [llength $arrivals] $low $high $spread $limit [lindex $latest 1]]
}

set summary [format "worst spread %.1f ps (link %s), limit %.3f ps, mode %s, corner %s, %s" \
  [lindex $worst 0] [lindex $worst 1] $limit $mode $corner [file tail $::env(GRAY_SKEW_ODB)]]
if {$failures} {
  fail "$failures of 4 links over the limit: $summary"
}
puts "GRAY SKEW PASS $summary"
