# Stock ORFS synthesis, with clock gates drawn out of enabled flops just before flops are mapped

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# The ICG's test enable is tied low here; scan_swap.tcl moves it to test_mode.
rename dfflibmap ::orfs_dfflibmap
proc dfflibmap {args} {
  clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  orfs_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
