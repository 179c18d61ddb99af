# Test-mode roots and shift hold, run on the tree stage's database in a session of its own
#
# In shift every tree runs on scan_clk, and the core tree, with the clock switch in front of it, is far deeper
# than the rx and hclk trees. The scan_clk leg of each shorter tree's test mux gets delay cells until its mean
# sink arrival meets the core's. The leg is idle in both functional modes, so their timing is untouched. What
# remains is repaired for hold with the shift constraints, which time shift and capture alike, and the
# functional repair follows in global route.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/oxeye_lsr_shift.sdc
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

# test_mode is held at 1 on its loads, except the clock gates' SE pins (flow/shift_case.tcl).
source $::env(PROJECT_ROOT)/flow/shift_case.tcl
shift_case_on_loads
estimate_parasitics -placement

# Test-mode roots
source $::env(PROJECT_ROOT)/flow/tree_balance.tcl
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0]
balance_test_legs $block $delay_cell {estimate_parasitics -placement} 0 0.0

# Shift hold
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Delay cells into long wires
# Hold repair puts its delay cells at the driver, and some then drive a long wire whose extracted load is well
# above this estimate (r10: an HB4xp67 at 242 ps here had 374 ps after routing, against 320). Where a delay
# cell's estimated slew is over 200 ps, a buffer beside it takes over the wire.
set dbu [$block getDbUnitsPerMicron]
set wire_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set wire_buffers 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set output [get_pins -quiet [$inst getName]/Y]
  if {$output eq ""} {
    error "shift_hold.tcl: no timing pin for [$inst getName]/Y"
  }
  if {[get_property $output slew_max] < 200.0} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads] || [llength [[[$inst findITerm Y] getNet] getBTerms]]} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  insert_buffer -buffer_cell $wire_buffer -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name delay_wire_buffer$wire_buffers -net_name delay_wire_net$wire_buffers
  incr wire_buffers
}
puts "Shift: $wire_buffers delay cells hand their wire to a buffer"
estimate_parasitics -placement

report_worst_slack -min
report_tns -min

detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
