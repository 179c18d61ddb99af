# One mode's timing of a routed database, for the post-route stages (flow/route_eco.tcl, flow/slew_swap.tcl):
# the mode's constraints with the clocks propagated, shift's constant on the loads of test_mode,
# and the extraction read at every corner. The database and the Liberty of every corner are read first; fail is
# the caller's procedure for a stop.
proc read_mode_timing {mode spef fail} {
  set ::clock_tree_built 1
  switch -- $mode {
    full {read_sdc $::env(PROJECT_ROOT)/constraints/oxeye_lsr_full.sdc}
    half {read_sdc $::env(PROJECT_ROOT)/constraints/oxeye_lsr_half.sdc}
    shift {
      read_sdc $::env(PROJECT_ROOT)/constraints/oxeye_lsr_shift.sdc
      uplevel #0 [list source $::env(PROJECT_ROOT)/flow/shift_case.tcl]
      shift_case_on_loads
    }
    default {$fail "unknown mode $mode"}
  }
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
