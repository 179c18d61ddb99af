# Clock insertion delay and skew of a built tree, one mode and corner a session
#
# Usage, with one corner a session (slow or fast):
#   CLOCK_REPORT_ODB=build/flow_full/results/asap7/oxeye_lsr/base/4_1_cts.odb CLOCK_REPORT_MODE=full \
#   CLOCK_REPORT_CORNER=slow openroad -exit -no_splash -threads 6 scripts/clock_report.tcl
# CLOCK_REPORT_SPEF names extracted parasitics; without it they are estimated from placement.
# The session exits with status 1 when a figure is over its limit or cannot be measured.

proc fail {message} {
  puts "CLOCK REPORT FAIL $message"
  exit 1
}

foreach name {CLOCK_REPORT_ODB CLOCK_REPORT_MODE CLOCK_REPORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/oxeye_lsr_$mode.sdc
if {$mode ni {full half shift} || ![file exists $sdc]} {
  fail "mode '$mode' has no constraints"
}
if {![file exists $::env(CLOCK_REPORT_ODB)]} {
  fail "no database $::env(CLOCK_REPORT_ODB)"
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}

# Liberty of the corner: the three Vt flavours and the SRAMs
source [file join [file dirname [info script]] corner_libraries.tcl]
set libraries [corner_libraries $corner]

# Limits in ps. In shift every register is on scan_clk, one domain through the core, rx and hclk trees, which
# has no insertion limit of its own.
set insertion_limit {clk_core 380 rx_clk0 350 rx_clk1 350 rx_clk2 350 rx_clk3 350}
set skew_limit 80
if {$mode eq "shift"} {
  set domains {scan_clk}
} else {
  set domains {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
}

# Design, constraints and parasitics
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $sdc

# In shift, test_mode holds the clock gates' SE pins at 1, and OpenSTA then carries only the falling edge through
# a gate. The constant is lifted on those pins alone, so that the rising edge reaches the registers behind them;
# the CLK to GCLK arc is the same whatever SE is.
if {$mode eq "shift"} {
  set gate_enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_enables [get_pins [$inst getName]/SE]
    }
  }
  set_case_analysis 0 $gate_enables
  puts "Clock gates with SE released for the report: [llength $gate_enables]"
}
source $root/flow/set_rc.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_REPORT_SPEF)]} {
    fail "no parasitics $::env(CLOCK_REPORT_SPEF)"
  }
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics [file tail $::env(CLOCK_REPORT_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
report_worst_slack -max

# Sinks of each clock: register clock pins and SRAM clock pins
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [get_pins -quiet [$inst getName]/clk]
  }
}

# Latency is the late arrival of the rising clock edge at each sink, from the clock's source port,
# so the core figure includes the ports, the test muxes and the clock switch.
puts "Clock report: [file tail $::env(CLOCK_REPORT_ODB)], mode $mode, corner $corner, $parasitics"
puts [format "%-10s %7s %9s %9s %9s %7s %9s %9s  %s" domain sinks "min ps" "mean ps" "max ps" "skew" "limit" "skew lim" "latest sink"]
set failures 0
foreach domain $domains {
  set clock [get_clocks -quiet $domain]
  if {$clock eq ""} {
    fail "clock $domain is not defined in mode $mode"
  }
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $sram_pins {
    if {$pin ne "" && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    fail "$domain reaches no register"
  }

  set latencies {}
  set latest ""
  set earliest ""
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      fail "$domain has no clock arrival at [get_full_name $pin]"
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      fail "$domain arrival at [get_full_name $pin] is not a number ($arrival)"
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    lappend latencies $arrival
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$high - $low}]

  set limit "-"
  if {[dict exists $insertion_limit $domain]} {
    set limit [dict get $insertion_limit $domain]
    if {$high > $limit} {
      incr failures
      puts "CLOCK REPORT OVER $domain insertion [format %.1f $high] ps against $limit ps"
    }
  }
  if {$skew > $skew_limit} {
    incr failures
    puts "CLOCK REPORT OVER $domain skew [format %.1f $skew] ps against $skew_limit ps"
  }
  puts [format "%-10s %7d %9.1f %9.1f %9.1f %7.1f %9s %9s  %s" $domain [llength $sinks] $low $mean $high $skew $limit $skew_limit [lindex $latest 1]]
  puts [format "%-10s earliest sink %s" $domain [lindex $earliest 1]]
}

if {$failures} {
  fail "$failures figures over their limits"
}
puts "CLOCK REPORT PASS mode $mode corner $corner"
