# One mode's timing of a routed database, for the post-route stages (flow/route_eco.tcl, flow/slew_swap.tcl):
# the extraction read at every corner, then the mode's constraints with the clocks propagated and shift's
# constant on the loads of test_mode. The database and the Liberty of every corner are read first; fail is the
# caller's procedure for a stop.
#
# The extraction comes before the constraints, as in the sign-off, because the port delays refer to the register
# nearest the tree's mean arrival, which the constraints choose when they are read. Chosen before the extraction
# it was another register: in r17 the shift session repaired the tester inputs against a reference that the
# extraction put elsewhere, and after the ECO the flow read fab_tx1_flit[5] at -16.3 ps at the fast corner where
# the sign-off read -6.7 ps at FF; with the extraction first the flow reads -6.1 ps there.
proc read_mode_timing {mode spef fail} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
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
}
