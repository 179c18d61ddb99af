# Test-mode roots: the scan_clk legs of the test muxes, balanced for shift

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
      } elseif {[$inst getName] eq "u_clock_switch/u_combine"} {
        # The switch's gated sources meet here on their way to the core mux's functional input, which
        # test_mode shuts in shift: no scan_clk sink lies beyond.
        continue
      } elseif {[regexp {^(BUF|INV|CKINV|ICG|NAND2)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        error "tree_balance: clock net [$net getName] reaches $master [$inst getName]"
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
    error "tree_balance: only $timed of [llength $sinks] sinks have a scan_clk arrival"
  }
  return [expr {$total / $timed}]
}

# Test legs
# The scan_clk leg of every test mux gets delay cells until its tree's mean sink arrival meets the latest
# tree's. With removal allowed, the latest tree first loses delay cells while it leads the next by more than
# half a delay cell (about 18 ps at SS). A leg takes cells while it is more than half the last cell's delay
# (first_step before the first) short of the target. Parasitics of changed nets come from the update command.
# With a coarse cell given, a leg first takes coarse cells while it is more than one of them short (coarse_first,
# then the last one's delay), and delay cells after them. Each cell is placed spread um beyond the last, so that
# the chain keeps its order when it is legalised. The balance reads new nets without wire, and legalisation
# moves each cell up to about 5 um; on r22's global route database, with placement estimates, the switch's
# half leg came out 76 ps later after legalisation with 29 BUFx2 cells from one spot, 38 ps with 6 HB4 and 8
# BUFx2 from one spot, and 31 ps with 8 HB4 cells 0.6 um apart.
set test_muxes {u_clock_switch/u_core_mux u_rx_clock_mux0 u_rx_clock_mux1 u_rx_clock_mux2 u_rx_clock_mux3 u_hclk_mux}

# The clock switch's source muxes clock its own flops, and the scan lockups that follow them in their chains,
# straight from scan_clk in shift: a few hundred ps ahead of every tree. Their legs are idle in both functional
# modes as well. They are balanced after routing (flow/route_eco.tcl), whose shift session repairs shift hold
# again after the balance; the tree stage leaves them (a caller adds them to the list it passes).
set switch_source_muxes {u_clock_switch/u_full_mux u_clock_switch/u_half_mux}

proc leg_delay_cells {block mux} {
  set cells {}
  set pin [[$block findInst $mux/u_test] findITerm B]
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match "*[string map {/ _} $mux]_test_delay*" [$inst getName]]} break
    lappend cells $inst
    set pin [$inst findITerm A]
  }
  return $cells
}

# One delay cell more at the test mux's leg; returns the tree's new mean sink arrival
proc add_leg_cell {cell mux leg location index update sinks} {
  insert_buffer -buffer_cell $cell -load_pins $leg -location $location \
    -buffer_name [string map {/ _} $mux]_test_delay$index -net_name [string map {/ _} $mux]_test_leg$index
  eval $update
  report_worst_slack -max
  return [mean_arrival $sinks]
}

proc balance_test_legs {block delay_cell update allow_removal first_step {muxes ""} {coarse_cell ""} {coarse_first 0.0} {spread 0.0}} {
  if {![llength $muxes]} {
    set muxes $::test_muxes
  }
  report_worst_slack -max
  set dbu [$block getDbUnitsPerMicron]
  set means {}
  foreach mux $muxes {
    set sinks [tree_sinks [[$block findInst $mux/u_root] findITerm Y]]
    if {![llength $sinks]} {
      error "tree_balance: $mux drives no sink"
    }
    dict set ::tree_sinks $mux $sinks
    dict set means $mux [mean_arrival $sinks]
  }

  # Surplus delay on the latest tree
  set removed 0
  set step 18.0
  while {$allow_removal} {
    lassign [lsort -real -decreasing -stride 2 -index 1 $means] latest latest_mean next next_mean
    set cells [leg_delay_cells $block $latest]
    if {$latest_mean - $next_mean < $step / 2 || ![llength $cells]} break
    set cell [lindex $cells 0]
    set name [$cell getName]
    set output [[$cell findITerm Y] getNet]
    set input [[$cell findITerm A] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] ne $cell} {
        $term disconnect
        $term connect $input
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    eval $update
    report_worst_slack -max
    set mean [mean_arrival [dict get $::tree_sinks $latest]]
    set step [expr {$latest_mean - $mean}]
    puts [format "Shift: %s loses %s, mean arrival %.1f -> %.1f ps" $latest $name $latest_mean $mean]
    dict set means $latest $mean
    incr removed
  }

  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "Shift: latest mean sink arrival %.1f ps" $target]
  set balance_cells 0
  dict for {mux mean} $means {
    set sinks [dict get $::tree_sinks $mux]
    set leg [get_pins $mux/u_test/B]
    lassign [[[$block findInst $mux/u_test] findITerm B] getAvgXY] found x y
    set start $mean
    set step $first_step
    set added 0
    set first [llength [leg_delay_cells $block $mux]]
    set coarse_step $coarse_first
    set coarse 0
    while {$coarse_cell ne "" && $target - $mean > $coarse_step && $added < 40} {
      set location [list [expr {double($x) / $dbu + $spread * $added}] [expr {double($y) / $dbu}]]
      set next [add_leg_cell $coarse_cell $mux $leg $location [expr {$first + $added}] $update $sinks]
      set coarse_step [expr {$next - $mean}]
      set mean $next
      incr added
      incr coarse
    }
    while {$target - $mean > $step / 2 && $added < 40} {
      set location [list [expr {double($x) / $dbu + $spread * $added}] [expr {double($y) / $dbu}]]
      set next [add_leg_cell $delay_cell $mux $leg $location [expr {$first + $added}] $update $sinks]
      set step [expr {$next - $mean}]
      set mean $next
      incr added
    }
    if {$target - $mean > $step} {
      error [format "tree_balance: %s still %.1f ps short after %d cells" $mux [expr {$target - $mean}] $added]
    }
    incr balance_cells $added
    puts [format "Shift: %s %d sinks, mean arrival %.1f -> %.1f ps with %d delay cells (%d coarse)" $mux [llength $sinks] \
      $start $mean $added $coarse]
  }
  puts "Shift: $balance_cells delay cells added to the test legs, $removed removed"
  return [expr {$balance_cells + $removed}]
}
