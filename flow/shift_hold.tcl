# Test-mode roots and shift hold, run on the tree stage's database in a session of its own
#
# In shift every tree runs on scan_clk, and the core tree, with the clock switch in front of it, is far deeper
# than the rx and hclk trees. The scan_clk leg of each shorter tree's test mux gets delay cells until its mean
# sink arrival meets the core's. The leg is idle in both functional modes, so their timing is untouched. What
# remains is repaired for hold with the shift constraints, and the functional repair follows in global route.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/oxeye_lsr_shift.sdc
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

# test_mode and scan_en are held at 1 on their loads, except the clock gates' SE pins (flow/shift_case.tcl).
source $::env(PROJECT_ROOT)/flow/shift_case.tcl
shift_case_on_loads
estimate_parasitics -placement

# Sinks below a clock cell: flops, latches and SRAM clock pins, through buffers, inverters and clock gates
proc tree_sinks {driver_pin} {
  set sinks {}
  set pending [list [$driver_pin getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|CKINV|ICG|NAND2)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        error "shift_hold.tcl: clock net [$net getName] reaches $master [$inst getName]"
      }
    }
  }
  return $sinks
}

# Sinks behind a clock gate whose enable is constant in shift get no edge in OpenSTA and are left out.
proc mean_arrival {sinks} {
  set total 0.0
  set timed 0
  foreach name $sinks {
    set pin [get_pins $name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$arrival > 1e6} continue
    set total [expr {$total + $arrival}]
    incr timed
  }
  if {$timed < [llength $sinks] / 2} {
    error "shift_hold.tcl: only $timed of [llength $sinks] sinks have a scan_clk arrival"
  }
  return [expr {$total / $timed}]
}

# Test-mode roots
# Every tree's test leg is delayed until its mean sink arrival meets the latest tree's.
report_worst_slack -max
set dbu [$block getDbUnitsPerMicron]
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0]
set means {}
foreach mux {u_clock_switch/u_core_mux u_rx_clock_mux0 u_rx_clock_mux1 u_rx_clock_mux2 u_rx_clock_mux3 u_hclk_mux} {
  set sinks [tree_sinks [[$block findInst $mux/u_root] findITerm Y]]
  if {![llength $sinks]} {
    error "shift_hold.tcl: $mux drives no sink"
  }
  dict set tree_sinks $mux $sinks
  dict set means $mux [mean_arrival $sinks]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "Shift: latest mean sink arrival %.1f ps" $target]

set balance_cells 0
dict for {mux mean} $means {
  set sinks [dict get $tree_sinks $mux]
  set leg [get_pins $mux/u_test/B]
  lassign [[[$block findInst $mux/u_test] findITerm B] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set start $mean
  set step 0.0
  set added 0
  while {$target - $mean > $step / 2 && $added < 40} {
    insert_buffer -buffer_cell $delay_cell -load_pins $leg -location $location \
      -buffer_name [string map {/ _} $mux]_test_delay$added -net_name [string map {/ _} $mux]_test_leg$added
    estimate_parasitics -placement
    report_worst_slack -max
    set next [mean_arrival $sinks]
    set step [expr {$next - $mean}]
    set mean $next
    incr added
  }
  if {$target - $mean > $step} {
    error [format "shift_hold.tcl: %s still %.1f ps short after %d cells" $mux [expr {$target - $mean}] $added]
  }
  incr balance_cells $added
  puts [format "Shift: %s %d sinks, mean arrival %.1f -> %.1f ps with %d delay cells" $mux [llength $sinks] $start $mean $added]
}
puts "Shift: $balance_cells delay cells on the test legs"

# Shift hold
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold repair puts its delay cells at the driver, so a delay cell at an input port drove the whole wire to the
# pass-through stage (r10: HB4xp67 into 16 fF, 374 ps of slew after routing against 242 ps estimated here).
# Wires are split at the length that such a cell can drive, and hold is repaired again on the shorter nets.
repair_design -max_wire_length $::env(SHIFT_MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min
report_tns -min

detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
