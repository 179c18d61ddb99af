# Oxeye-LSR, SHIFT mode: scan shift and capture on scan_clk (ps, fF)

set constraints [expr {[info exists ::env(PROJECT_ROOT)] ? "$::env(PROJECT_ROOT)/constraints" : "constraints"}]
source $constraints/oxeye_lsr_common.tcl
source /opt/signoff/sdc.tcl

set scan_period 10000.0

# Scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [setup_margin $scan_period] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The test muxes put scan_clk on every root and bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that one mode times both the shift cycles and the capture cycle of a stuck-at
# test, with the tester's budget on scan_en like any other input.

source $constraints/oxeye_lsr_environment.tcl

# The tester drives and samples every other pin on scan_clk while shifting.
set outside [at_mean_arrival scan_clk]
set idle_inputs {clk_full clk_half rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk scan_clk test_mode}
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $idle_inputs} { lappend tester_inputs $port }
}
set_input_delay {*}$outside -max [share 0.50 $scan_period] $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs

set_output_delay {*}$outside -max [share 0.50 $scan_period] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en into the falling-edge flops of the clock switch: one more cycle for setup, and hold one cycle back.
# The test protocol changes scan_en only while scan_clk is stopped, at least one period before the next rising
# edge (Test, in the specification). The first edge after a change is therefore the rising edge of the capture
# or first shift pulse, and a falling-edge flop samples the new value half a period after it, 1.5 periods
# after the change at the earliest, and the next change comes only after the clock has stopped again. Without
# this the half-cycle path would have to carry the tester's whole input budget. Rising-edge flops keep the
# single-cycle checks.
set falling_edge_flops [all_registers -fall_clock scan_clk -edge_triggered -cells]
set falling_edge_enables [get_pins -of_objects $falling_edge_flops -filter "lib_pin_name == SE"]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $falling_edge_enables
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $falling_edge_enables
